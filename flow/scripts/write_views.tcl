# Partition views

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output, which hides hold
# misses at the top.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views: give exactly one corner a session, not '$corner'"
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(VIEWS_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without their set_driving_cell lines
# A driving cell would be counted into every arc of the model.
set original [open $::env(VIEWS_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $original] "\n"] {^\s*set_driving_cell\s}]
close $original
file mkdir $::env(OBJECTS_DIR)
set constraints $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $constraints w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the layout as it stands
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { [regexp {^[4-6]_} $stage] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the Liberty view of this corner
set folder [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(RESULTS_DIR)}]
file mkdir $folder
set liberty $folder/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty
puts "views: wrote $liberty from $stage"

# Write the abstract once, with the slow corner
if { $corner == "slow" } {
  set lef $folder/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  puts "views: wrote $lef from $stage"
}
