# Partition views

# Load one corner only
# With several corners loaded, every view gets the slow clock-to-output, which hides hold
# misses at the top.
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views: give exactly one corner a session, not '$corner'"
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage $::env(VIEWS_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without their set_driving_cell lines
# A driving cell would be counted into every arc of the model.
set original [open $::env(DESIGN_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $original] "\n"] {^\s*set_driving_cell\s}]
close $original
file mkdir $::env(OBJECTS_DIR)
set constraints $::env(OBJECTS_DIR)/views_$corner.sdc
set copy [open $constraints w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $constraints
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the layout as it stands
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { [regexp {^[4-6]_} $stage] } {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Write the Liberty view of this corner
set folder [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(RESULTS_DIR)}]
file mkdir $folder
set liberty $folder/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $liberty
puts "views: wrote $liberty from $stage"

# Write the abstract once, with the slow corner
if { $corner == "slow" } {
  set lef $folder/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Cut the abstract's obstructions away from the pins
  # The abstract blocks each layer in use over the whole die, pins included, so the top's
  # router could reach no pin and its supply vias would land in the obstruction. Each pin
  # gets a hole of its shape grown by the layer's spacing.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set spacing [$layer getSpacing]
        dict lappend holes [$layer getName] [list \
          [expr {max([$box xMin] - $spacing, [$die xMin])}] [expr {max([$box yMin] - $spacing, [$die yMin])}] \
          [expr {min([$box xMax] + $spacing, [$die xMax])}] [expr {min([$box yMax] + $spacing, [$die yMax])}]]
      }
    }
  }

  # Cover the die less the holes with rectangles, band by band from the south
  proc carve { die holes } {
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
      set free {}
      set x [$die xMin]
      foreach cut [lsort -integer -index 0 $cuts] {
        if { [lindex $cut 0] > $x } {
          lappend free "$x [lindex $cut 0]"
        }
        set x [expr {max($x, [lindex $cut 1])}]
      }
      if { $x < [$die xMax] } {
        lappend free "$x [$die xMax]"
      }
      set next {}
      foreach span $free {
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

  # Replace the obstruction section
  set file [open $lef]
  set text [split [read $file] "\n"]
  close $file
  set first [lsearch -regexp $text {^\s*OBS\s*$}]
  set last [expr {$first + [lsearch -regexp [lrange $text $first end] {^\s*END\s*$}]}]
  set layers {}
  foreach line [lrange $text $first $last] {
    if { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
      lappend layers $name
    }
  }

  # Leave the lanes' layer open
  # On it the partition holds only fill, which keeps clear of the lanes, and the top places
  # only its straps there, in the lanes. An obstruction would stop the top's grid from
  # reaching the partition's pins below.
  if { [info exists ::env(FILL_LANES)] } {
    foreach {layer_name lane_edge lane_width lane_pitch} $::env(FILL_LANES) {
      set layers [lsearch -all -inline -not -exact $layers $layer_name]
    }
  }
  set section [list "  OBS"]
  set pieces 0
  foreach name $layers {
    lappend section "    LAYER $name ;"
    set layer_holes [expr {[dict exists $holes $name] ? [dict get $holes $name] : {}}]
    foreach rectangle [carve $die $layer_holes] {
      lappend section "     RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $dbu}]}]] ;"
      incr pieces
    }
  }
  lappend section "  END"
  set file [open $lef w]
  puts -nonewline $file [join [concat [lrange $text 0 [expr {$first - 1}]] $section [lrange $text [expr {$last + 1}] end]] "\n"]
  close $file
  puts "views: wrote $lef from $stage, [llength $layers] layers of obstruction in $pieces pieces around [llength [$block getBTerms]] pins"
}
