# Timing of a stage at one corner

# Load the stage with one corner's libraries
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "timing: give exactly one corner a session, not '$corner'"
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints as the stage saw them
set built [regexp {^[4-6]_} $stage]
set ::clock_tree_built $built
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $built } {
  set_propagated_clock [all_clocks]
}

# Estimate or extract the wires
# Extracted wires reach the timer only through a SPEF file.
if { [regexp {^[56]_} $stage] && ![string match 5_1_* $stage] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics $::env(OBJECTS_DIR)/timing_${stage}_$corner.spef
  write_spef $parasitics
  read_spef $parasitics
} else {
  estimate_parasitics -placement
}

# Report slack, the worst paths and the limits
puts "timing: $stage at the $corner corner, mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : {flow}}]"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
