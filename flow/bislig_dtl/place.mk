# bislig_dtl placement settings

export PLACE_DENSITY = 0.60

# Scan chains of the top's own flops, stitched by location after global placement
# Chains 0 to 15 pass through the partitions, as the RTL connects them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/global_place_end.tcl
export SCAN_CHAINS = clk:16 clk:17 clk:18 pclk:19

# Delay memory registers that take the SRAMs' read data, placed at their pins
# The read path leaves no time for wire after the SRAM's 5.5 ns clock-to-output time.
export CAPTURE_REGISTERS = u_datapath.u_delay.capture*

# Instances of dtl_sync, dtl_reset_sync and dtl_assertion_sync, whose first stage must not end a chain
export SCAN_SYNCHRONIZERS = u_main_reset u_main_reset.u_catch u_main_reset.u_assertion u_apb_reset u_main_view u_apb.u_acknowledge_sync u_regs.u_request_sync

# Capacitance margin of every design repair, in percent
# Sign-off reads the slow corner with 1.12 times the extracted capacitance, and on the long
# nets from the delay memories' outputs the estimates fell another 17% short of extraction.
# With 20% the output A_DOUT[24] still came out at 67.0 fF against its limit of 64 fF.
export CAP_MARGIN = 30

# Placed DEF for checks and pictures
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/write_placed_def.tcl
