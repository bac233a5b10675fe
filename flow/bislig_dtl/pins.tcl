# Top pins

source [file join [file dirname [info script]] .. scripts pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set vertical_layer Metal4
set horizontal_layer Metal3

# Find the partitions, west to east, and the east end of the SRAMs
set partitions {}
set sram_right 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [string match RM_* [$master getName]] } {
    set sram_right [expr {max($sram_right, [[$inst getBBox] xMax] / double($dbu))}]
  } else {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
proc channel_centre { left right } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2.0 / $dbu}]
}

# Put clk, reset and the test controls in the channel between u_corr1 and u_corr2
# The clock trunk then runs north through that channel to the strip.
set centre [channel_centre [lindex $partitions 1] [lindex $partitions 2]]
place_row {rst_n scan_en clk test_mode} $vertical_layer south \
  [expr {$centre - 12.0}] [expr {$centre + 6.0}]

# Put each partition's scan pins straight below its own
foreach inst $partitions index {0 1 2 3} {
  foreach name {scan_in scan_out} {
    for {set bit 0} {$bit < 4} {incr bit} {
      set box [[$inst findITerm "$name\[$bit\]"] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      place_row [list "$name\[[expr {4 * $index + $bit}]\]"] $vertical_layer south $x $x
    }
  }
}

# Put the top's own chains in the outer channels
place_centred [lmap bit {16 17 18 19} {string cat "scan_in\[$bit\]"}] $vertical_layer south \
  [channel_centre [lindex $partitions 0] [lindex $partitions 1]] 6.0
place_centred [lmap bit {16 17 18 19} {string cat "scan_out\[$bit\]"}] $vertical_layer south \
  [channel_centre [lindex $partitions 2] [lindex $partitions 3]] 6.0

# Put the streams on the west and east edges of the strip
set strip_middle [expr {([$die yMax] / double($dbu) - $::env(STRIP_HEIGHT) / 2.0)}]
set west [concat w_ref_valid [port_bits {w_ref_i\[*}] [port_bits {w_ref_q\[*}] \
  w_fb_valid [port_bits {w_fb_i\[*}] [port_bits {w_fb_q\[*}]]
place_centred $west $horizontal_layer west $strip_middle 4.2
set east [concat e_ref_valid [port_bits {e_ref_i\[*}] [port_bits {e_ref_q\[*}] \
  e_fb_valid [port_bits {e_fb_i\[*}] [port_bits {e_fb_q\[*}]]
place_centred $east $horizontal_layer east $strip_middle 4.2

# Put APB on the north edge east of the coefficient SRAM
set apb [concat pclk presetn psel penable pwrite [port_bits {pprot\[*}] [port_bits {pstrb\[*}] \
  [port_bits {paddr\[*}] [port_bits {pwdata\[*}] pready pslverr [port_bits {prdata\[*}]]
set apb_centre [expr {($sram_right + [$core xMax] / double($dbu)) / 2}]
place_centred $apb $vertical_layer north $apb_centre 6.0

puts "pins: [llength $apb] north, [llength $west] west, [llength $east] east, 44 south"
