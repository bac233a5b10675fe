# Pin row helpers

# List the bits of the ports that match a pattern, lowest first
proc port_bits { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  if { $names == {} } {
    error "pins: no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

# Put a row of pins on one edge, evenly from one point to another in microns
proc place_row { names layer edge from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1.0) : 0.0}]
  set index 0
  foreach name $names {
    set position [expr {$from + $index * $step}]
    switch $edge {
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      west { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Put a row of pins at a fixed pitch, centred on a point
proc place_centred { names layer edge centre pitch } {
  set from [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  place_row $names $layer $edge $from [expr {$from + ([llength $names] - 1) * $pitch}]
}
