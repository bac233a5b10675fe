# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Map each flop to its scan twin
set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Collect the flops first, since the swap deletes instances
set flops {}
foreach inst [$block getInsts] {
  if { [dict exists $scan_twins [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
puts "scan swap: [llength $flops] flops"

# Replace each flop by its twin under the same name
# The swap rebuilds the instance because the twin has two more pins (SCD, SCE).
# Each SCD is tied to its own Q until the chains are stitched after a first
# global placement. A single tie net with thousands of loads would pull the
# flops together in that placement.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if { $group != "NULL" } {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if { [dict exists $connections Q] } {
    set output [dict get $connections Q]
  } else {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$scan_flop findITerm Q] connect $output
  }
  [$scan_flop findITerm SCD] connect $output
  incr swapped
}

puts "scan swap: $swapped flops now scan flops, SCE on [$scan_enable getName]"
