# Port timing of the top's view

set corner $::env(HANDOFF_CORNER)
set top $::env(HANDOFF_TOP)
set folder $::env(HANDOFF_OUT)
source [file join [file dirname [info script]] port_slack.tcl]

# Report progress
proc say {text} {
  puts "handoff: $text"
  flush stdout
}

read_liberty $folder/${top}_$corner.lib

# Write a shell that holds one copy of the view
# The shell takes the top's port declarations from its netlist, so that the constraints
# find the same ports.
set file [open $folder/$top.v]
set text [read $file]
close $file
set header [string range $text 0 [string first "\n\n" $text]]
set ports {}
set declarations {}
foreach line [split $header "\n"] {
  if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction width port] } {
    lappend ports $port
    lappend declarations " $direction $width$port;"
  }
}
if { ![llength $ports] } {
  error "handoff: no ports found in $folder/$top.v"
}
set shell $::env(HANDOFF_WORK)/${top}_view_$corner.v
set file [open $shell w]
puts $file "module ${top}_view ([join $ports {, }]);"
puts $file [join $declarations "\n"]
puts $file " $top u_view ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $shell
link_design ${top}_view
say "linked one copy of ${top}_$corner.lib with [llength $ports] ports"

# Read the same constraints as the flat block
# The view's clock tree arcs count only on propagated clocks.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(PORT_DRIVERS) 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_port_slack $::env(HANDOFF_PORTS)
say "wrote the port slack of the view to $::env(HANDOFF_PORTS)"
