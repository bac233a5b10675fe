# Timing view of a level

set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)
set partition $::env(HANDOFF_PARTITION)
set folder $::env(HANDOFF_OUT)

# Report progress
proc say {text} {
  puts "handoff: $text"
  flush stdout
}

# Load one corner only
# With several corners loaded, the fast view would get the slow clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# Link the level, with the partition's routed netlist under every copy at the top
read_verilog $folder/$level.v
if { $partition != "" } {
  read_verilog $folder/$partition.v
}
link_design -hier $level
set copies {}
if { $partition != "" } {
  set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
  if { ![llength $copies] } {
    error "handoff: $level holds no copy of $partition"
  }
  foreach copy $copies {
    if { ![get_property [get_cells $copy] is_hierarchical] } {
      error "handoff: $copy is linked as a black box"
    }
  }
}
say "$level linked flat[expr {[llength $copies] ? " with $partition under [join $copies {, }]" : ""}], corner $corner"

# Read the parasitics of this corner
proc read_parasitics {} {
  global copies folder partition level corner
  foreach copy $copies {
    read_spef -path $copy $folder/${partition}_$corner.spef
  }
  read_spef $folder/${level}_$corner.spef
}
read_parasitics

# Read the layout flow's constraints without port drivers
# A driving cell would be counted into every arc of the model. A load set by the constraints
# reaches a net only once its parasitics are read again.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(PORT_DRIVERS) 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_parasitics

# Time the block's own ports for the comparison with the view
if { [info exists ::env(HANDOFF_PORTS)] && $::env(HANDOFF_PORTS) != "" } {
  source [file join [file dirname [info script]] port_slack.tcl]
  write_port_slack $::env(HANDOFF_PORTS)
  say "wrote the port slack of the flat block to $::env(HANDOFF_PORTS)"
}

# Write the model
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_MODEL)
say "wrote the model to $::env(HANDOFF_MODEL)"

# Worst setup slack from an input to the registers of one clock
proc clock_slack { port clock } {
  set worst ""
  foreach end [find_timing_paths -path_delay max -from [get_ports $port] -to [get_clocks $clock] -group_path_count 1] {
    set slack [get_property $end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Time each input against each clock, for the model's correction
# The model counts the clock's insertion into every setup and recovery arc, while the
# constraints bound some inputs with the insertion ignored, so the view would promise more
# than the block has there. The model is timed in a session of its own, and each of its arcs
# that promises more slack is later lengthened by the difference.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set table [open $::env(HANDOFF_BOUNDS) w]
puts $table "port\tclock\tslack_ns"
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  if { $port in $clock_ports } continue
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    puts $table "$port\t$clock\t[clock_slack $port $clock]"
  }
}
close $table
say "wrote the block's slack of each input and clock to $::env(HANDOFF_BOUNDS)"
