# dtl_corr layout settings

FLOW_DESIGN_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_SCRIPTS_DIR := $(abspath $(FLOW_DESIGN_DIR)/../scripts)
REPO_DIR := $(abspath $(FLOW_DESIGN_DIR)/../..)

# A build of another lag count names its own outline's folder
FLOW_OUTLINE_DIR ?= $(FLOW_DESIGN_DIR)
include $(FLOW_OUTLINE_DIR)/outline.mk

# Design
export DESIGN_NAME = dtl_corr
export PLATFORM = ihp-sg13g2
export VERILOG_FILES = $(REPO_DIR)/rtl/dtl_pkg.sv \
                       $(REPO_DIR)/rtl/dtl_clock_gate.sv \
                       $(REPO_DIR)/rtl/dtl_sram_2p_256x32.sv \
                       $(wildcard $(REPO_DIR)/rtl/dtl_corr*.sv)
export SDC_FILE = $(REPO_DIR)/constraints/dtl_corr.sdc
export DESIGN_SDC = $(SDC_FILE)

# Bank SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(BANK_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(BANK_SRAM).gds
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib

# Routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Floorplan
export MAKE_TRACKS = $(FLOW_SCRIPTS_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DESIGN_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DESIGN_DIR)/pins.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_SCRIPTS_DIR)/cut_rows.tcl
export MACRO_ROW_HALO = $(BANK_EDGE_HALO)
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Scan flops and power grid
export PRE_PDN_TCL = $(FLOW_SCRIPTS_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DESIGN_DIR)/pdn.tcl

# Later stages
include $(FLOW_DESIGN_DIR)/place.mk $(FLOW_DESIGN_DIR)/cts.mk $(FLOW_DESIGN_DIR)/route.mk
