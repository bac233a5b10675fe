# bislig_dtl layout settings at 128 lags

FLOW_OUTLINE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FLOW_OUTLINE_DIR)/../bislig_dtl/config.mk

# The derivative's own ECO, in place of the released top's
include $(FLOW_OUTLINE_DIR)/eco.mk
