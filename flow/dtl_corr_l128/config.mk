# dtl_corr layout settings at 128 lags

FLOW_OUTLINE_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
include $(FLOW_OUTLINE_DIR)/../dtl_corr/config.mk
