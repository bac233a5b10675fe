# Partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]

# Report the starting utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $macro_area]
puts [format "floorplan: utilization %.1f%% before the scan swap" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Find the two accumulator banks by their generate index
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {bank\D*(\d)} [$inst getName] -> index] } {
    dict set banks $index $inst
  }
}
if { ![dict exists $banks 0] || ![dict exists $banks 1] || [dict size $banks] != 2 } {
  error "floorplan: expected the SRAMs of banks 0 and 1, found [dict keys $banks]"
}

# Centre the SRAM stack on the site grid
set master [[dict get $banks 1] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
set stack_x [expr {[$core xMin] + ([$core dx] - $sram_width) / 2 / $site_width * $site_width}]

# Stack bank 1 (pins up) on the south edge and bank 0 (pins down) above the channel
set channel [expr {round($::env(BANK_CHANNEL) * $dbu)}]
set bank1_y [$core yMin]
set bank0_y [expr {$bank1_y + round(double($sram_height + $channel) / $row_height) * $row_height}]
foreach {index orient y} [list 1 MX $bank1_y 0 R0 $bank0_y] {
  set inst [dict get $banks $index]
  $inst setOrient $orient
  $inst setLocation $stack_x $y
  set box [$inst getBBox]
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + $stack_x - [$box xMin]}] \
    [expr {$location_y + $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: bank %d %s at (%.2f, %.2f) %s" $index [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $orient]
}

# Keep cells off the SRAMs, with a wider halo on the pin side
set halo [expr {round($::env(BANK_HALO) * $dbu)}]
set edge [expr {round($::env(BANK_EDGE_HALO) * $dbu)}]
foreach {index inst} $banks {
  set box [$inst getBBox]
  set south [expr {[$inst getOrient] == "R0" ? $halo : $edge}]
  set north [expr {[$inst getOrient] == "MX" ? $halo : $edge}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $edge, [$core xMin])}] \
    [expr {max([$box yMin] - $south, [$core yMin])}] \
    [expr {min([$box xMax] + $edge, [$core xMax])}] \
    [expr {min([$box yMax] + $north, [$core yMax])}]
}
set bank0_box [[dict get $banks 0] getBBox]
set bank1_box [[dict get $banks 1] getBBox]
puts [format "floorplan: read-add-write channel %.2f um between the pin rows" \
  [expr {([$bank0_box yMin] - [$bank1_box yMax]) / double($dbu)}]]
