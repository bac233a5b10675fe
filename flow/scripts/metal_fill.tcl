# Metal fill

read_db $::env(RESULTS_DIR)/$::env(FILL_SOURCE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

source [file join [file dirname [info script]] fill_procs.tcl]
metal_fill $block

# Report the fill of each layer
set area [dict create]
foreach fill [$block getFills] {
  set shape [$fill getRect]
  set name [[$fill getTechLayer] getName]
  if { ![dict exists $area $name] } {
    dict set area $name 0.0
  }
  dict set area $name [expr {[dict get $area $name] + double([$shape dx]) * [$shape dy]}]
}
set die_area [expr {double([$die dx]) * [$die dy]}]
dict for {name covered} $area {
  puts [format "fill: %-10s %5.1f%% of the die" $name [expr {100.0 * $covered / $die_area}]]
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
