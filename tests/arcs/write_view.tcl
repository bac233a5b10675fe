# Timing view of the one-register block

set folder $::env(TINY_FOLDER)
read_liberty $::env(TINY_LIB)
read_verilog $folder/tiny.v
link_design tiny
read_spef $folder/tiny_typ.spef
read_sdc $::env(TINY_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name tiny_typ $folder/tiny_typ.lib
puts "arcs-test: wrote $folder/tiny_typ.lib"
