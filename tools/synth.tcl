# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Read slow corner Liberty, macros last
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)

# Read technology, cell and macro LEF so that wires are estimated from the layers
read_lef {*}$::env(SYNTH_LEFS)

# Keep every register of the RTL under its own name and polarity, so that the netlist
# pairs register by register with the RTL. This must come before the design is linked.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# Read the sources
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
# Macros of the build, such as its lag count; none for the released build
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) {
        lappend options -define $define
    }
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)
link_design $top

# Read the constraints of the layout flow
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Map
file mkdir $out/stages
synthesize -stages $out/stages
report_results
report_cell_usage

# Write the netlist and its records
write_netlist $out/synth.v
write_register_record $out/registers.txt
