# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells of an island in two rows, each entry an instance suffix and its master
# Every gate input and each flop's D and RESET_B go to a tie, at most 8 loads a tie.
set island_rows {
  {flop_0 sg13g2_sdfrbp_1 nand2_0 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 inv_0 sg13g2_inv_1
   mux2 sg13g2_mux2_1 tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo}
  {flop_1 sg13g2_sdfrbp_1 nand2_1 sg13g2_nand2_1 nor2_1 sg13g2_nor2_1 inv_1 sg13g2_inv_1
   xor2 sg13g2_xor2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 buf4 sg13g2_buf_4
   tielo_2 sg13g2_tielo tiehi sg13g2_tiehi}
}
set island_ties {
  low_0 {flop_0/D flop_1/D nand2_0/A nand2_0/B nand2_1/A nand2_1/B nor2_0/A nor2_0/B}
  low_1 {nor2_1/A nor2_1/B inv_0/A inv_1/A mux2/A0 mux2/A1 mux2/S xor2/A}
  low_2 {xor2/B a21oi/A1 a21oi/A2 a21oi/B1 o21ai/A1 o21ai/A2 o21ai/B1 buf4/A}
  high {flop_0/RESET_B flop_1/RESET_B}
}
set tie_cells {low_0 {tielo_0 L_LO} low_1 {tielo_1 L_LO} low_2 {tielo_2 L_LO} high {tiehi L_HI}}

# Nets that every spare flop joins
proc port_net_of { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    error "spare islands: no net on port $name"
  }
  return [$bterm getNet]
}
set clock_net [port_net_of clk]
set scan_enable_net [port_net_of scan_en]

# Rows by their lower edge, and the boxes that no island may touch
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [expr {round(3.78 * $dbu)}]
set site_width [expr {round(0.48 * $dbu)}]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_covers { rows y x0 x1 } {
  if { ![dict exists $rows $y] } {
    return ""
  }
  foreach segment [dict get $rows $y] {
    lassign $segment left right orient
    if { $left <= $x0 && $x1 <= $right } {
      return $orient
    }
  }
  return ""
}

proc clear_of { obstacles box } {
  lassign $box x0 y0 x1 y1
  foreach obstacle $obstacles {
    lassign $obstacle a0 b0 a1 b1
    if { $x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1 } {
      return 0
    }
  }
  return 1
}

# Width of the wider row of an island
set island_width 0
foreach row $island_rows {
  set width 0
  foreach {suffix master} $row {
    incr width [[$db findMaster $master] getWidth]
  }
  set island_width [expr {max($island_width, $width)}]
}

# Place each island at the free spot nearest its site
# Candidates step by 10 um across and a row at a time up and down; the first clear one wins.
set sites $::env(SPARE_SITES)
if { [llength $sites] != 2 * $::env(SPARE_ISLANDS) } {
  error "spare islands: [llength $sites] coordinates for $::env(SPARE_ISLANDS) islands"
}
set core [$block getCoreArea]
set step [expr {10 * $dbu}]
set index 0
set created 0
foreach {site_x site_y} $sites {
  set centre_x [expr {round($site_x * $dbu)}]
  set centre_y [expr {round($site_y * $dbu)}]
  set base_row [expr {[$core yMin] + ($centre_y - [$core yMin] - $row_height) / $row_height * $row_height}]
  set base_x [expr {[$core xMin] + ($centre_x - $island_width / 2 - [$core xMin]) / $site_width * $site_width}]
  set candidates {}
  for {set across -20} {$across <= 20} {incr across} {
    for {set up -12} {$up <= 12} {incr up} {
      lappend candidates [list [expr {abs($across) * 10.0 + abs($up) * 3.78}] \
        [expr {$base_x + $across * $step / $site_width * $site_width}] [expr {$base_row + $up * $row_height}]]
    }
  }
  set spot {}
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance x y
    set box [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]]
    set lower [row_covers $rows $y $x [expr {$x + $island_width}]]
    set upper [row_covers $rows [expr {$y + $row_height}] $x [expr {$x + $island_width}]]
    if { $lower != "" && $upper != "" && [clear_of $obstacles $box] } {
      set spot [list $x $y $lower $upper]
      break
    }
  }
  if { $spot == {} } {
    error "spare islands: no free spot near site $index ($site_x, $site_y)"
  }
  lassign $spot x y lower upper
  lappend obstacles [list $x $y [expr {$x + $island_width}] [expr {$y + 2 * $row_height}]]

  # Create the cells, fixed, side by side in both rows
  set cells {}
  foreach row $island_rows y_row [list $y [expr {$y + $row_height}]] orient [list $lower $upper] {
    set cursor $x
    foreach {suffix master_name} $row {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master "spare_${index}_$suffix"]
      $inst setOrient $orient
      $inst setLocation $cursor $y_row
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
      dict set cells $suffix $inst
      incr created
    }
  }

  # Tie the inputs
  foreach {tie loads} $island_ties {
    lassign [dict get $tie_cells $tie] cell pin
    set net [odb::dbNet_create $block "spare_${index}_$tie"]
    [[dict get $cells $cell] findITerm $pin] connect $net
    foreach load $loads {
      lassign [split $load /] suffix load_pin
      [[dict get $cells $suffix] findITerm $load_pin] connect $net
    }
    $net setDoNotTouch 1
  }

  # Join the flops to the clock and the scan enable, each with its scan input on its own output
  # until the chains are stitched
  foreach suffix {flop_0 flop_1} {
    set flop [dict get $cells $suffix]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SCE] connect $scan_enable_net
    set output [odb::dbNet_create $block "spare_${index}_${suffix}_q"]
    [$flop findITerm Q] connect $output
    [$flop findITerm SCD] connect $output
  }

  # Hold the gates and ties as they are; the flops stay free for scan and the tree builder
  dict for {suffix inst} $cells {
    if { ![string match flop_* $suffix] } {
      $inst setDoNotTouch 1
    }
  }
  puts [format "spare islands: island %d at (%.2f, %.2f), %.1f um from its site" $index \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [lindex $candidate 0]]
  incr index
}
puts "spare islands: $index islands, $created cells"
