# Flat block port timing

set mode $::env(WRAPPER_MODE)
set corner $::env(WRAPPER_CORNER)
set views $::env(WRAPPER_VIEWS)
source $::env(WRAPPER_PORT_SLACK)

# Report progress
proc say {text} {
  puts "trial-wrapper: $text"
  flush stdout
}

# Link the block's netlist with the partition under every copy
foreach lib $::env(WRAPPER_LIBS) {
  read_liberty $lib
}
read_verilog $views/bislig_dtl.v
read_verilog $views/dtl_corr.v
link_design -hier bislig_dtl
set copies [lmap cell [get_cells -filter "ref_name == dtl_corr" *] { get_full_name $cell }]
if { [llength $copies] != 4 } {
  error "trial-wrapper: bislig_dtl links [llength $copies] copies of dtl_corr, not 4"
}
say "linked bislig_dtl flat, mode $mode, corner $corner"

# Read the parasitics of both levels
proc read_parasitics {} {
  global copies views corner
  foreach copy $copies {
    read_spef -path $copy $views/dtl_corr_$corner.spef
  }
  read_spef $views/bislig_dtl_$corner.spef
}
read_parasitics

# Apply the standalone constraints
read_sdc $::env(WRAPPER_SDC)
read_parasitics
say "read $::env(WRAPPER_SDC)"

# Time every port
set ports $::env(WRAPPER_PORTS)
write_port_slack $ports
say "wrote $ports"
