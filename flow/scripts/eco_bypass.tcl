# Bypass chain ECO

source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "5_4_eco.odb"}]
load_design $input 5_route.sdc
set block [ord::get_db_block]

# Follow the single-load buffer chain from the port
# Each buffer of the chain drives the next alone, antenna diodes aside, and the last one drives
# the bypass and the reset synchronizers.
set port [$block findBTerm $::env(ECO_BYPASS_PORT)]
if { $port == "NULL" } {
  error "eco: no port $::env(ECO_BYPASS_PORT)"
}
set net [$port getNet]
set chain {}
while { 1 } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] != "CORE_ANTENNACELL" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] != 1 } {
    break
  }
  set inst [[lindex $loads 0] getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    break
  }
  lappend chain $inst
  set net ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
    }
  }
}
puts "eco: $::env(ECO_BYPASS_PORT) runs through a chain of [llength $chain] buffers"
if { [llength $chain] < 5 } {
  error "eco: the chain from $::env(ECO_BYPASS_PORT) is too short to thin"
}

# Take out every second buffer between the port's buffer and the last
# The repair placed the chain's buffers about 120 um apart, a third of the best spacing for
# sg13g2_buf_16 on Metal2 to Metal4, so that each stage's own delay dominates. The port keeps
# its buffer, and the last buffer keeps its fanout.
set removed {}
for {set index 1} {$index < [llength $chain] - 1} {incr index 2} {
  lappend removed [[lindex $chain $index] getName]
}
puts "eco: removing [llength $removed] buffers: [join $removed {, }]"

set_propagated_clock [all_clocks]
global_route -start_incremental
remove_buffers $removed
global_route -end_incremental

# Route the joined nets again
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 0
set violations [detailed_route_num_drvs]
if { $violations } {
  error "eco: $violations routing violations left"
}
if { [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] } {
  error "eco: antenna violations, see $::env(REPORTS_DIR)/5_4_eco_antennas.log"
}
if { ![design_is_routed] } {
  error "eco: unrouted nets are left"
}

# Fill the gaps of the removed buffers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/$output
puts "eco: wrote $::env(RESULTS_DIR)/$output"
