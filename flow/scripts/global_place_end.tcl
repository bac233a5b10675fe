# End of global placement

# Put the capture registers at their SRAM pins, where the level names them
if { [info exists ::env(CAPTURE_REGISTERS)] } {
  source [file join [file dirname [info script]] capture_at_pins.tcl]
}

# Add the spare islands ahead of the chains, so that the chains take their flops
source [file join [file dirname [info script]] spare_islands.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
