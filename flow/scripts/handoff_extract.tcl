# Parasitics of a level at one corner

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if { [$block getName] != $::env(HANDOFF_NAME) } {
  error "handoff: $::env(HANDOFF_DB) holds [$block getName], not $::env(HANDOFF_NAME)"
}

# Take the cut resistances from the technology LEF
# The database holds the platform's values, a tenth of the LEF's on Via1 to TopVia2, and
# sign-off's extraction sets the LEF's.
set file [open $::env(HANDOFF_TECH_LEF)]
set layer ""
set type ""
set cuts 0
foreach line [split [read $file] "\n"] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set type ""
  } elseif { [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind] } {
    set type $kind
  } elseif { $type == "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    puts "handoff: $layer at $ohms ohm a cut"
    incr cuts
  }
}
close $file
if { $cuts == 0 } {
  error "handoff: no cut resistance found in $::env(HANDOFF_TECH_LEF)"
}

# Extract with this corner's rules
puts "handoff: extracting $::env(HANDOFF_NAME) with $::env(HANDOFF_RULES)"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "handoff: wrote $::env(HANDOFF_SPEF)"
