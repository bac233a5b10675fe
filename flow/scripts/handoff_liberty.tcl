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

# Measure each output's clock-to-output delay at added loads
# The model's output tables start at the port net's own capacitance and take the next load points
# from the driving cell, so a long port net leaves one straight segment over every load that an
# integrator would add. These delays give the tables points inside that segment. The model holds
# delays without the constraints' derating, so they are measured without it too.
unset_timing_derate
set_input_transition 0.02 [get_ports -quiet {clk pclk}]
set file [open $::env(HANDOFF_OUTPUT_DELAYS) w]
puts $file [join {port clock edge side load_pf delay_ns} "\t"]
foreach load [concat 0 $::env(HANDOFF_OUTPUT_LOADS)] {
  set_load $load [all_outputs]
  read_parasitics
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        foreach side {max min} {
          set paths [find_timing_paths -path_delay $side -${edge}_to $port -from $clock]
          if { [llength $paths] } {
            puts $file [join [list [get_full_name $port] [get_name $clock] $edge $side $load \
              [format %.6f [get_property [lindex $paths 0] arrival]]] "\t"]
          }
        }
      }
    }
  }
}
close $file
say "measured the outputs at [llength $::env(HANDOFF_OUTPUT_LOADS)] added loads in $::env(HANDOFF_OUTPUT_DELAYS)"
