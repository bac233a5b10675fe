rtl/dtl_clock_gate.sv
rtl/dtl_reset_sync.sv
rtl/dtl_main_reset.sv
tb/models/sg13g2_slgcp_1.v
tests/reset_generator/tb_main_reset.sv
