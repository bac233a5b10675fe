# Hand-off views of a level

set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Report progress
proc say {text} {
  puts "handoff: $text"
  flush stdout
}

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if { [$block getName] != $name } {
  error "handoff: $::env(HANDOFF_DB) holds [$block getName], not $name"
}
say "$name read from $::env(HANDOFF_DB)"

# Write the netlists
write_verilog $out/$name.v
write_verilog -include_pwr_gnd $out/$name.pg.v
say "wrote $out/$name.v and $out/$name.pg.v"

if { ![info exists ::env(HANDOFF_ABSTRACT)] || !$::env(HANDOFF_ABSTRACT) } {
  exit 0
}

# Check the pins
# Chip routing reaches a signal pin only from outside the block, so each must touch the die's
# edge. The supply straps must be pins as well.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set inside {}
set supplies {}
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if { $type in {POWER GROUND} } {
    lappend supplies [$bterm getName]
    continue
  }
  set edge 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin]
           || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax] } {
        set edge 1
      }
    }
  }
  if { !$edge } {
    lappend inside [$bterm getName]
  }
}
if { [llength $inside] } {
  error "handoff: [llength $inside] signal pins do not reach the die's edge: [lrange $inside 0 9]"
}
foreach supply {VDD VSS} {
  if { $supply ni $supplies } {
    error "handoff: $name has no $supply pin"
  }
}

# Write the abstract
set lef $out/$name.lef
write_abstract_lef -bloat_occupied_layers $lef

# Collect the special wires of each layer
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] != "NULL" } {
        dict lappend straps [[$box getTechLayer] getName] [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Collect a hole around each pin shape
# Each pin shape is grown by its layer's spacing, so that chip wires can reach it through
# the obstruction. A supply strap's hole runs on along the strap to both edges of the die,
# because the chip joins the straps at their ends. Signal routing stops below the supply
# pins' layer, so only other supply straps could lie in the way, and none may.
proc overlaps { a b } {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set holes {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      set hole [list [expr {$supply && [$box getDX] > [$box getDY] ? [$die xMin] : [$box xMin] - $spacing}] \
        [expr {$supply && [$box getDY] > [$box getDX] ? [$die yMin] : [$box yMin] - $spacing}] \
        [expr {$supply && [$box getDX] > [$box getDY] ? [$die xMax] : [$box xMax] + $spacing}] \
        [expr {$supply && [$box getDY] > [$box getDX] ? [$die yMax] : [$box yMax] + $spacing}]]
      set hole [list [expr {max([lindex $hole 0], [$die xMin])}] [expr {max([lindex $hole 1], [$die yMin])}] \
        [expr {min([lindex $hole 2], [$die xMax])}] [expr {min([lindex $hole 3], [$die yMax])}]]
      if { $supply && [dict exists $straps [$layer getName]] } {
        foreach strap [dict get $straps [$layer getName]] {
          if { [lindex $strap 0] != [$bterm getName] && [overlaps $hole [lrange $strap 1 4]] } {
            error "handoff: the way out of [$bterm getName] on [$layer getName] is blocked by [lindex $strap 0]"
          }
        }
      }
      dict lappend holes [$layer getName] $hole
    }
  }
}

# Cover the die less the holes, band by band from the south
proc cover { die holes } {
  set ys [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set rectangles {}
  set open {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set cuts {}
    foreach hole $holes {
      if { [lindex $hole 1] < $top && [lindex $hole 3] > $bottom } {
        lappend cuts [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set spans {}
    set x [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      if { [lindex $cut 0] > $x } {
        lappend spans [list $x [lindex $cut 0]]
      }
      set x [expr {max($x, [lindex $cut 1])}]
    }
    if { $x < [$die xMax] } {
      lappend spans [list $x [$die xMax]]
    }
    set next {}
    foreach span $spans {
      dict set next $span [expr {[dict exists $open $span] ? [dict get $open $span] : $bottom}]
    }
    dict for {span start} $open {
      if { ![dict exists $next $span] } {
        lappend rectangles [list [lindex $span 0] $start [lindex $span 1] $bottom]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend rectangles [list [lindex $span 0] $start [lindex $span 1] [lindex $ys end]]
  }
  return $rectangles
}

# Find the abstract's obstruction section and its metal layers
set file [open $lef]
set text [split [read $file] "\n"]
close $file
set first [lsearch -regexp $text {^\s*OBS\s*$}]
if { $first < 0 } {
  error "handoff: $lef has no obstructions"
}
set last [expr {$first + [lsearch -regexp [lrange $text $first end] {^\s*END\s*$}]}]
set metals {}
foreach line [lrange $text $first $last] {
  if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    lappend metals $layer
  }
}

# Block the cut layers between the obstructed metals as well
set tech [[ord::get_db] getTech]
set cuts {}
foreach layer [$tech getLayers] {
  if { [$layer getType] != "CUT" } continue
  set below [$layer getLowerLayer]
  set above [$layer getUpperLayer]
  if { $below != "NULL" && $above != "NULL" && [$below getName] in $metals && [$above getName] in $metals } {
    lappend cuts [$layer getName]
  }
}

# Write the new obstruction section
proc microns { rectangle dbu } {
  join [lmap value $rectangle { format %.3f [expr {double($value) / $dbu}] }]
}
set section [list "  OBS"]
set pieces 0
foreach layer $metals {
  lappend section "    LAYER $layer ;"
  set layer_holes [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
  foreach rectangle [cover $die $layer_holes] {
    lappend section "     RECT [microns $rectangle $dbu] ;"
    incr pieces
  }
}
foreach layer $cuts {
  lappend section "    LAYER $layer ;"
  lappend section "     RECT [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $dbu] ;"
  incr pieces
}
lappend section "  END"
set file [open $lef w]
puts -nonewline $file [join [concat [lrange $text 0 [expr {$first - 1}]] $section [lrange $text [expr {$last + 1}] end]] "\n"]
close $file

# Check that every pin came through
set file [open $lef]
set written [read $file]
close $file
set missing {}
foreach bterm [$block getBTerms] {
  if { ![regexp -line "^\\s*PIN [string map {[ \\[ ] \\]} [$bterm getName]]\\s*$" $written] } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  error "handoff: $lef lacks the pins [lrange $missing 0 9]"
}
say "wrote $lef with [llength [$block getBTerms]] pins ([join $supplies {, }] among them), obstructions on [join [concat $metals $cuts] {, }] in $pieces pieces"
