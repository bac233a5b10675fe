# Net delays of the worst paths under two sets of parasitics

set top $::env(NETS_TOP)
set partition $::env(NETS_PARTITION)

# Report progress
proc say {text} {
  puts "nets: $text"
  flush stdout
}

foreach lib $::env(NETS_LIBS) {
  read_liberty $lib
}

# Link the top with the partition's routed netlist under every copy
read_verilog $::env(NETS_TOP_NETLIST)
read_verilog $::env(NETS_PARTITION_NETLIST)
link_design -hier $top
set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if { ![llength $copies] } {
  error "nets: $top holds no copy of $partition"
}

# Read one set of parasitics over the whole block
proc read_parasitics { set } {
  global copies
  foreach copy $copies {
    read_spef -path $copy $::env(NETS_${set}_PARTITION)
  }
  read_spef $::env(NETS_${set}_TOP)
}

# Constrain the mode as flat timing does
# The port budgets count from the mean clock arrival of the built tree.
read_parasitics SIGNOFF
set ::clock_tree_built 1
source $::env(NETS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics SIGNOFF
say "$top linked flat with [llength $copies] copies of $partition, mode $::env(SIGNOFF_MODE)"

# List the wires of a path as driver and load pins with the delay between them
proc path_wires { end } {
  set wires {}
  set previous ""
  set arrival 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    if { $previous != "" && [get_property $pin direction] == "input" && ![get_property $pin is_port]
         || $previous != "" && [get_property $pin is_port] && [get_property $pin direction] == "output" } {
      lappend wires [list [get_full_name $previous] [get_full_name $pin] [expr {$time - $arrival}]]
    }
    set previous $pin
    set arrival $time
  }
  return $wires
}

# Find the worst setup and hold paths with sign-off's parasitics
set paths {}
foreach side {max min} {
  set end ""
  foreach candidate [find_timing_paths -path_delay $side -group_path_count 1] {
    if { $end == "" || [get_property $candidate slack] < [get_property $end slack] } {
      set end $candidate
    }
  }
  if { $end == "" } {
    error "nets: no $side path found"
  }
  set pins [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
  dict set paths $side [list $pins [get_property $end slack] [path_wires $end]]
  say "worst $side path: [lindex $pins 0] to [lindex $pins end], slack [get_property $end slack]"
}

# Time the same paths with the hand-off's parasitics
read_parasitics HANDOFF
set table [open $::env(NETS_OUT) w]
puts $table "side\tdriver\tload\tsignoff_ns\thandoff_ns"
foreach side {max min} {
  lassign [dict get $paths $side] pins slack wires
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through [get_pins $pin]
  }
  set start [lindex $pins 0]
  set finish [lindex $pins end]
  set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
  set to [expr {[llength [get_ports -quiet $finish]] ? [get_ports $finish] : [get_pins $finish]}]
  set end [lindex [find_timing_paths -path_delay $side -from $from {*}$through -to $to] 0]
  if { $end == "" } {
    error "nets: the worst $side path is lost with the hand-off's parasitics"
  }
  set again [path_wires $end]
  if { [llength $again] != [llength $wires] } {
    error "nets: the worst $side path has [llength $wires] wires, and [llength $again] when timed again"
  }
  puts $table "$side\tpath slack\t\t$slack\t[get_property $end slack]"
  foreach wire $wires other $again {
    lassign $wire driver load delay
    puts $table "$side\t$driver\t$load\t$delay\t[lindex $other 2]"
  }
  say "$side path timed again: slack [get_property $end slack]"
}
close $table
say "wrote $::env(NETS_OUT)"
