# Antenna diodes at partition edges

# Diodes go in before global routing
# The partition's abstract carries no antenna values, so the router's check cannot see the
# gates behind a pin or the wire in front of it. Each input of a level gets a diode beside its
# pin, and each gate that a hardened partition drives gets one beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set hardened [expr {[info exists ::env(HARDENED_BLOCKS)] ? $::env(HARDENED_BLOCKS) : {}}]
set diodes 0

proc add_diode { net x y } {
  upvar 1 block block diode_master diode_master diodes diodes
  set inst [odb::dbInst_create $block $diode_master "edge_diode_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

# Guard the inputs behind the level's own pins
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$net isSpecial]
       || [llength [$net getITerms]] == 0 } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  add_diode $net $x $y
}
set port_diodes $diodes

# Guard the gates that a hardened partition drives
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $hardened } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" } {
      continue
    }
    foreach sink [$net getITerms] {
      set gate [$sink getInst]
      if { [$sink isInputSignal] && ![[$gate getMaster] isBlock] } {
        lassign [$gate getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "edge antennas: $port_diodes diodes at input pins, [expr {$diodes - $port_diodes}] at gates driven by [join $hardened {, }]"

# Join the diodes to the supplies and legalize them
global_connect
detailed_placement
check_placement
