# dtl_corr clock tree settings

# Tree within the kit's fanout limit of 8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 160

# The tree step takes its flags whole, so the two above are repeated there, behind the
# router's own options from the tools' make include (PNR_CTS_ARGS)
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  $(PNR_CTS_ARGS)

# Repair once the constraints are read again behind the tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/cts_repair.tcl

# Hold margin for the SRAM inputs
# The flow's extraction loads the sweep's read address nets with about a third more capacitance
# than sign-off's (145 against 109 fF on one bit at 128 lags), so it reads their hold at the
# SRAMs about 40 ps better than sign-off and the hand-off's parasitics do. A margin of 0.1 ns
# left +0.031 ns at 128 lags in sign-off, and +0.040 ns flat with the hand-off's parasitics at
# 120 lags once the port A registers lost their reset.
export HOLD_SLACK_MARGIN = 0.14
