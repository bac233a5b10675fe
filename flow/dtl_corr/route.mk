# dtl_corr routing and finishing settings

# Antenna diodes at the partition's pins before global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/edge_antennas.tcl

# Decap cells before detailed routing, and fill cells after it
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS_DIR)/decap_fill.tcl
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export FILL_CELLS = sg13g2_fill_2 sg13g2_fill_1

# Views from the routed database
export VIEWS_SOURCE = 6_final

# Metal fill, leaving lanes for the top's TopMetal2 straps
# The top runs a 4 um strap every 30 um from 2.88 um above the partition's origin (its grid
# starts 20 um above a core edge at 11.34 um, and the partitions sit at 26.46 um). Each lane
# is 0.5 um wider on both sides.
export FILL_RULES = $(FLOW_DESIGN_DIR)/../fill.json
export FILL_LANES = TopMetal2 2.38 5.0 30.0
