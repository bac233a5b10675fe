# Trial wrapper layout

source [file join [file dirname [info script]] settings.tcl]
set out $::env(WRAPPER_OUT)

# Report progress
proc say {text} {
  puts "trial-wrapper: $text"
  flush stdout
}

# Read the kit and the block's abstract
foreach lef $::env(WRAPPER_LEFS) {
  read_lef $lef
}
read_verilog $::env(WRAPPER_NETLIST)
link_design $::env(WRAPPER_TOP)
say "linked $::env(WRAPPER_TOP)"

# Derive the origins and die from the abstract
# The sums are kept in database units, so that every origin lands exactly on a track.
set block [ord::get_db_block]
set first [$block findInst u_pol0]
set master [$first getMaster]
set width [$master getWidth]
set height [$master getHeight]
set pitch_x [expr {round($track_pitch_x * 1000)}]
set pitch_y [expr {round($track_pitch_y * 1000)}]
set margin_x [expr {round($block_margin * 1000.0 / $pitch_x) * $pitch_x}]
set margin_y [expr {round($block_margin * 1000.0 / $pitch_y) * $pitch_y}]
set second_x [expr {round(($margin_x + $width + $block_gap * 1000.0) / $pitch_x) * $pitch_x}]
set die_x [expr {$second_x + $width + $margin_x}]
set die_y [expr {$height + 2 * $margin_y}]
set inset [expr {round($core_margin * 1000)}]
proc microns {dbu} {
  return [format %.3f [expr {$dbu / 1000.0}]]
}
set block_origins [list [list [microns $margin_x] [microns $margin_y]] [list [microns $second_x] [microns $margin_y]]]
set die_area [list 0 0 [microns $die_x] [microns $die_y]]
set core_area [list [microns $inset] [microns $inset] [microns [expr {$die_x - $inset}]] [microns [expr {$die_y - $inset}]]]
say "[$master getName] is [microns $width] x [microns $height] um"
say "die $die_area, core $core_area, gap [microns [expr {$second_x - $margin_x - $width}]] um"

# Size the die
initialize_floorplan -die_area $die_area -core_area $core_area -site CoreSite
source $::env(WRAPPER_TRACKS)

# Place both blocks
set index 0
foreach inst [lsort [lmap inst [$block getInsts] { $inst getName }]] {
  place_inst -name $inst -location [lindex $block_origins $index] -orientation R0 -status FIRM
  say "placed $inst at [lindex $block_origins $index]"
  incr index
}

# Place the wrapper ports
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 50 -min_distance 2

# Build the supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the blocks' lowest TopMetal2 strap of each supply
set core [$block getCoreArea]
foreach supply {VDD VSS} {
  set lowest {}
  foreach mpin [[$master findMTerm $supply] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [[$box getTechLayer] getName] ne "TopMetal2" } continue
      if { $lowest eq "" || [$box yMin] < $lowest } {
        set lowest [$box yMin]
      }
    }
  }
  set strap_low($supply) [expr {$lowest / 1000.0}]
}
if { $strap_low(VSS) < $strap_low(VDD) } {
  set strap_first GROUND
  set strap_offset $strap_low(VSS)
} else {
  set strap_first POWER
  set strap_offset $strap_low(VDD)
}
set block_y [expr {[lindex [$first getLocation] 1] / 1000.0}]
set core_offset [expr {fmod($block_y + $strap_offset - [$core yMin] / 1000.0, $top2_pitch)}]
say [format "TopMetal2 straps from %.2f um above each block, %.2f um above the core" $strap_offset $core_offset]

# Draw the wrapper's ring and straps
define_pdn_grid -name wrapper -voltage_domains CORE -pins {TopMetal2}
add_pdn_ring -grid wrapper -layers {TopMetal1 TopMetal2} -widths $top1_width -spacings $top1_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid wrapper -layer TopMetal2 -width $top2_width -spacing $top2_spacing \
  -pitch $top2_pitch -offset $core_offset -starts_with $strap_first -extend_to_core_ring

# Add a TopMetal1 pair in the channel between the blocks
# The blocks obstruct TopMetal1, so the pitch is made wider than the core to draw one pair only.
set block_right [expr {[lindex $block_origins 0 0] + [$master getWidth] / 1000.0}]
set channel_centre [expr {($block_right + [lindex $block_origins 1 0]) / 2.0}]
set pair_offset [expr {$channel_centre - $top1_width - $top1_spacing / 2.0 - [$core xMin] / 1000.0}]
add_pdn_stripe -grid wrapper -layer TopMetal1 -width $top1_width -spacing $top1_spacing \
  -pitch [lindex $die_area 2] -offset $pair_offset -starts_with POWER
add_pdn_connect -grid wrapper -layers {TopMetal1 TopMetal2}
pdngen

# Carry the straps across each block
# The grid generator drops any strap over the blocks, whose TopMetal2 obstruction leaves exactly
# the minimum spacing around each strap pin. Each pin is therefore drawn again as a wrapper strap
# that runs 5 um past both edges of the block onto the wrapper's straps.
set layer [[ord::get_db_tech] findLayer TopMetal2]
set overhang 5000
foreach inst [list $first [$block findInst u_pol1]] {
  set box [$inst getBBox]
  foreach supply {VDD VSS} {
    set wire [odb::dbSWire_create [$block findNet $supply] ROUTED]
    set count 0
    foreach mpin [[$master findMTerm $supply] getMPins] {
      foreach shape [$mpin getGeometry] {
        if { [$shape getTechLayer] ne $layer } continue
        set low [expr {[$box yMin] + [$shape yMin]}]
        set high [expr {[$box yMin] + [$shape yMax]}]
        odb::dbSBox_create $wire $layer [expr {[$box xMin] - $overhang}] $low \
          [expr {[$box xMax] + $overhang}] $high STRIPE
        incr count
      }
    }
    say "joined $count $supply straps of [$inst getName]"
  }
}

# Check that every supply shape and block pin is joined
foreach supply {VDD VSS} {
  check_power_grid -net $supply -error_file $out/power_$supply.rpt
  say "$supply grid is joined"
}

# Route
set_routing_layers -signal $signal_layers
global_route -verbose
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# Stop on any violation left by the router
set report [open $out/route_drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
if { $violations > 0 } {
  error "trial-wrapper: the router left $violations violations, see $out/route_drc.rpt"
}
say "routed without violations"

# Report antenna ratios
check_antennas

# Check that every signal net has a wire
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } continue
  if { [$net getWire] eq "NULL" } {
    say "unrouted net [$net getName]"
    incr unrouted
  }
}
if { $unrouted > 0 } {
  error "trial-wrapper: $unrouted signal nets have no wire"
}

# Report the longest wires
set lengths {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" } {
    lappend lengths [list [$net getName] [[$net getWire] getLength]]
  }
}
set lengths [lsort -integer -decreasing -index 1 $lengths]
set total 0
foreach entry $lengths {
  incr total [lindex $entry 1]
}
say [format "%d signal nets, %.0f um of wire" [llength $lengths] [expr {$total / 1000.0}]]
foreach entry [lrange $lengths 0 4] {
  say [format "wire %s: %.1f um" [lindex $entry 0] [expr {[lindex $entry 1] / 1000.0}]]
}

# Write the layout
write_def $out/bislig_pair.def
write_db $out/bislig_pair.odb
write_verilog $out/bislig_pair.routed.v
say "wrote $out/bislig_pair.def"
