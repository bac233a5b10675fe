# Metal-only ECO: slack of the paths through the changed nets

set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
puts "eco-paths: $::env(ECO_TOP), mode $mode at $corner"

# Link the layout as sign-off wrote it, with its parasitics
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_SIGNOFF)/layout/final.v
link_design $::env(ECO_TOP)
read_spef $::env(ECO_SIGNOFF)/parasitics/$corner.spef

# Constrain the mode as sign-off does
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
source $::env(ECO_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

# Report the worst setup and hold path through each changed net
# A spare's tie net carries no path and is left out.
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set summary [open $::env(ECO_REPORT).tsv w]
set report $::env(ECO_REPORT).rpt
file delete $report
foreach name $names {
  if { [regexp {^spare_\d+_(low_\d+|high)$} $name] } {
    continue
  }
  set net [get_nets -quiet $name]
  if { $net == "" } {
    error "eco-paths: no net $name in the layout"
  }
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -through $net -path_delay $side -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts $summary "$mode\t$corner\t$check\t$name\tunconstrained\t\t"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts $summary [format "%s\t%s\t%s\t%s\t%.4f\t%s\t%s" $mode $corner $check $name $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts [format "eco-paths: %s %s %-5s through %-24s %+.4f ns" $mode $corner $check $name $slack]
    report_checks -through $net -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
  }
}
close $summary
