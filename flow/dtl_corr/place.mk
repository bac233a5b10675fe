# dtl_corr placement settings

export PLACE_DENSITY = 0.60

# Spare islands and scan chains, added by location after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/global_place_end.tcl
export SCAN_CHAINS = clk:0 clk:1 clk:2 clk:3

# Placed DEF for checks and pictures
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/write_placed_def.tcl
