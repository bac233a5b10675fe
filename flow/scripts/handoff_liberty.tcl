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

# Write the model
write_timing_model -library_name ${level}_$corner $::env(HANDOFF_MODEL)
say "wrote the model to $::env(HANDOFF_MODEL)"
