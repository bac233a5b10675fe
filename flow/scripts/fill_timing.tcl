# Timing with and without metal fill

# Load the final layout at one corner
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "fill-timing: give exactly one corner a session, not '$corner'"
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set fills [llength [$block getFills]]
if { $fills == 0 } {
  error "fill-timing: 6_final.odb holds no fill"
}

set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set mode $::env(SIGNOFF_MODE)
set out $::env(FILL_TIMING_DIR)
file mkdir $out

# Extract, write and time one version of the layout
proc time_layout { name } {
  global corner mode out
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics $out/${name}_$corner.spef
  write_spef $parasitics
  read_spef $parasitics
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "fill-timing: %s %s %s setup %.4f hold %.4f" $mode $corner $name $setup $hold]
  return [list $setup $hold]
}

# Time the layout with its fill, then without it
lassign [time_layout filled] filled_setup filled_hold
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
puts "fill-timing: removed $fills fill shapes"
lassign [time_layout unfilled] unfilled_setup unfilled_hold

set summary [open $out/summary_${mode}_$corner.txt w]
puts $summary [format "%s %s setup %.4f %.4f %+.4f hold %.4f %.4f %+.4f" $mode $corner \
  $unfilled_setup $filled_setup [expr {$filled_setup - $unfilled_setup}] \
  $unfilled_hold $filled_hold [expr {$filled_hold - $unfilled_hold}]]
close $summary
