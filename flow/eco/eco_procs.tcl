# Metal-only ECO: shared procedures

# Length of the wiring of some nets on each layer, in microns
proc wire_by_layer { nets } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  foreach net $nets {
    if { [$net getWire] == "NULL" } {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if { ![dict exists $lengths $layer] } {
        dict set lengths $layer 0.0
      }
      dict set lengths $layer [expr {[dict get $lengths $layer] + double([$shape getLength]) / $dbu}]
    }
  }
  return $lengths
}

# Print those lengths, one line a layer
proc report_wire { what lengths } {
  set total 0.0
  foreach layer [lsort [dict keys $lengths]] {
    puts [format "eco: %s on %-9s %9.2f um" $what $layer [dict get $lengths $layer]]
    set total [expr {$total + [dict get $lengths $layer]}]
  }
  puts [format "eco: %s in all      %9.2f um" $what $total]
}
