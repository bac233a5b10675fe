# dtl_corr layout settings at 128 lags

FLOW_OUTLINE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FLOW_OUTLINE_DIR)/../dtl_corr/config.mk

# Hold margin for the SRAM inputs
# The flow's extraction loads the sweep's read address nets with about a third more capacitance
# than sign-off's (145 against 109 fF on one bit), so it reads their hold at the SRAMs about
# 40 ps better. With the released build's margin of 0.1 ns, sign-off read +0.031 ns there.
export HOLD_SLACK_MARGIN = 0.14
