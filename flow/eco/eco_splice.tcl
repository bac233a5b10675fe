# Metal-only ECO: new wiring and fill in the patched database

source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(ECO_OUT)/eco_patched.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set changed {}
set file [open $::env(ECO_OUT)/changed_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name [$block findNet $name]
}
close $file

# Lay the new wiring of each changed net into the database
# Reading a DEF into a loaded design does not add wires, so each net's routing statements are
# encoded again, path by path.
proc lay_wire { net routing } {
  set tech [ord::get_db_tech]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $routing]
  set x 0
  set y 0
  set at 0
  set count [llength $tokens]
  set expect layer
  while { $at < $count } {
    set token [lindex $tokens $at]
    incr at
    if { $expect == "layer" } {
      set layer [$tech findLayer $token]
      if { $layer == "NULL" } {
        error "eco: no layer $token in the wiring of [$net getName]"
      }
      $encoder newPath $layer ROUTED
      set expect shape
    } elseif { $token == "NEW" } {
      set expect layer
    } elseif { $token == "(" } {
      set values {}
      while { [set token [lindex $tokens $at]] != ")" } {
        lappend values $token
        incr at
      }
      incr at
      if { [lindex $values 0] != "*" } {
        set x [lindex $values 0]
      }
      if { [lindex $values 1] != "*" } {
        set y [lindex $values 1]
      }
      if { [llength $values] > 2 } {
        $encoder addPoint $x $y [lindex $values 2]
      } else {
        $encoder addPoint $x $y
      }
    } elseif { $token == "RECT" } {
      lassign [lrange $tokens [expr {$at + 1}] [expr {$at + 4}]] x1 y1 x2 y2
      incr at 6
      $encoder addRect $x1 $y1 $x2 $y2
    } elseif { $token in {MASK STYLE} } {
      incr at
    } elseif { [set via [$tech findVia $token]] != "NULL" } {
      $encoder addTechVia $via
    } elseif { [set via [[ord::get_db_block] findVia $token]] != "NULL" } {
      $encoder addVia $via
    } elseif { $token != "TAPER" } {
      error "eco: no via $token in the wiring of [$net getName]"
    }
  }
  $encoder end
}

# Cut the changed nets' routing out of the routed DEF
set file [open $::env(ECO_OUT)/eco_routed.def]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set stop [string first "\nEND NETS" $text $start]
set laid 0
foreach statement [split [string range $text $start $stop] ";"] {
  if { ![regexp {^\s*(?:NETS\s+\d+\s*)?-\s+(\S+)(.*)$} $statement -> name rest] } {
    continue
  }
  set name [string map {\\ ""} $name]
  if { ![dict exists $changed $name] } {
    continue
  }
  if { ![regexp {\+\s*ROUTED\s+([^+]*)} $rest -> routing] } {
    continue
  }
  lay_wire [dict get $changed $name] $routing
  incr laid
}
puts "eco: wiring of $laid nets laid in"
dict for {name net} $changed {
  if { [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
    error "eco: net $name has no wiring after the splice"
  }
}

# Report the new wire of the changed nets by layer
report_wire "wire laid" [wire_by_layer [dict values $changed]]

# Collect the new metal, vias by their layers' boxes
set new_metal {}
dict for {name net} $changed {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while { [$shapes next $shape] } {
    set box [$shape getBox]
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set dx [expr {[$box xMin] - [$origin xMin]}]
      set dy [expr {[$box yMin] - [$origin yMin]}]
      foreach part [$via getBoxes] {
        dict lappend new_metal [[$part getTechLayer] getName] \
          [list [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
      }
    } else {
      dict lappend new_metal [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# Take out the fill that the new metal needs the room of
# A fill shape goes where it lies within its layer's spacing to other metal of a new shape,
# and that layer is filled again over the area that it left. Other layers, and the base
# layers below them, keep their fill as it is.
set rules_dir $::env(ECO_FILL_RULES_DIR)
set halo {}
set removed {}
set taken_out 0
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  if { ![dict exists $new_metal $layer] } {
    continue
  }
  if { ![dict exists $halo $layer] } {
    set file [open $rules_dir/$layer.json]
    regexp {"space_to_non_fill":\s*([0-9.]+)} [read $file] -> space
    close $file
    dict set halo $layer [expr {round($space * $dbu)}]
  }
  set space [dict get $halo $layer]
  set rect [$fill getRect]
  foreach box [dict get $new_metal $layer] {
    lassign $box x1 y1 x2 y2
    if { [$rect xMin] < $x2 + $space && [$rect xMax] > $x1 - $space &&
         [$rect yMin] < $y2 + $space && [$rect yMax] > $y1 - $space } {
      dict lappend removed $layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      odb::dbFill_destroy $fill
      incr taken_out
      break
    }
  }
}

# Fill each layer again where shapes were taken out
# Each area is that of one shape taken out, so that the fill elsewhere stays as it was.
set left [llength [$block getFills]]
dict for {layer boxes} $removed {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    density_fill -rules $rules_dir/$layer.json \
      -area [list [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
  }
}
set drawn [expr {[llength [$block getFills]] - $left}]

# Drop new fill over the partitions, which carry their own
set partitions {}
if { [info exists ::env(FILL_FILLED_BLOCKS)] } {
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::env(FILL_FILLED_BLOCKS) [[$inst getMaster] getName]] >= 0 } {
      lappend partitions [$inst getBBox]
    }
  }
}
set dropped 0
if { [llength $partitions] } {
  foreach fill [$block getFills] {
    set rect [$fill getRect]
    foreach box $partitions {
      if { [$rect xMin] < [$box xMax] && [$rect xMax] > [$box xMin] && [$rect yMin] < [$box yMax] && [$rect yMax] > [$box yMin] } {
        odb::dbFill_destroy $fill
        incr dropped
        break
      }
    }
  }
}
puts "eco: fill on [join [dict keys $removed] {, }]: $taken_out shapes taken out, $drawn drawn again, $dropped over partitions dropped"

# Check the antenna rules on the changed nets
set antennas 0
dict for {name net} $changed {
  incr antennas [check_antennas -net $name]
}
if { $antennas } {
  error "eco: $antennas antenna violations on the changed nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "eco: wrote $::env(RESULTS_DIR)/6_1_fill.odb"
