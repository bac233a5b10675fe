# Standalone constraints of the top

set mode $::env(HANDOFF_MODE)
set step $::env(HANDOFF_STEP)

# Report progress
proc say {text} {
  puts "handoff: $text"
  flush stdout
}

# Load the slow and fast corners, with the partition by its own views
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)

# Read the constraints
# The project's constraints place the port budgets at the mean clock arrival of the built
# tree, so they are read on the extracted layout. A load that they set reaches a net only
# once its parasitics are read again.
if { $step == "write" } {
  read_spef $spef
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(HANDOFF_PROJECT_SDC)
  say "read $::env(HANDOFF_PROJECT_SDC) in mode $mode"
} else {
  read_sdc $::env(HANDOFF_SDC)
  say "read $::env(HANDOFF_SDC)"
}
read_spef $spef

# Record the worst slack
proc worst { side } {
  with_output_to_variable text { report_worst_slack -$side -digits 4 }
  if { ![regexp {(-?[0-9]+\.[0-9]+)\s*$} $text -> slack] } {
    error "handoff: no worst $side slack in '$text'"
  }
  return $slack
}
set setup [worst max]
set hold [worst min]
set file [open $::env(HANDOFF_SLACK) w]
puts $file "mode $mode setup $setup hold $hold"
close $file
say "mode $mode, worst setup slack $setup ns, worst hold slack $hold ns"

# Write the constraints as the timer holds them
if { $step == "write" } {
  write_sdc -digits 6 $::env(HANDOFF_SDC)
  say "wrote $::env(HANDOFF_SDC)"
}
