# End of global placement

# Add the spare islands first, so that the chains take their flops
source [file join [file dirname [info script]] spare_islands.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
