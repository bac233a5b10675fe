# Port slack

# Keep the worst slack of a search, or nothing where no path is constrained
proc worst_port_slack { side args } {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if { $worst == "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Write the setup and hold slack of every data port to a table
# Inputs are timed from the port and outputs to it. The clock ports are left out.
proc write_port_slack { path } {
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set table [open $path w]
  puts $table "port\tdirection\tsetup_ns\thold_ns"
  foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    if { $port in $clock_ports } continue
    set setup [worst_port_slack max -from [get_ports $port]]
    set hold [worst_port_slack min -from [get_ports $port]]
    puts $table "$port\tin\t$setup\t$hold"
  }
  foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    set setup [worst_port_slack max -to [get_ports $port]]
    set hold [worst_port_slack min -to [get_ports $port]]
    puts $table "$port\tout\t$setup\t$hold"
  }
  close $table
}
