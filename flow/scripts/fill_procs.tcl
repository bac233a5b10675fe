# Metal fill of a level, shared by the fill stage and the ECO that times with it

# Fill the block's core as the fill stage does
proc metal_fill { block } {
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
}

# Take all fill out again
proc remove_metal_fill { block } {
  set removed 0
  foreach fill [$block getFills] {
    odb::dbFill_destroy $fill
    incr removed
  }
  return $removed
}
