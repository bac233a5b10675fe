# Trial wrapper timing

set mode $::env(WRAPPER_MODE)
set corner $::env(WRAPPER_CORNER)
set out $::env(WRAPPER_OUT)
source $::env(WRAPPER_PORT_SLACK)

# Report progress
proc say {text} {
  puts "trial-wrapper: $text"
  flush stdout
}

# Read one corner's libraries and the routed wrapper
foreach lib $::env(WRAPPER_LIBS) {
  read_liberty $lib
}
read_db $::env(WRAPPER_DB)
set cells [get_cells -filter "ref_name == bislig_dtl" *]
if { [llength $cells] != 2 } {
  error "trial-wrapper: the wrapper holds [llength $cells] timed copies of bislig_dtl, not 2"
}
say "read the wrapper with two bislig_dtl cells, mode $mode, corner $corner"

# Time every port at the budgets' own loads
# The wrapper's wires are left out here, so that each view sees the same driver and load as
# the flat block under the standalone constraints.
read_sdc $::env(WRAPPER_SDC)
say "read $::env(WRAPPER_SDC)"
set ports $out/ports_view_${mode}_$corner.tsv
write_port_slack $ports
say "wrote $ports"

# Extract the wrapper's own wires
# The rules hold one process corner, so both corners share this extraction. The constraints'
# loads reach the nets once the parasitics are read after them.
set spef $out/bislig_pair_$corner.spef
extract_parasitics -ext_model_file $::env(WRAPPER_RULES)
write_spef $spef
read_spef $spef

# Time every port with the wires
report_checks -path_delay max -group_path_count 1 -digits 4 > $out/worst_${mode}_$corner.rpt
report_checks -path_delay min -group_path_count 1 -digits 4 >> $out/worst_${mode}_$corner.rpt
set ports $out/ports_wrapper_${mode}_$corner.tsv
write_port_slack $ports
say "wrote $ports"
