# Port arcs of a level or its view

set side $::env(ARCS_SIDE)
set level $::env(ARCS_LEVEL)
set corner $::env(ARCS_CORNER)
set folder $::env(ARCS_HANDOFF)
set partition [expr {[info exists ::env(ARCS_PARTITION)] ? $::env(ARCS_PARTITION) : ""}]

# Report progress
proc say {text} {
  puts "arcs: $text"
  flush stdout
}

proc need {path} {
  if { ![file readable $path] } {
    error "arcs: $path is missing"
  }
  return $path
}

# Read the parasitics of the flat block
# The partition's file is read once for each copy.
proc read_parasitics {} {
  global copies folder partition level corner
  foreach copy $copies {
    read_spef -path $copy [need $folder/${partition}_$corner.spef]
  }
  read_spef [need $folder/${level}_$corner.spef]
}

# Link the flat block or one copy of the view
set copies {}
if { $side == "block" } {
  foreach lib $::env(ARCS_LIBS) {
    read_liberty [need $lib]
  }
  read_verilog [need $folder/$level.v]
  if { $partition != "" } {
    read_verilog [need $folder/$partition.v]
    link_design -hier $level
    set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
    if { ![llength $copies] } {
      error "arcs: $level holds no copy of $partition"
    }
    foreach copy $copies {
      if { ![get_property [get_cells $copy] is_hierarchical] } {
        error "arcs: $copy is linked as a black box"
      }
    }
  } else {
    link_design $level
  }
  read_parasitics
  say "$level linked flat[expr {[llength $copies] ? " with $partition under [join $copies {, }]" : ""}], corner $corner"
} elseif { $side == "view" } {
  set view [expr {[info exists ::env(ARCS_VIEW)] && $::env(ARCS_VIEW) != "" ? $::env(ARCS_VIEW) : "$folder/${level}_$corner.lib"}]
  read_liberty [need $view]

  # Read the cell libraries too, for the driving cells
  foreach lib $::env(ARCS_LIBS) {
    read_liberty [need $lib]
  }

  # Take the shell's ports from the level's netlist, so that the constraints find the same ports
  set file [open [need $folder/$level.v]]
  set text [read $file]
  close $file
  set start [string first "module $level " $text]
  if { $start < 0 } {
    error "arcs: no module $level in $folder/$level.v"
  }
  set header [string range $text $start [string first "\n\n" $text $start]]
  set ports {}
  set declarations {}
  foreach line [split $header "\n"] {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction width port] } {
      lappend ports $port
      lappend declarations " $direction $width$port;"
    }
  }
  if { ![llength $ports] } {
    error "arcs: no ports found in $folder/$level.v"
  }
  file mkdir $::env(ARCS_WORK)
  set shell [file rootname $::env(ARCS_OUT)]_shell.v
  set file [open $shell w]
  puts $file "module ${level}_view ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file " $level u_view ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $shell
  link_design ${level}_view
  say "linked one copy of [file tail $view] with [llength $ports] ports"
} else {
  error "arcs: ARCS_SIDE must be block or view, not '$side'"
}

# Read the constraints as the views are written
# No driving cell, propagated clocks and no source latency, because the view counts
# neither a driver nor the chip's clock into its arcs.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(PORT_DRIVERS) 0
read_sdc [need $::env(ARCS_SDC)]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set clock_ports [lsort -unique [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set inputs [lsort [lmap port [all_inputs] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
set data_inputs [lmap port $inputs { if { $port in $clock_ports } continue; set port }]
say "[llength $data_inputs] data inputs, [llength $outputs] outputs, clocks [join $clocks {, }] on [join $clock_ports {, }]"

# Keep the worst slack of each clock and check at a port
# Inputs are keyed by the capturing clock and outputs by the launching one, which is the
# related pin of the view's arc.
proc port_rows {table stimulus port direction} {
  global clocks
  set count 0
  foreach clock $clocks {
    foreach edge {rise fall} {
      if { $direction == "in" } {
        set selection [list -${edge}_from [get_ports $port] -to [get_clocks $clock]]
      } else {
        set selection [list -from [get_clocks $clock] -${edge}_to [get_ports $port]]
      }
      foreach delay {max min} {
        set worst {}
        foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$selection] {
          set check [$end check_role]
          set slack [get_property $end slack]
          if { ![dict exists $worst $check] || $slack < [dict get $worst $check] } {
            dict set worst $check $slack
          }
        }
        dict for {check slack} $worst {
          puts $table [join [list {*}$stimulus $port $direction $edge $delay $clock $check [format %.6f $slack]] "\t"]
          incr count
        }
      }
    }
  }
  if { !$count } {
    puts $table [join [list {*}$stimulus $port $direction - - - untimed -] "\t"]
  }
}

# Time every data port under one stimulus
proc sweep {table stimulus} {
  global data_inputs outputs
  set start [clock milliseconds]
  foreach port [concat $data_inputs $outputs] {
    set begin [clock milliseconds]
    port_rows $table $stimulus $port [expr {$port in $outputs ? "out" : "in"}]
    if { [clock milliseconds] - $begin > 5000 } {
      say "$port took [format %.1f [expr {([clock milliseconds] - $begin) / 1000.0}]] s"
    }
  }
  say "timed [join $stimulus /] in [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]] s"
}

# Sweep input slews, clock slews and output loads over every data port
set slews $::env(ARCS_SLEWS)
set clock_slews $::env(ARCS_CLOCK_SLEWS)
set loads $::env(ARCS_LOADS)
set drivers [expr {[info exists ::env(ARCS_DRIVERS)] ? $::env(ARCS_DRIVERS) : ""}]
set table [open $::env(ARCS_OUT).part w]
puts $table [join {slew_ns clock_slew_ns load_pf pin direction edge delay clock check slack_ns} "\t"]
foreach load $loads {
  set_load $load [get_ports $outputs]
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports $clock_ports]
    foreach slew $slews {
      if { [llength $data_inputs] } {
        set_input_transition $slew [get_ports $data_inputs]
      }
      sweep $table [list $slew $clock_slew $load]
    }
  }
}

# Drive the data inputs from cells as well
# A cell that drives a view's lumped pin capacitance is slower than one that drives the block's
# wire, which shields part of it, so a view can promise hold slack that the block lacks. The
# drivers come last, since a later input transition would not replace them.
foreach driver $drivers {
  lassign [split $driver /] cell pin
  if { [llength $data_inputs] } {
    set_driving_cell -lib_cell $cell -pin $pin [get_ports $data_inputs]
  }
  foreach load $loads {
    set_load $load [get_ports $outputs]
    foreach clock_slew $clock_slews {
      set_input_transition $clock_slew [get_ports $clock_ports]
      sweep $table [list $cell $clock_slew $load]
    }
  }
}
close $table
file rename -force $::env(ARCS_OUT).part $::env(ARCS_OUT)
say "wrote $::env(ARCS_OUT)"
