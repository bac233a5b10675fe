# bislig_dtl routing and finishing settings

# Antenna diodes at the top's pins and beside the gates that the partitions drive
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/edge_antennas.tcl
export HARDENED_BLOCKS = dtl_corr

# Fill cells without decap, which breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
