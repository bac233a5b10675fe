# bislig_dtl routing and finishing settings

# Antenna diodes at the top's pins and beside the gates that the partitions drive
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/edge_antennas.tcl
export HARDENED_BLOCKS = dtl_corr

# Decap cells before detailed routing, and fill cells after it
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/decap_fill.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# Metal fill, none over the partitions, which carry their own
export FILL_RULES = $(FLOW_DESIGN_DIR)/../fill.json
export FILL_FILLED_BLOCKS = dtl_corr
