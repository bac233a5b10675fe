# Partition pins

source [file join [file dirname [info script]] .. scripts pin_rows.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set vertical_layer Metal4
set horizontal_layer Metal3

# Find the SRAM stack
set stack_left $core_right
set stack_right $core_left
set array_bottom 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set stack_left [expr {min($stack_left, [$box xMin] / double($dbu))}]
    set stack_right [expr {max($stack_right, [$box xMax] / double($dbu))}]
    set array_bottom [expr {max($array_bottom, [$box yMax] / double($dbu))}]
  }
}

# Spread the north pins over the array, clk at the middle
# Broadcast and reset pins sit next to clk, since they fan out over the whole array.
set west_pins [lrange [lreverse [port_bits {rd_data\[*}]] 0 15]
lappend west_pins rd_en {*}[lreverse [port_bits {rd_addr\[*}]]
set east_pins [concat rst_n [lreverse [port_bits {bc_sgn\[*}]] \
  bc_valid bc_pass bc_first bc_bank rd_valid]
lappend east_pins {*}[lreverse [lrange [port_bits {rd_data\[*}] 0 15]]
set north_pins [concat $west_pins clk $east_pins]
set pitch [expr {0.9 * ($core_right - $core_left) / ([llength $north_pins] - 1)}]
set first [expr {($core_left + $core_right) / 2 - [llength $west_pins] * $pitch}]
set last [expr {$first + ([llength $north_pins] - 1) * $pitch}]
place_row $north_pins $vertical_layer north $first $last

# Align the chain pins across the partition, halfway up the lag array
# Every instance then meets its neighbour with straight wires across the channel.
set chain_y [expr {($array_bottom + [$core yMax] / double($dbu)) / 2}]
place_centred [lreverse [port_bits {lag_in\[*}]] $horizontal_layer west $chain_y -2.1
place_centred [lreverse [port_bits {lag_out\[*}]] $horizontal_layer east $chain_y -2.1

# Put the test pins in the south corners beside bank 1
set test_inputs [concat [port_bits {scan_in\[*}] scan_en test_mode sweep_rev]
place_centred $test_inputs $vertical_layer south [expr {($core_left + $stack_left) / 2}] 6.0
set scan_outputs [port_bits {scan_out\[*}]
place_centred $scan_outputs $vertical_layer south [expr {($stack_right + $core_right) / 2}] 6.0

set south_count [expr {[llength $test_inputs] + [llength $scan_outputs]}]
puts "pins: [llength $north_pins] north, 3 west, 3 east, $south_count south"
