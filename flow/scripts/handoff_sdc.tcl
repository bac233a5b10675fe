# Standalone constraints of the top

set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)

# Report progress
proc say {text} {
  puts "handoff: $text"
  flush stdout
}

# Load the slow and fast corners, with the partition by its own views
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)

# Read each corner's parasitics into that corner
proc read_parasitics {} {
  read_spef -corner slow $::env(HANDOFF_SPEF_SLOW)
  read_spef -corner fast $::env(HANDOFF_SPEF_FAST)
}

# Read the constraints
# The project's constraints place the port budgets at the mean clock arrival of the built
# tree, so they are read on the extracted layout. A load that they set reaches a net only
# once its parasitics are read again.
if { $step == "write" } {
  read_parasitics
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(HANDOFF_PROJECT_SDC)
  say "read $::env(HANDOFF_PROJECT_SDC) in mode $mode"
} else {
  read_sdc $::env(HANDOFF_SDC)
  say "read $::env(HANDOFF_SDC)"
}
read_parasitics

# Record the worst slack
# The budgets are exact for setup at the slow corner and hold at the fast one, so these two are
# compared. The other two are logged.
proc worst { side scene } {
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    error "handoff: no $side path at the $scene corner"
  }
  return [format "%.4f" [get_property [lindex $ends 0] slack]]
}
set setup [worst max slow]
set hold [worst min fast]
set file [open $::env(HANDOFF_SLACK) w]
puts $file "mode $mode setup $setup hold $hold"
close $file
say "mode $mode, worst setup slack $setup ns (slow), worst hold slack $hold ns (fast)"
say "mode $mode, worst setup slack [worst max fast] ns (fast), worst hold slack [worst min slow] ns (slow)"

# Find the clock's arrival at a reference pin in one corner
# The arrival is read at the pin itself, because a path from it can run under an exception that
# ignores the clock's latency.
proc reference_arrival { pin scene side } {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 6 [get_pins $pin]
  }
  foreach line [split $text "\n"] {
    if { [regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late] } {
      return [expr { $side == "min" ? $early : $late }]
    }
  }
  error "handoff: no clock arrival at $pin in corner $scene"
}

if { $step == "write" } {
  # Write the constraints as the timer holds them
  set written $::env(HANDOFF_SDC).timer
  write_sdc -digits 6 $written

  # Take the reference pins out of the port budgets
  # The budgets are written with -reference_pin at one of the top's registers, which does not
  # exist when the block is read as its Liberty view. Each such budget is shifted by the clock's
  # arrival at that pin instead, as the timer takes it there: setup is judged at the slow corner
  # and hold at the fast one, an input's reference pin launches (the late arrival on -max rows,
  # the early one on -min rows) and an output's captures (the early arrival on -max rows, the late
  # one on -min rows). Inputs gain the arrival and outputs lose it. The reconvergence credit that
  # the timer gives between a reference pin and the block's own register is lost, so the file is
  # pessimistic by at most the clock's late-to-early spread at the reference pin, and that bound
  # is written into the file for its readback.
  set pattern {^(set_(input|output)_delay) (-?[0-9.]+) (.*-(min|max) .*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
  set source [open $written r]
  set target [open $::env(HANDOFF_SDC) w]
  set moved 0
  set case_line ""
  array set credit {setup 0.0 hold 0.0}
  while { [gets $source line] >= 0 } {
    if { [regexp $pattern $line -> command direction value middle side pin rest] } {
      # The side of the clock's arrival that the timer takes at the reference pin
      set scene [expr {$side == "max" ? "slow" : "fast"}]
      if { $direction == "input" } {
        set taken $side
      } else {
        set taken [expr {$side == "max" ? "min" : "max"}]
      }
      set key "$pin $scene $taken"
      if { ![info exists arrival($key)] } {
        set arrival($key) [reference_arrival $pin $scene $taken]
        set spread [expr {abs([reference_arrival $pin $scene max] - [reference_arrival $pin $scene min])}]
        say [format "clock arrives at %s at %.4f ns (%s, %s), spread %.4f ns" $pin $arrival($key) $scene $taken $spread]
        set check [expr {$side == "max" ? "setup" : "hold"}]
        if { $spread > $credit($check) } {
          set credit($check) $spread
        }
      }
      if { $direction == "input" } {
        set value [expr {$value + $arrival($key)}]
      } else {
        set value [expr {$value - $arrival($key)}]
      }
      set line [format "%s %.6f %s%s" $command $value $middle $rest]
      incr moved
    }
    # Let the driving cell come from whichever corner's library is loaded
    if { [string match "set_driving_cell *" $line] } {
      regsub { -library \S+} $line {} line
    }
    if { [regexp {^set_case_analysis .*\{test_mode\}} $line] } {
      set case_line $line
    }
    if { [regexp {get_(pins|cells|nets)} $line] } {
      error "handoff: the constraints still name an internal object: $line"
    }
    puts $target $line
  }
  close $source
  say "moved $moved port budgets off their reference pins"

  # Give the bound of the lost reconvergence credit
  puts $target [format "# reconvergence credit left out: setup %.6f hold %.6f" $credit(setup) $credit(hold)]
  say [format "reconvergence credit left out: at most %.4f ns of setup (slow), %.4f ns of hold (fast)" \
    $credit(setup) $credit(hold)]

  # Carry test mode's case analysis
  # The timing views have no arcs from test_mode, so the integrator's timing sees the mode only
  # through this line.
  set test_value [expr {$mode == "shift" ? 1 : 0}]
  if { $case_line == "" } {
    puts $target "set_case_analysis $test_value \[get_ports {test_mode}\]"
  } elseif { ![string match "set_case_analysis $test_value *" $case_line] } {
    error "handoff: mode $mode holds test_mode by '$case_line'"
  }
  close $target
  file delete $written
  say "wrote $::env(HANDOFF_SDC)"
}
