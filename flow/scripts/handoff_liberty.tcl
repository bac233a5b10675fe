# Timing view of the top

set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set partition $::env(HANDOFF_PARTITION)
set folder $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] port_slack.tcl]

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

# Link the top with the partition's routed netlist under every copy
read_verilog $folder/$top.v
read_verilog $folder/$partition.v
link_design -hier $top
set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
if { ![llength $copies] } {
  error "handoff: $top holds no copy of $partition"
}
foreach copy $copies {
  if { ![get_property [get_cells $copy] is_hierarchical] } {
    error "handoff: $copy is linked as a black box"
  }
}
say "$top linked flat with $partition under [join $copies {, }], corner $corner"

# Read the parasitics of both levels
proc read_parasitics {} {
  global copies folder partition top corner
  foreach copy $copies {
    read_spef -path $copy $folder/${partition}_$corner.spef
  }
  read_spef $folder/${top}_$corner.spef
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

# Time the ports of the block itself
write_port_slack $::env(HANDOFF_PORTS)
say "wrote the port slack of the flat block to $::env(HANDOFF_PORTS)"

# Write the view
set liberty $folder/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner $liberty
say "wrote $liberty"
