# Power estimate of a placed layout

# Read the typical views and the layout
foreach lib $::env(ESTIMATE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
read_def $::env(ESTIMATE_DEF)

# Clock the workload's period and estimate wires from the placement
create_clock -name clk -period 7.52 [get_ports clk]
set_propagated_clock [all_clocks]
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# Annotate the workload's activity, which sign-off's simulation of this netlist wrote
namespace eval ::so {}
source $::env(ESTIMATE_ACTIVITY)
report_power

# Sum the counter registers and the clock tree apart
set groups {counters 0.0 chain 0.0 gates 0.0 clock_tree 0.0}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {u_lag\.(real|imaginary)_count} $name]} {
    set group counters
  } elseif {[regexp {u_lag\.chain} $name]} {
    set group chain
  } elseif {[string match sg13g2_slgcp* $cell]} {
    set group gates
  } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
    set group clock_tree
  } else {
    continue
  }
  dict set groups $group [expr {[dict get $groups $group] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
dict for {group watts} $groups {
  puts [format "estimate: %-10s %8.3f mW" $group [expr {$watts * 1e3}]]
}
