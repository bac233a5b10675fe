# bislig_dtl layout settings

FLOW_DESIGN_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_SCRIPTS_DIR := $(abspath $(FLOW_DESIGN_DIR)/../scripts)
REPO_DIR := $(abspath $(FLOW_DESIGN_DIR)/../..)

# A build of another lag count names its own outline's folder
FLOW_OUTLINE_DIR ?= $(FLOW_DESIGN_DIR)
include $(FLOW_OUTLINE_DIR)/outline.mk

# Design
export DESIGN_NAME = bislig_dtl
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(sort $(wildcard $(REPO_DIR)/rtl/*.sv))
export SYNTH_BLACKBOXES = dtl_corr
export SDC_FILE = $(REPO_DIR)/constraints/bislig_dtl.sdc
export DESIGN_SDC = $(SDC_FILE)

# Partition views and layout, written from the routed partition
PARTITION_VIEWS ?= $(REPO_DIR)/build/dtl_corr/views
PARTITION_GDS ?= $(REPO_DIR)/build/dtl_corr/final.gds

# SRAMs and the partition
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DELAY_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
COEF_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(DELAY_SRAM).lef \
                         $(SRAM_DIR)/lef/$(COEF_SRAM).lef \
                         $(PARTITION_VIEWS)/dtl_corr.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(DELAY_SRAM).gds \
                        $(SRAM_DIR)/gds/$(COEF_SRAM).gds \
                        $(PARTITION_GDS)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(DELAY_SRAM)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(COEF_SRAM)_typ_1p20V_25C.lib \
                             $(PARTITION_VIEWS)/dtl_corr_typ.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(DELAY_SRAM)_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(COEF_SRAM)_slow_1p08V_125C.lib \
                        $(PARTITION_VIEWS)/dtl_corr_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(DELAY_SRAM)_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/$(COEF_SRAM)_fast_1p32V_m55C.lib \
                        $(PARTITION_VIEWS)/dtl_corr_fast.lib

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Floorplan
export MAKE_TRACKS = $(FLOW_SCRIPTS_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DESIGN_DIR)/pins.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/cut_rows.tcl
export MACRO_ROW_HALO = $(PARTITION_KEEPOUT)
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Scan flops and power grid
export PRE_PDN_TCL = $(FLOW_SCRIPTS_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DESIGN_DIR)/pdn.tcl

# Later stages
include $(FLOW_DESIGN_DIR)/place.mk $(FLOW_DESIGN_DIR)/cts.mk $(FLOW_DESIGN_DIR)/route.mk $(FLOW_DESIGN_DIR)/eco.mk
