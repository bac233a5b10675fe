# Input slack of a written model

set corner $::env(HANDOFF_CORNER)
set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_OUT)

# Report progress
proc say {text} {
  puts "handoff: $text"
  flush stdout
}

read_liberty $::env(HANDOFF_MODEL)

# Write a shell that holds one copy of the model
# The shell takes the level's port declarations from its netlist, so that the constraints
# find the same ports.
set file [open $folder/$level.v]
set text [read $file]
close $file
set body [string range $text [string first ");\n" $text] end]
set ports {}
set declarations {}
foreach line [split $body "\n"] {
  if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction width port] } {
    lappend ports $port
    lappend declarations " $direction $width$port;"
  }
  if { [regexp {^\s*wire\s} $line] } {
    break
  }
}
if { ![llength $ports] } {
  error "handoff: no ports found in $folder/$level.v"
}
set shell $::env(HANDOFF_SHELL)
set file [open $shell w]
puts $file "module ${level}_shell ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file " $level u_model ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $shell
link_design ${level}_shell
say "linked one copy of $::env(HANDOFF_MODEL) with [llength $ports] ports"

# Read the same constraints as the flat block
# The model's clock tree arcs count only on propagated clocks.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(PORT_DRIVERS) 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Time each input against each clock
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set table [open $::env(HANDOFF_BOUNDS) w]
puts $table "port\tclock\tslack_ns"
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
  if { $port in $clock_ports } continue
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set worst ""
    foreach end [find_timing_paths -path_delay max -from [get_ports $port] -to [get_clocks $clock] -group_path_count 1] {
      set slack [get_property $end slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    puts $table "$port\t$clock\t$worst"
  }
}
close $table
say "wrote the model's slack of each input and clock to $::env(HANDOFF_BOUNDS)"
