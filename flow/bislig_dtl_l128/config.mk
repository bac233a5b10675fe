# bislig_dtl layout settings at 128 lags

FLOW_OUTLINE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FLOW_OUTLINE_DIR)/../bislig_dtl/config.mk
