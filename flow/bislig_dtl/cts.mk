# bislig_dtl clock tree settings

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

# Second setup repair with test mode high, for the reset bypass that scan shift uses
# The partitions' clock insertion at the slow corner comes off the bypass into their reset
# pins. It was 1.60 ns in sign-off S16, and the spare islands took the released partition's to
# 1.67 ns (to g_bank[0].u_bank.read_data[5]), where the hand-off's parasitics read the bypass
# into u_corr1 0.014 ns late. The bound keeps 0.23 ns more, as the partition of release 1.3
# had against the 1.60 ns.
export REPAIR_TEST_MODE = 1
export BYPASS_PARTITION_INSERTION = 1.90
export BYPASS_PARTITION_PINS = u_corr*/rst_n

# Port buffers out of the repairs' reach
# Setup repair took out the buffer of w_fb_valid in one layout, and sign-off wants one at every port.
export KEEP_PORT_BUFFERS = 1

# Hold margin for the SRAM inputs
export HOLD_SLACK_MARGIN = 0.1

# Setup margin of the repairs
# The top's worst paths lie within a few tenths of a nanosecond of each other, and sign-off read
# them up to 0.07 ns below the flow, so the repairs work every path of less than 0.3 ns.
export SETUP_SLACK_MARGIN = 0.3
