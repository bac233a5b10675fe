# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]

# Sort the macros into partitions, delay SRAMs and the coefficient SRAM
set partitions {}
set delay_srams {}
set coefficient_srams {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { ![$master isBlock] } {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  switch -glob [$master getName] {
    RM_IHPSG13_2P_* { dict set delay_srams [$inst getName] $inst }
    RM_IHPSG13_1P_* { dict set coefficient_srams [$inst getName] $inst }
    default { dict set partitions [$inst getName] $inst }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $cell_area $macro_area]
puts [format "floorplan: utilization %.1f%% before the scan swap" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
if { [dict size $partitions] != 4 || [dict size $delay_srams] != 2
     || [dict size $coefficient_srams] != 1 } {
  error "floorplan: expected 4 partitions, 2 delay SRAMs and 1 coefficient SRAM"
}

# Place a macro by the lower left corner of its outline
proc place_outline { inst orient x y } {
  $inst setOrient $orient
  $inst setLocation $x $y
  set box [$inst getBBox]
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + $x - [$box xMin]}] [expr {$location_y + $y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Put the partitions in a row along the south, u_corr0 at the west
set keepout [expr {round($::env(PARTITION_KEEPOUT) * $dbu)}]
foreach name [lsort -dictionary [dict keys $partitions]] {x y} $::env(PARTITION_ORIGINS) {
  set inst [dict get $partitions $name]
  place_outline $inst R0 [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $keepout, [$core xMin])}] \
    [expr {max([$box yMin] - $keepout, [$core yMin])}] \
    [expr {min([$box xMax] + $keepout, [$core xMax])}] \
    [expr {min([$box yMax] + $keepout, [$core yMax])}]
  puts [format "floorplan: %s at (%.2f, %.2f) R0" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep the strip's logic out of the channels between partitions
# Global placement otherwise spills the interpolator down the first channel, whose mouth then
# overflows on Metal2. The blockages are soft, so buffers and diodes can still go there.
set row [lsort -integer -index 0 [lmap inst [dict values $partitions] {list [[$inst getBBox] xMin] $inst}]]
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
  set west_box [[lindex $west 1] getBBox]
  set east_box [[lindex $east 1] getBBox]
  set channel [odb::dbBlockage_create $block [expr {[$west_box xMax] + $keepout}] [$core yMin] \
    [expr {[$east_box xMin] - $keepout}] [$west_box yMax]]
  $channel setSoft
}

# Hang the SRAMs from the north edge, delay memory west of the coefficients
set halo [expr {round($::env(TOP_SRAM_HALO) * $dbu)}]
set edge [expr {round(2.0 * $dbu)}]
set gap [expr {round($::env(TOP_SRAM_GAP) * $dbu)}]
set x [expr {[$core xMin] + round($::env(TOP_SRAM_WEST) * $dbu) / $site_width * $site_width}]
set srams {}
foreach name [lsort -dictionary [dict keys $delay_srams]] {
  lappend srams [dict get $delay_srams $name]
}
lappend srams {*}[dict values $coefficient_srams]
foreach inst $srams {
  set height [[$inst getMaster] getHeight]
  place_outline $inst R0 $x [expr {[$core yMax] - $height}]
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $edge}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $edge}] [$box yMax]
  puts [format "floorplan: %s at (%.2f, %.2f) R0" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  set x [expr {([$box xMax] + $gap + $site_width - 1) / $site_width * $site_width}]
}
