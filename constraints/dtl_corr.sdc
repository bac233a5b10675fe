# dtl_corr constraints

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
set period [expr {$shift ? 40.0 : 7.52}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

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
}

# Port drivers and loads
# Timing views are written with PORT_DRIVERS=0, since a view would count the driver into every arc.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc input_budget {ports least most} {
    global outside
    set_input_delay {*}$outside -min $least $ports
    set_input_delay {*}$outside -max $most $ports
}

proc output_budget {ports least most} {
    global outside
    set_output_delay {*}$outside -min $least $ports
    set_output_delay {*}$outside -max $most $ports
}

# Synchronized reset from the top
input_budget [get_ports rst_n] 0.0 [expr {$shift ? 12.0 : 3.0}]

# Broadcast and readout requests from the top's transport registers
input_budget [get_ports {bc_sgn[*] bc_valid bc_pass bc_first bc_bank rd_en rd_addr[*]}] 0.0 [expr {$shift ? 12.0 : 3.5}]

# Readout data to the top's transport register
# Minimum budgets below zero carry 0.10 ns of clock skew between an instance and the top or its neighbours.
output_budget [get_ports {rd_data[*] rd_valid}] -0.10 [expr {$shift ? 12.0 : 4.0}]

# Lag chain between neighbouring instances
input_budget [get_ports {lag_in[*]}] -0.10 [expr {$shift ? 21.0 : 4.5}]
output_budget [get_ports {lag_out[*]}] 0.0 [expr {$shift ? 21.0 : 4.5}]

# Test ports and the sweep strap
input_budget [get_ports {scan_en test_mode}] 0.0 [expr {$shift ? 12.0 : 4.5}]
input_budget [get_ports {scan_in[*]}] -0.10 [expr {$shift ? 12.0 : 3.5}]
output_budget [get_ports {scan_out[*]}] -0.10 [expr {$shift ? 12.0 : 3.5}]
input_budget [get_ports sweep_rev] 0.0 [expr {$shift ? 12.0 : 3.0}]
