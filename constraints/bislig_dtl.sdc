# bislig_dtl constraints

# Mode
# Sign-off names the mode in SIGNOFF_MODE. The layout flow leaves it unset and gets the
# functional budgets with scan_en and test_mode free, so that shift paths are repaired for hold too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
set shift [expr {$mode eq "shift"}]

# Main clock
create_clock -name clk -period [expr {$shift ? 40.0 : 7.52}] [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
create_clock -name pclk -period [expr {$shift ? 40.0 : 20.0}] [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "func"} {
    # Functional mode holds scan enable and test mode low.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$shift} {
    # Scan shift holds scan enable and test mode high.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The layout flow holds test mode low. It is static in both modes, and its own paths through
    # the reset bypass into every reset pin are timed by sign-off in shift mode at 40 ns. Left free,
    # they would be repaired against the functional 3.0 ns input budget, which no reset tree meets.
    set_case_analysis 0 [get_ports test_mode]
}

# Port drivers and loads
# Timing views are written with PORT_DRIVERS=0, since a view would count the driver into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set main [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc input_budget {clock ports least most} {
    set_input_delay {*}$clock -min $least $ports
    set_input_delay {*}$clock -max $most $ports
}

proc output_budget {clock ports least most} {
    set_output_delay {*}$clock -min $least $ports
    set_output_delay {*}$clock -max $most $ports
}

# West streams
input_budget $main [get_ports {w_ref_valid w_ref_i[*] w_ref_q[*] w_fb_valid w_fb_i[*] w_fb_q[*]}] 0.0 [expr {$shift ? 10.0 : 3.4}]

# East streams
output_budget $main [get_ports {e_ref_valid e_ref_i[*] e_ref_q[*] e_fb_valid e_fb_i[*] e_fb_q[*]}] 0.0 [expr {$shift ? 10.0 : 3.0}]

# APB4 slave
input_budget $apb [get_ports {psel penable pwrite paddr[*] pprot[*] pstrb[*] pwdata[*]}] 0.0 10.0
output_budget $apb [get_ports {prdata[*] pready pslverr}] 0.0 10.0

# Test ports
# Chain 19 runs on pclk and the other chains on clk.
set test [expr {$shift ? 10.0 : 3.0}]
input_budget $main [get_ports {scan_en test_mode}] 0.0 $test
for {set chain 0} {$chain < 20} {incr chain} {
    if {$chain == 19} {
        set clock $apb
    } else {
        set clock $main
    }
    input_budget $clock [get_ports "scan_in\[$chain\]"] 0.0 $test
    output_budget $clock [get_ports "scan_out\[$chain\]"] 0.0 $test
}

# Resets
# Both resets are asserted asynchronously. They reach the reset synchronizers, and in test mode
# every register through the bypass, so they are bounded to one main period from the pin
# instead of being timed against a clock.
set_max_delay 7.52 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizers take the release, so the reset pins have no hold requirement.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB crossing
# The request and acknowledge pass two-flop synchronizers, and the address, data and read data
# they qualify stay in registers for the whole handshake. The paths between the two unrelated
# clocks are therefore bounded to one main period from register to register, not timed by edges.
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 7.52 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between the unrelated clocks has no meaning behind the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
