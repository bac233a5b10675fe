# dtl_corr routing and finishing settings

# Antenna diodes at the partition's pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/edge_antennas.tcl

# Fill cells without decap, which breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Views from the routed database
export VIEWS_SOURCE = 6_final
