# Metal fill

read_db $::env(RESULTS_DIR)/$::env(FILL_SOURCE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Keep the parent's strap lanes free
# FILL_LANES holds layer, first edge, width and pitch of each set of straps that the level
# above runs over this one. A wire of a scratch net over each lane keeps the fill its spacing
# away, and the net is removed again before the database is written.
set lane_net [odb::dbNet_create $block fill_lanes]
$lane_net setSpecial
set lane_wire [odb::dbSWire_create $lane_net ROUTED]
set lanes 0
if { [info exists ::env(FILL_LANES)] } {
  foreach {layer_name first width pitch} $::env(FILL_LANES) {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    for {set y [expr {round($first * $dbu)}]} {$y < [$die yMax]} {incr y [expr {round($pitch * $dbu)}]} {
      odb::dbSBox_create $lane_wire $layer [$die xMin] $y [$die xMax] [expr {$y + round($width * $dbu)}] STRIPE
      incr lanes
    }
  }
}
puts "fill: $lanes strap lanes kept free"

# Fill the core with the project's fill rules
density_fill -rules $::env(FILL_RULES)
odb::dbNet_destroy $lane_net

# Drop fill over the partitions on layers that they fill themselves
set partitions {}
if { [info exists ::env(FILL_FILLED_BLOCKS)] } {
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(FILL_FILLED_BLOCKS) [[$inst getMaster] getName]] >= 0 } {
      lappend partitions [$inst getBBox]
    }
  }
}
set dropped 0
foreach fill [$block getFills] {
  set shape [$fill getRect]
  foreach box $partitions {
    if { [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] &&
         [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin] } {
      odb::dbFill_destroy $fill
      incr dropped
      break
    }
  }
}
puts "fill: dropped $dropped shapes over [llength $partitions] partitions"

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
