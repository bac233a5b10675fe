# Repair behind the clock tree

# Read the constraints again with the tree built
# Port budgets then count from this layout's mean clock arrival. The flow's own copy of the
# constraints was flattened at synthesis, so the original file is read.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Keep the buffers on the port nets, where the level asks for it
# Sign-off wants a buffer at every port that switches, and setup repair may take one out.
if { [info exists ::env(KEEP_PORT_BUFFERS)] && $::env(KEEP_PORT_BUFFERS) } {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
        [$iterm getInst] setDoNotTouch 1
        incr kept
      }
    }
  }
  puts "cts repair: $kept port buffers kept as they are"
}

# Repair setup and hold
repair_timing_helper

# Repair setup once more with test mode high, where the level asks for it
# The constraints hold test mode low in the flow, which leaves the reset bypass of scan untimed,
# while sign-off bounds it to one main period in shift mode. That repair builds the reset trees.
if { [info exists ::env(REPAIR_TEST_MODE)] && $::env(REPAIR_TEST_MODE) } {
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 1 [get_ports test_mode]

  # Bound the bypass into each partition by the partition's clock insertion less
  # A partition's view counts its clock insertion out of the reset pin's setup arc, while the
  # bypass is bounded from the port with clock latency ignored, so the views alone let the top's
  # part of the bypass run that much too long.
  set partition_resets {}
  if { [info exists ::env(BYPASS_PARTITION_INSERTION)] } {
    set period [get_property [get_clocks clk] period]
    set partition_resets [get_pins -quiet $::env(BYPASS_PARTITION_PINS)]
    set_max_delay [expr {$period - $::env(BYPASS_PARTITION_INSERTION)}] -ignore_clock_latency \
      -from [get_ports rst_n] -to $partition_resets
    puts "cts repair: bypass into [llength $partition_resets] partition pins bounded to\
      [expr {$period - $::env(BYPASS_PARTITION_INSERTION)}] ns"
  }
  repair_timing_helper -setup
  if { [llength $partition_resets] } {
    report_checks -from [get_ports rst_n] -to $partition_resets -format end
    unset_path_exceptions -from [get_ports rst_n] -to $partition_resets
  }
  unset_case_analysis [get_ports test_mode]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing_helper -hold
}

# Legalize the repairs
detailed_placement
check_placement

# Report where the stage ends
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
