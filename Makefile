# Bislig-DTL build

include tools/flow.mk

BUILD = build

# Lags per partition of the build: the released build takes 120, and any other count builds
# the levels dtl_corr_lN and bislig_dtl_lN in folders of their own, with DTL_LAGS set
LAGS = 120
SUFFIX = $(if $(filter 120,$(LAGS)),,_l$(LAGS))
DEFINES = $(if $(SUFFIX),DTL_LAGS=$(LAGS))
PART = dtl_corr$(SUFFIX)
TOP = bislig_dtl$(SUFFIX)
LEVELS = $(PART) $(TOP)
MODULES = dtl_corr bislig_dtl
module = $(patsubst %$(SUFFIX),%,$(1))
SIGNOFF = signoff
SIGNOFF_JOBS = 8
SIGNOFF_FLAGS =

# Kit views at the slow corner
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LEF = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef
BANK_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
COEF_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
BANK_VIEWS = $(SRAM)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
COEF_VIEWS = $(KIT)/lib/$(COEF_SRAM)_slow_1p08V_125C.lib

# A level's setting kept under its module's name, and its constraints
setting = $($(1)_$(call module,$(2)))
sdc = constraints/$(call module,$(1)).sdc

# Sources of a level, in the order of its design file
json = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))$(2); print(v if isinstance(v, str) else " ".join(v))' designs/$(1).json)
sources = $(call json,$(1),["files"])

# Partition, with the settings of each level under its module's name
LIBS_dtl_corr = $(CELL_LIB) $(BANK_VIEWS)
LEFS_dtl_corr = $(CELL_LEF) $(SRAM)/lef/$(BANK_SRAM).lef
BOXES_dtl_corr =
VIEWS_dtl_corr =
RESETS_dtl_corr = rst_n
CLOCKS_dtl_corr = clk

# Top, with the partition as a black box that takes its built views once they exist
PARTITION_VIEWS = $(BUILD)/$(PART)/views
LIBS_bislig_dtl = $(CELL_LIB) $(BANK_VIEWS) $(COEF_VIEWS) $(wildcard $(PARTITION_VIEWS)/dtl_corr_slow.lib)
LEFS_bislig_dtl = $(CELL_LEF) $(SRAM)/lef/$(BANK_SRAM).lef $(KIT)/lef/$(COEF_SRAM).lef $(wildcard $(PARTITION_VIEWS)/dtl_corr.lef)
BOXES_bislig_dtl = dtl_corr
VIEWS_bislig_dtl = $(wildcard $(PARTITION_VIEWS)/*)
RESETS_bislig_dtl = rst_n presetn
CLOCKS_bislig_dtl = clk pclk

.PHONY: all synth place equiv equiv-routed mutant-proofs early ci ci-build ci-flow budgets check-contexts signoff-ci signoff doc-images sim fourstate reset-generator scan-sim clean FORCE
.PHONY: $(addprefix scan-sim-,$(LEVELS))
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(addprefix early-,$(LEVELS))
.PHONY: signoff-build $(addprefix signoff-l,120 128)
.PHONY: check-scan check-scan-swapped check-scan-fixture
.PHONY: final views handoff handoff-timing kit-rules view-arcs arcs-test arcs-release-1.0 outlines pictures check-floorplan flat-timing fill-timing $(addprefix timing-,$(LEVELS)) $(addprefix outline-,$(LEVELS)) $(addprefix check-floorplan-,$(LEVELS))

all: synth

# Keep stamps and stage outputs that only chains of rules reach
.SECONDARY:

comma := ,

# Content stamps
# A stamp is rewritten only when the hashes of its inputs or its settings change, so a stage
# that depends on it runs again after an edit and never after a mere change of dates.
define stamp
	@mkdir -p $(@D)
	@printf '%s\n' '$(strip $(2))' > $@.new
	@sha256sum $(1) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ changed"; fi
endef

FORCE:

# Synthesis
synth: $(addprefix synth-,$(LEVELS))
$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD)/%/synth.v

$(BUILD)/%/synth.sum: FORCE
	$(call stamp,$(call sources,$*) $(SYNTH_TCL) $(call sdc,$*) $(filter $(BUILD)/%,$(call setting,LIBS,$*) $(call setting,LEFS,$*)),\
		$(SYNTH) $(SYNTH_THREADS) $(SYNTH_DONT_USE) $(call setting,LIBS,$*) $(call setting,LEFS,$*) $(call setting,BOXES,$*) \
		$(call setting,RESETS,$*) $(DEFINES))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@echo "synth: $* (log in $(@D)/synth.log)"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$(call module,$*) SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_LIBS="$(call setting,LIBS,$*)" SYNTH_LEFS="$(call setting,LEFS,$*)" SYNTH_BLACKBOXES="$(call setting,BOXES,$*)" \
		SYNTH_RESETS="$(call setting,RESETS,$*)" SYNTH_DEFINES="$(DEFINES)" \
		SYNTH_SDC=$(call sdc,$*) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_FILES="$(call sources,$*)" \
		$(SYNTH) $(SYNTH_TCL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@python3 scripts/cell_counts.py $@ $(call setting,LIBS,$*) | tee $(@D)/synth.txt

# Layout through the open flow, with the router in place of OpenROAD
# Each stage runs the flow's do- targets, which look at no dates. A stage is redone when the
# stamp of its own scripts and settings changes, or when the stage before it was redone, and
# the flow keeps the database of every stage in its results folder.
results = $(CURDIR)/$(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(call module,$(1))/base
logs = $(CURDIR)/$(BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(call module,$(1))/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs OPENROAD_EXE=$(PNR) NUM_CORES=$(PNR_THREADS) PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
	PARTITION_VIEWS=$(CURDIR)/$(PARTITION_VIEWS) PARTITION_GDS=$(CURDIR)/$(BUILD)/$(PART)/final.gds

LAYOUT_STAGES = floorplan gp place cts grt route eco final
.PHONY: $(foreach stage,$(LAYOUT_STAGES),$(addprefix $(stage)-,$(LEVELS)))

# Own inputs of each stage
stage_files_floorplan = $(BUILD)/$(1)/synth.v $(call sdc,$(1)) $(call setting,VIEWS,$(1)) \
	$(addprefix flow/$(call module,$(1))/,config.mk floorplan.tcl pins.tcl pdn.tcl) $(addprefix flow/$(1)/,config.mk outline.mk) \
	$(addprefix flow/scripts/,make_tracks.tcl fastroute.tcl cut_rows.tcl pin_rows.tcl scan_swap.tcl)
stage_files_gp = flow/$(call module,$(1))/place.mk $(addprefix flow/scripts/,global_place_end.tcl capture_at_pins.tcl spare_islands.tcl scan_stitch.tcl)
stage_files_place = flow/scripts/write_placed_def.tcl
stage_files_cts = flow/$(call module,$(1))/cts.mk flow/scripts/cts_repair.tcl
stage_files_grt = flow/$(call module,$(1))/route.mk flow/scripts/edge_antennas.tcl flow/scripts/decap_fill.tcl
stage_files_eco = $(wildcard flow/$(1)/eco.mk) $(ECO_SCRIPT_$(1)) $(ECO_INPUTS_$(1))
stage_files_final = flow/scripts/metal_fill.tcl flow/scripts/fill_procs.tcl flow/fill.json scripts/gds_dates.py

$(BUILD)/%/floorplan.sum: $(BUILD)/%/synth.v FORCE
	$(call stamp,$(call stage_files_floorplan,$*),$(PNR) $(PNR_THREADS) $(FLOW_HOME))

$(BUILD)/%/gp.sum: FORCE
	$(call stamp,$(call stage_files_gp,$*),)

$(BUILD)/%/place.sum: FORCE
	$(call stamp,$(call stage_files_place,$*),)

$(BUILD)/%/cts.sum: FORCE
	$(call stamp,$(call stage_files_cts,$*),$(PNR_CTS_ARGS))

$(BUILD)/%/grt.sum: FORCE
	$(call stamp,$(call stage_files_grt,$*),)

$(BUILD)/%/eco.sum: FORCE
	$(call stamp,$(call stage_files_eco,$*),$(filter $*,$(ECO_LEVELS)))

$(BUILD)/%/final.sum: FORCE
	$(call stamp,$(call stage_files_final,$*),)

# Run flow targets as one stage, with its own log
define flow_stage
	@echo "flow: $(1) $(2) (log in $(BUILD)/$(1)/flow_$(2).log)"
	@$(call orfs,$(1)) $(3) > $(BUILD)/$(1)/flow_$(2).log 2>&1 || { tail -20 $(BUILD)/$(1)/flow_$(2).log; exit 1; }
endef

# Check a stage's database and write its DEF and the netlist for equivalence
check = CHECK_DB=$(call results,$(1))/$(2).odb CHECK_SDC=$(call sdc,$(1)) CHECK_LIBS="$(call setting,LIBS,$(1))" \
	CHECK_OUT=$(BUILD)/$(1)/$(3) $(PNR) $(PNR_FLAGS) $(FLOW_CHECK_TCL) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/$(3).log; rm -f $(BUILD)/$(1)/$(3).def; exit 1; }

# Floorplan, from a fresh results folder with the synthesized netlist and its constraints
$(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.sum
	@rm -rf $(BUILD)/$*/orfs
	@mkdir -p $(call results,$*)
	@cp $(BUILD)/$*/synth.v $(call results,$*)/1_2_yosys.v
	@cp $(call sdc,$*) $(call results,$*)/1_2_yosys.sdc
	$(call flow_stage,$*,floorplan,do-1_synth do-floorplan)
	@$(call check,$*,2_floorplan,floorplan)

# Global placement, with the scan chains stitched at its end
$(BUILD)/%/gp.def: $(BUILD)/%/gp.sum $(BUILD)/%/floorplan.def
	$(call flow_stage,$*,gp,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
	@cp $(call results,$*)/scan_chains.txt $(BUILD)/$*/scan_chains.txt
	@$(call check,$*,3_3_place_gp,gp)

$(BUILD)/%/place.def: $(BUILD)/%/place.sum $(BUILD)/%/gp.def
	$(call flow_stage,$*,place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)
	@$(call check,$*,3_place,place)

$(BUILD)/%/cts.def: $(BUILD)/%/cts.sum $(BUILD)/%/place.def
	$(call flow_stage,$*,cts,do-cts)
	@$(call check,$*,4_cts,cts)

$(BUILD)/%/grt.def: $(BUILD)/%/grt.sum $(BUILD)/%/cts.def
	$(call flow_stage,$*,grt,do-grt)
	@$(call check,$*,5_1_grt,grt)

$(BUILD)/%/route.def: $(BUILD)/%/grt.def
	$(call flow_stage,$*,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@$(call check,$*,5_route,route)

# Scripted ECO on the routed database, for the levels that have one
# A level without one goes to the fill from its routed database. Both tops thin the reset
# bypass's buffer chain, then repair setup by sizing against the slow corner's extraction
# rules, which they extract with the hand-off's rules of both corners.
ECO_LEVELS = bislig_dtl bislig_dtl_l128
ECO_SCRIPT_bislig_dtl = flow/scripts/eco_setup.tcl
ECO_SCRIPT_bislig_dtl_l128 = flow/scripts/eco_setup.tcl
ECO_BYPASS_FIRST = bislig_dtl bislig_dtl_l128
ECO_RULES_DIR = $(BUILD)/rules
ECO_INPUTS_bislig_dtl = $(ECO_RULES_DIR)/rules_slow.rules $(ECO_RULES_DIR)/rules_fast.rules flow/scripts/fill_procs.tcl flow/fill.json \
	flow/scripts/eco_bypass.tcl
ECO_INPUTS_bislig_dtl_l128 = $(ECO_INPUTS_bislig_dtl)
fill_source = $(if $(filter $(1),$(ECO_LEVELS)),5_4_eco,5_route)

$(BUILD)/bislig_dtl/eco.sum: $(ECO_INPUTS_bislig_dtl)
$(BUILD)/bislig_dtl_l128/eco.sum: $(ECO_INPUTS_bislig_dtl_l128)

$(BUILD)/%/eco.def: $(BUILD)/%/eco.sum $(BUILD)/%/route.def
	@rm -f $(call results,$*)/5_4_eco.odb $(call results,$*)/5_3_eco_bypass.odb
	$(if $(filter $*,$(ECO_BYPASS_FIRST)),$(call flow_stage,$*,eco_bypass,run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_bypass.tcl \
		RUN_LOG_NAME_STEM=5_3_eco_bypass ECO_OUTPUT=5_3_eco_bypass.odb))
	$(if $(filter $*,$(ECO_BYPASS_FIRST)),@grep "^eco:" $(BUILD)/$*/flow_eco_bypass.log)
	$(if $(filter $*,$(ECO_LEVELS)),$(call flow_stage,$*,eco,run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$*) RUN_LOG_NAME_STEM=5_4_eco \
		ECO_RULES_DIR=$(CURDIR)/$(ECO_RULES_DIR) $(if $(filter $*,$(ECO_BYPASS_FIRST)),ECO_INPUT=5_3_eco_bypass.odb)))
	$(if $(filter $*,$(ECO_LEVELS)),@grep "^eco:" $(BUILD)/$*/flow_eco.log)
	$(if $(filter $*,$(ECO_LEVELS)),@$(call check,$*,5_4_eco,eco),@cp $(BUILD)/$*/route.def $@)

# Final database, DEF and GDS, which sign-off reads
# The GDS loses the dates of the run, so that the same layout always gives the same file.
$(BUILD)/%/final.def: $(BUILD)/%/final.sum $(BUILD)/%/eco.def
	@rm -f $(call results,$*)/6_1_fill.odb
	$(call flow_stage,$*,fill,run RUN_SCRIPT=$(CURDIR)/flow/scripts/metal_fill.tcl RUN_LOG_NAME_STEM=6_1_fill FILL_SOURCE=$(call fill_source,$*))
	@test -s $(call results,$*)/6_1_fill.odb || { tail -20 $(BUILD)/$*/flow_fill.log; exit 1; }
	@grep "^fill:" $(BUILD)/$*/flow_fill.log
	$(call flow_stage,$*,final,do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds)
	@cp $(call results,$*)/6_final.gds $(BUILD)/$*/final.gds
	@python3 scripts/gds_dates.py $(BUILD)/$*/final.gds
	@cp $(call results,$*)/6_final.def $@

$(BUILD)/%/final.gds: $(BUILD)/%/final.def ;

# The top's GDS takes in the partition's
$(BUILD)/$(TOP)/final.def: $(BUILD)/$(PART)/final.gds

# Partition views, one session a corner; the slow one also writes the abstract
VIEW_CORNERS = slow typ fast
VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(PARTITION_VIEWS)/dtl_corr_$(corner).lib) $(PARTITION_VIEWS)/dtl_corr.lef

$(BUILD)/$(PART)/views.sum: FORCE
	$(call stamp,flow/scripts/write_views.tcl,$(VIEW_CORNERS))

$(PARTITION_VIEWS)/dtl_corr_%.lib: $(BUILD)/$(PART)/views.sum $(BUILD)/$(PART)/final.def
	@echo "views: $(PART) at the $* corner (log in $(BUILD)/$(PART)/views_$*.log)"
	@mkdir -p $(PARTITION_VIEWS)
	@$(call orfs,$(PART)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl CORNERS=$* RUN_LOG_NAME_STEM=views_$* \
		VIEWS_DIR=$(CURDIR)/$(PARTITION_VIEWS) > $(BUILD)/$(PART)/views_$*.log 2>&1 \
		|| { tail -20 $(BUILD)/$(PART)/views_$*.log; rm -f $@; exit 1; }

$(PARTITION_VIEWS)/dtl_corr.lef: $(PARTITION_VIEWS)/dtl_corr_slow.lib ;

views: $(VIEW_FILES)

# Stages by level
# The top reads the partition's views in synthesis and in every stage, so a first make builds
# them and a second one, which sees them, makes the top.
$(foreach stage,$(LAYOUT_STAGES),$(stage)-$(PART)): %-$(PART): $(BUILD)/$(PART)/%.def
$(foreach stage,$(LAYOUT_STAGES),$(stage)-$(TOP)): %-$(TOP): views
	@$(MAKE) --no-print-directory $(BUILD)/$(TOP)/$*.def

place: $(addprefix place-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))

# Checks of the flow's logs at global placement
$(BUILD)/%/gp.pass: $(BUILD)/%/gp.def
	@python3 $(FLOW_CHECK) $(BUILD)/$*/gp $(call logs,$*)
	@touch $@

# Floorplan and scan checks of a placed level, and the outlines they hold it to
floorplan_check = python3 scripts/check_floorplan.py $(1) $(2) $(if $(filter $(TOP),$(1)),--lef $(PARTITION_VIEWS)/dtl_corr.lef)

$(BUILD)/%/gp.floorplan.pass: $(BUILD)/%/gp.def
	@$(call floorplan_check,$*,$<) --global-placement --islands
	@touch $@

$(BUILD)/%/place.floorplan.pass: $(BUILD)/%/place.def
	@$(call floorplan_check,$*,$<)
	@touch $@

# The spare islands again on the routed and filled layout
$(BUILD)/%/final.floorplan.pass: $(BUILD)/%/final.def
	@$(call floorplan_check,$*,$<) --islands
	@touch $@

check-floorplan-$(PART): $(BUILD)/$(PART)/place.floorplan.pass $(BUILD)/$(PART)/final.floorplan.pass
check-floorplan-$(TOP): views
	@$(MAKE) --no-print-directory $(BUILD)/$(TOP)/place.floorplan.pass $(BUILD)/$(TOP)/final.floorplan.pass
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# The island check on spoiled copies of the partition's placement, each of which must fail
ISLAND_FIXTURE_OUT = $(BUILD)/islands-fixture$(SUFFIX)
ISLAND_SPOILS = loose moved tie clock
.PHONY: check-islands-fixture

check-islands-fixture: $(BUILD)/$(PART)/gp.def
	@mkdir -p $(ISLAND_FIXTURE_OUT)
	@for kind in $(ISLAND_SPOILS); do \
		python3 tests/islands/spoil_def.py $$kind $< $(ISLAND_FIXTURE_OUT)/$$kind.def || exit 1; \
		if $(call floorplan_check,$(PART),$(ISLAND_FIXTURE_OUT)/$$kind.def) --global-placement --islands \
			> $(ISLAND_FIXTURE_OUT)/$$kind.log 2>&1; then \
			echo "check-islands-fixture: the island check passed the placement with $$kind spoiled"; exit 1; fi; \
		grep -q "check floorplan: $(PART) FAIL" $(ISLAND_FIXTURE_OUT)/$$kind.log \
			|| { tail -5 $(ISLAND_FIXTURE_OUT)/$$kind.log; exit 1; }; \
		grep MISS $(ISLAND_FIXTURE_OUT)/$$kind.log; \
		echo "check-islands-fixture: $$kind fails the check, as it must"; \
	done

# The floorplan check on the placed top with one channel a site wider than 40 um, which must fail
CHANNEL_FIXTURE_OUT = $(BUILD)/channel-fixture$(SUFFIX)
.PHONY: check-channels-fixture

check-channels-fixture: views
	@$(MAKE) --no-print-directory $(BUILD)/$(TOP)/place.def
	@mkdir -p $(CHANNEL_FIXTURE_OUT)
	@python3 tests/channels/wide_channel.py $(BUILD)/$(TOP)/place.def $(CHANNEL_FIXTURE_OUT)/place.def
	@if $(call floorplan_check,$(TOP),$(CHANNEL_FIXTURE_OUT)/place.def) > $(CHANNEL_FIXTURE_OUT)/check.log 2>&1; then \
		echo "check-channels-fixture: the floorplan check passed a channel over 40 um"; exit 1; fi
	@grep -E "MISS channels of .*40\.[0-9]+" $(CHANNEL_FIXTURE_OUT)/check.log \
		|| { echo "check-channels-fixture: no channel miss, see $(CHANNEL_FIXTURE_OUT)/check.log"; exit 1; }
	@grep MISS $(CHANNEL_FIXTURE_OUT)/check.log | grep -v "MISS channels" || true
	@echo "check-channels-fixture: the wide channel fails the check, as it must"

$(addprefix outline-,$(LEVELS)): outline-%: $(BUILD)/%/synth.v
	python3 flow/floorplan.py $* $<
outlines: $(addprefix outline-,$(LEVELS))

# Worst paths of a stage in functional mode, setup at the slow corner and hold at the fast one
TIMING_STAGE = 3_place
$(addprefix timing-,$(LEVELS)): timing-%:
	@for corner in slow fast; do \
		report=$(BUILD)/$*/timing_$(TIMING_STAGE)_$$corner.txt; \
		SIGNOFF_MODE=func $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_timing.tcl CORNERS=$$corner \
			TIMING_STAGE=$(TIMING_STAGE) RUN_LOG_NAME_STEM=timing_$(TIMING_STAGE)_$$corner > $$report 2>&1 \
			|| { tail -20 $$report; exit 1; }; \
		echo "timing: $* $(TIMING_STAGE) at the $$corner corner in $$report"; \
		grep -E "^(tns|wns|worst slack)" $$report; \
	done

# Flat timing of the top with the partition's own netlist and parasitics under each copy, from
# the sign-off outputs of both levels, in one session for each mode and corner
FLAT_DIR = $(BUILD)/flat$(SUFFIX)
FLAT_SDC = constraints/bislig_dtl.sdc
FLAT_TOP_DIR = $(BUILD)/signoff/$(TOP)
FLAT_PARTITION_DIR = $(BUILD)/signoff/$(PART)
FLAT_MODES = func shift
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FLAT_LIBS_slow_1p08V_125C = $(CELL_LIB) $(BANK_VIEWS) $(COEF_VIEWS)
FLAT_LIBS_fast_1p32V_m40C = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM)/lib/$(BANK_SRAM)_fast_1p32V_m55C.lib $(KIT)/lib/$(COEF_SRAM)_fast_1p32V_m55C.lib

flat_session = out=$(FLAT_DIR)/$(1)/$(2); rm -rf $$out; mkdir -p $$out; \
	echo "flat-timing: mode $(1) at $(2) (log in $$out/run.log)"; \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SDC=$(FLAT_SDC) \
		FLAT_TOP=bislig_dtl FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_PARTITION=dtl_corr FLAT_PARTITION_DIR=$(FLAT_PARTITION_DIR) \
		FLAT_UNJUDGED='$(RESET_WRITES_UNJUDGED)' FLAT_KEPT='$(RESET_WRITES_KEPT)' \
		FLAT_OUT=$$out $(FLAT_TIMING) scripts/flat_timing.tcl > $$out/run.log 2>&1 || failed=1; \
	if [ -f $$out/summary.txt ]; then cat $$out/summary.txt; else tail -5 $$out/run.log; fi;

# SRAM writes after the core's entry into reset, with the cell outputs that the clearing reaches
# after the first edge at either corner taken as unknown there. The delay memory's writes are not
# judged, because its entries count as unwritten after a reset. The APB read data must keep its word.
RESET_WRITES_LIBS = $(CELL_LIB) $(BANK_VIEWS) $(COEF_VIEWS)
RESET_WRITES_MODE = --clock clk --constant test_mode=0 --constant scan_en=0
RESET_WRITES_OPTIONS_dtl_corr = $(RESET_WRITES_MODE) --reset-input rst_n --sram '*'
RESET_WRITES_UNJUDGED = u_datapath.u_delay.*
RESET_WRITES_KEPT = u_regs.read_data*
RESET_WRITES_OPTIONS_bislig_dtl = $(RESET_WRITES_MODE) --held 'u_main_reset.u_assertion.stage?1?*=0' \
	--released 'u_main_reset.stage?1?*' --sram 'u_datapath.u_coefficients.*' --kept '$(RESET_WRITES_KEPT)'

reset_writes = python3 scripts/check_reset_writes.py $(2)/layout/final.v $(RESET_WRITES_LIBS) $(RESET_WRITES_OPTIONS_$(1)) \
	--late $(FLAT_DIR)/late.txt --unsettled $(FLAT_DIR)/unsettled.txt --judged $(FLAT_DIR)/judged.txt --level $(1) --report $(FLAT_DIR)/reset_writes_$(1).txt > $(FLAT_DIR)/reset_writes_$(1).log 2>&1 \
	|| failed=1; tail -2 $(FLAT_DIR)/reset_writes_$(1).log;

flat-timing:
	@mkdir -p $(FLAT_DIR); failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	for list in unsettled judged late; do \
		cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/func/$(corner)/$$list.txt) > $(FLAT_DIR)/$$list.all || failed=1; \
		sort -u $(FLAT_DIR)/$$list.all > $(FLAT_DIR)/$$list.txt; \
	done; \
	echo "flat-timing: $$(wc -l < $(FLAT_DIR)/unsettled.txt) registers whose data miss the first edge after the core" \
		"reset's assertion, $$(wc -l < $(FLAT_DIR)/late.txt) cell outputs that reach the $$(wc -l < $(FLAT_DIR)/judged.txt)" \
		"registers that decide the SRAMs' writes or keep their values late"; \
	$(call reset_writes,dtl_corr,$(FLAT_PARTITION_DIR)) $(call reset_writes,bislig_dtl,$(FLAT_TOP_DIR)) \
	for summary in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(mode)/$(corner)/summary.txt)); do \
		if [ -f $$summary ]; then cat $$summary; fi; \
	done > $(FLAT_DIR)/summary.txt; \
	[ -s $(FLAT_DIR)/summary.txt ] || failed=1; \
	if [ $$failed -eq 0 ]; then echo "flat-timing: passed, summary in $(FLAT_DIR)/summary.txt"; \
	else echo "flat-timing: FAILED, summary in $(FLAT_DIR)/summary.txt"; exit 1; fi

# Timing with and without metal fill, by the flow's own extraction
# Sign-off's extraction leaves the fill out, so this bounds its effect: each level at the slow
# and fast corners in both modes, then flat timing of both levels from the filled parasitics.
FILL_TIMING_DIR = $(BUILD)/fill-timing$(SUFFIX)
FILL_TIMING_CORNERS = slow fast
FILL_TIMING_FLAT_CORNER_slow = slow_1p08V_125C
FILL_TIMING_FLAT_CORNER_fast = fast_1p32V_m40C

fill_timing_session = echo "fill-timing: $(1), mode $(2) at the $(3) corner"; \
	SIGNOFF_MODE=$(2) $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/fill_timing.tcl CORNERS=$(3) \
		FILL_TIMING_DIR=$(CURDIR)/$(FILL_TIMING_DIR)/$(1)/$(2) RUN_LOG_NAME_STEM=fill_timing_$(2)_$(3) \
		> $(FILL_TIMING_DIR)/$(1)/$(2)_$(3).log 2>&1; \
	grep -q "^$(2) $(3) setup" $(FILL_TIMING_DIR)/$(1)/$(2)/summary_$(2)_$(3).txt 2>/dev/null \
		|| { tail -20 $(FILL_TIMING_DIR)/$(1)/$(2)_$(3).log; exit 1; };

# Arguments: level, sign-off folder of that level
fill_flat_inputs = mkdir -p $(FILL_TIMING_DIR)/flat-inputs/$(1)/layout $(FILL_TIMING_DIR)/flat-inputs/$(1)/parasitics; \
	cp $(2)/layout/final.v $(FILL_TIMING_DIR)/flat-inputs/$(1)/layout/final.v; \
	$(foreach corner,$(FILL_TIMING_CORNERS),cp $(FILL_TIMING_DIR)/$(1)/func/filled_$(corner).spef \
		$(FILL_TIMING_DIR)/flat-inputs/$(1)/parasitics/$(FILL_TIMING_FLAT_CORNER_$(corner)).spef;)

fill-timing:
	@rm -rf $(FILL_TIMING_DIR)
	@$(foreach level,$(LEVELS),$(foreach mode,$(FLAT_MODES),mkdir -p $(FILL_TIMING_DIR)/$(level); \
		$(foreach corner,$(FILL_TIMING_CORNERS),$(call fill_timing_session,$(level),$(mode),$(corner)))))
	@cat $(FILL_TIMING_DIR)/*/*/summary_*.txt > $(FILL_TIMING_DIR)/summary.txt
	@$(call fill_flat_inputs,$(TOP),$(FLAT_TOP_DIR)) $(call fill_flat_inputs,$(PART),$(FLAT_PARTITION_DIR))
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(FILL_TIMING_DIR)/flat \
		FLAT_TOP_DIR=$(FILL_TIMING_DIR)/flat-inputs/$(TOP) FLAT_PARTITION_DIR=$(FILL_TIMING_DIR)/flat-inputs/$(PART)
	@echo "fill-timing: mode, corner, setup and hold without fill, with it, and the change (ns)"
	@cat $(FILL_TIMING_DIR)/summary.txt
# Hand-off views of both levels, from the databases and GDS of record
# The layouts are named by their full paths, so that make takes them as they are and never
# starts a layout stage from here.
HANDOFF = $(BUILD)/handoff$(SUFFIX)
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_GDS = $(CURDIR)/$(BUILD)/$(TOP)/final.gds
handoff_db = $(call results,$(1)$(SUFFIX))/6_final.odb

# Libraries of each corner
HANDOFF_LIBS_slow = $(FLAT_LIBS_slow_1p08V_125C)
HANDOFF_LIBS_typ = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib $(KIT)/lib/$(COEF_SRAM)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(FLAT_LIBS_fast_1p32V_m40C)

# Extraction rules of each corner
# The typical corner takes the kit's calibrated rules, which sign-off also uses. The slow and
# fast corners take them scaled, layer by layer, by the mean ratio of the kit's max and min
# rules to its nominal ones, with the capacitance at least as far out as sign-off's 12%.
KIT_RCX = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
HANDOFF_RULES_typ = $(KIT_RCX)/IHP_rcx_patterns.rules
HANDOFF_RULES_slow = $(HANDOFF_WORK)/rules_slow.rules
HANDOFF_RULES_fast = $(HANDOFF_WORK)/rules_fast.rules
HANDOFF_KIT_CORNER_slow = max
HANDOFF_KIT_CORNER_fast = min
HANDOFF_BOUND_slow = 1.12
HANDOFF_BOUND_fast = 0.88

HANDOFF_FILES = $(addprefix $(HANDOFF)/,bislig_dtl.gds bislig_dtl.lef dtl_corr.lef \
	$(foreach level,$(MODULES),$(level).v $(level).pg.v $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef $(level)_$(corner).lib)) \
	$(foreach mode,$(HANDOFF_MODES),bislig_dtl_$(mode).sdc))
HANDOFF_CHECKS = $(ARCS_PASSES) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc_$(mode).pass)

# Router session of the hand-off, with its log
# Arguments: what it writes, log name, script, environment
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: $(1) (log in $(HANDOFF_WORK)/$(2).log)"
	@$(4) $(PNR) $(PNR_FLAGS) $(3) > $(HANDOFF_WORK)/$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(2).log; rm -f $@; exit 1; }
endef

# Netlists of each level, and the top's abstract
define handoff_level
$(HANDOFF)/$(1).v: $(call handoff_db,$(1)) flow/scripts/handoff_level.tcl
	$$(call handoff_session,netlists of $(1)$(if $(2), and its abstract),$(1),flow/scripts/handoff_level.tcl,\
		HANDOFF_NAME=$(1) HANDOFF_DB=$$< HANDOFF_OUT=$(HANDOFF) HANDOFF_ABSTRACT=$(if $(2),1,0))

$(addprefix $(HANDOFF)/$(1),.pg.v $(if $(2),.lef)): $(HANDOFF)/$(1).v ;
endef
$(eval $(call handoff_level,dtl_corr,))
$(eval $(call handoff_level,bislig_dtl,abstract))

# Scaled rules of the slow and fast corners, for the hand-off and for the layout's ECO
define corner_rules
	@mkdir -p $(@D)
	@python3 scripts/corner_rules.py $(HANDOFF_RULES_typ) --nominal $(KIT_RCX)/ihp-sg13g2.nom.magic.rules \
		--corner $(KIT_RCX)/ihp-sg13g2.$(HANDOFF_KIT_CORNER_$*).magic.rules --capacitance-bound $(HANDOFF_BOUND_$*) \
		--out $@ | tee $(@D)/rules_$*.txt
endef

$(HANDOFF_WORK)/rules_%.rules: scripts/corner_rules.py
	$(corner_rules)

$(ECO_RULES_DIR)/rules_%.rules: scripts/corner_rules.py
	$(corner_rules)

# Parasitics of each level and corner, from the routed and filled database
# Arguments: level, corner
define handoff_spef
$(HANDOFF)/$(1)_$(2).spef: $(call handoff_db,$(1)) flow/scripts/handoff_extract.tcl $(filter $(BUILD)/%,$(HANDOFF_RULES_$(2)))
	$$(call handoff_session,parasitics of $(1) at the $(2) corner,spef_$(1)_$(2),flow/scripts/handoff_extract.tcl,\
		HANDOFF_NAME=$(1) HANDOFF_DB=$(call handoff_db,$(1)) HANDOFF_TECH_LEF=$(KIT)/lef/sg13g2_tech.lef \
		HANDOFF_RULES=$(HANDOFF_RULES_$(2)) HANDOFF_SPEF=$$@)
endef
$(foreach level,$(MODULES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef,$(level),$(corner)))))

# Rules behind each level's parasitics, for the manifest
$(HANDOFF_WORK)/parasitics.txt: $(foreach level,$(MODULES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
	@{ $(foreach corner,$(HANDOFF_CORNERS),echo "$(corner) corner, $(foreach level,$(MODULES),$(level)_$(corner).spef): rules $(notdir $(HANDOFF_RULES_$(corner)))$(if $(filter $(BUILD)/%,$(HANDOFF_RULES_$(corner))), = $(notdir $(HANDOFF_RULES_typ)) scaled by the mean ratio of ihp-sg13g2.$(HANDOFF_KIT_CORNER_$(corner)).magic.rules to ihp-sg13g2.nom.magic.rules$(comma) capacitance at least $(HANDOFF_BOUND_$(corner)) of nominal)$(comma) cut resistances of sg13g2_tech.lef"; \
		$(if $(filter $(BUILD)/%,$(HANDOFF_RULES_$(corner))),grep "Metal" $(HANDOFF_WORK)/rules_$(corner).txt | sed 's/^corner-rules: /  /';)) } > $@

# Port arcs of a level or of a view, swept over input slews, clock slews and output loads
# Arguments: side, level, corner, hand-off folder, view or nothing for the folder's own
ARCS_SLEWS = 0.02 1.0
ARCS_CLOCK_SLEWS = 0.02 1.0
ARCS_LOADS = 0.010 0.100
# Every buffer of the kit, because the views' hold optimism at a long input wire does not follow
# the drive strength: sg13g2_buf_2 exceeds both sg13g2_buf_1 and sg13g2_buf_4 at the typical corner
ARCS_DRIVERS = sg13g2_buf_1/X sg13g2_buf_2/X sg13g2_buf_4/X sg13g2_buf_8/X sg13g2_buf_16/X
ARCS_LIMIT_PS = 5
ARCS_PARTITION_bislig_dtl = dtl_corr
ARCS_PARTITION_dtl_corr =

define arcs_session
	@mkdir -p $(@D)
	@echo "arcs: $(2) $(1)$(if $(5), $(notdir $(5))) at the $(3) corner (log in $(basename $@).log)"
	@ARCS_SIDE=$(1) ARCS_LEVEL=$(2) ARCS_PARTITION=$(ARCS_PARTITION_$(2)) ARCS_CORNER=$(3) ARCS_HANDOFF=$(4) ARCS_VIEW=$(5) \
		ARCS_LIBS="$(HANDOFF_LIBS_$(3))" ARCS_SDC=constraints/$(2).sdc ARCS_SLEWS="$(ARCS_SLEWS)" \
		ARCS_CLOCK_SLEWS="$(ARCS_CLOCK_SLEWS)" ARCS_LOADS="$(ARCS_LOADS)" ARCS_DRIVERS="$(ARCS_DRIVERS)" ARCS_WORK=$(@D) ARCS_OUT=$@ \
		$(PNR) $(PNR_FLAGS) flow/scripts/handoff_arcs.tcl > $(basename $@).log 2>&1 \
		|| { tail -20 $(basename $@).log; rm -f $@; exit 1; }
endef

# Timing view of each level at each corner
# The timer writes a model of the flat level. Its arcs and the block's are swept alike, and
# each constraint arc of the model that promises more slack than the block anywhere in the
# sweep is lengthened by the largest difference. The clock's insertion, which the model counts
# into bounds that the constraints set with clock latency ignored, is the main cause.
# Arguments: level, partition under it or nothing, corner
HANDOFF_BOUNDS = $(HANDOFF_WORK)/bounds

$(HANDOFF_BOUNDS)/arcs.sum: FORCE
	$(call stamp,flow/scripts/handoff_arcs.tcl,$(ARCS_SLEWS) / $(ARCS_CLOCK_SLEWS) / $(ARCS_LOADS) / $(ARCS_DRIVERS))

# The model's output tables get load points between the port net's own capacitance and the next
# point, from the flat level's delays at these added loads (pF). They are spaced so that the
# tables' straight segments stay within a fraction of a picosecond of the block, and apart from
# the arc sweep's loads, so that the sweep still measures the view between its points.
HANDOFF_OUTPUT_LOADS = 0.03 0.06 0.12 0.2

$(HANDOFF_BOUNDS)/outputs.sum: FORCE
	$(call stamp,flow/scripts/handoff_liberty.tcl,$(HANDOFF_OUTPUT_LOADS))

define handoff_liberty
$(HANDOFF_WORK)/$(1)_$(3).model.lib: $(addprefix $(HANDOFF)/,$(1).v $(1)_$(3).spef $(if $(2),$(2).v $(2)_$(3).spef)) constraints/$(1).sdc \
		flow/scripts/handoff_liberty.tcl $(HANDOFF_BOUNDS)/outputs.sum
	$$(call handoff_session,timing model of $(1) at the $(3) corner,liberty_$(1)_$(3),flow/scripts/handoff_liberty.tcl,\
		HANDOFF_CORNER=$(3) HANDOFF_LEVEL=$(1) HANDOFF_PARTITION=$(2) HANDOFF_OUT=$(HANDOFF) HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" \
		HANDOFF_SDC=constraints/$(1).sdc HANDOFF_MODEL=$$@ HANDOFF_OUTPUT_LOADS="$(HANDOFF_OUTPUT_LOADS)" \
		HANDOFF_OUTPUT_DELAYS=$(HANDOFF_WORK)/$(1)_$(3).outputs.tsv)

$(HANDOFF_WORK)/$(1)_$(3).loaded.lib: $(HANDOFF_WORK)/$(1)_$(3).model.lib scripts/liberty_output_loads.py
	@python3 scripts/liberty_output_loads.py $$< $(HANDOFF_WORK)/$(1)_$(3).outputs.tsv $$@

$(HANDOFF_BOUNDS)/$(1)_$(3)_block.tsv: $(HANDOFF_BOUNDS)/arcs.sum constraints/$(1).sdc \
		$(addprefix $(HANDOFF)/,$(1).v $(1)_$(3).spef $(if $(2),$(2).v $(2)_$(3).spef))
	$$(call arcs_session,block,$(1),$(3),$(HANDOFF),)

$(HANDOFF_BOUNDS)/$(1)_$(3)_model.tsv: $(HANDOFF_BOUNDS)/arcs.sum constraints/$(1).sdc $(HANDOFF)/$(1).v $(HANDOFF_WORK)/$(1)_$(3).model.lib
	$$(call arcs_session,view,$(1),$(3),$(HANDOFF),$(HANDOFF_WORK)/$(1)_$(3).model.lib)

$(HANDOFF)/$(1)_$(3).lib: $(HANDOFF_WORK)/$(1)_$(3).loaded.lib $(HANDOFF_BOUNDS)/$(1)_$(3)_block.tsv $(HANDOFF_BOUNDS)/$(1)_$(3)_model.tsv \
		scripts/liberty_bounds.py
	@python3 scripts/liberty_bounds.py $$(wordlist 1,3,$$^) $$@ > $(HANDOFF_BOUNDS)/$(1)_$(3).txt; \
		status=$$$$?; cat $(HANDOFF_BOUNDS)/$(1)_$(3).txt; exit $$$$status
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,dtl_corr,,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,bislig_dtl,dtl_corr,$(corner))))

# GDS, checked for one top cell that holds the four partitions
$(HANDOFF)/bislig_dtl.gds: $(HANDOFF_GDS) scripts/handoff.py
	@python3 scripts/handoff.py gds $< $@ --top bislig_dtl --partition dtl_corr --copies 4

# Partition's abstract
$(HANDOFF)/dtl_corr.lef: $(CURDIR)/$(PARTITION_VIEWS)/dtl_corr.lef
	@mkdir -p $(@D)
	cp $< $@

# Arcs of every view against its flat level
# Each level and corner takes two sessions, one on the flat block from the hand-off's netlists
# and parasitics and one on a single copy of the view, which make -j can run side by side.
# ARCS_HANDOFF can name another hand-off folder, which is read and never written.
ARCS_HANDOFF = $(HANDOFF)
ARCS_DIR = $(HANDOFF_WORK)/arcs
ARCS_PASSES = $(foreach level,$(MODULES),$(foreach corner,$(HANDOFF_CORNERS),$(ARCS_DIR)/$(level)_$(corner).pass))

$(ARCS_DIR)/arcs.sum: FORCE
	$(call stamp,flow/scripts/handoff_arcs.tcl,$(ARCS_SLEWS) / $(ARCS_CLOCK_SLEWS) / $(ARCS_LOADS) / $(ARCS_DRIVERS) / $(ARCS_HANDOFF))

# Arguments: level, corner
define arcs_rules
$(ARCS_DIR)/$(1)_$(2)_block.tsv: $(ARCS_DIR)/arcs.sum constraints/$(1).sdc \
		$(addprefix $(ARCS_HANDOFF)/,$(1).v $(1)_$(2).spef $(if $(ARCS_PARTITION_$(1)),$(ARCS_PARTITION_$(1)).v $(ARCS_PARTITION_$(1))_$(2).spef))
	$$(call arcs_session,block,$(1),$(2),$(ARCS_HANDOFF),)

$(ARCS_DIR)/$(1)_$(2)_view.tsv: $(ARCS_DIR)/arcs.sum constraints/$(1).sdc $(addprefix $(ARCS_HANDOFF)/,$(1).v $(1)_$(2).lib)
	$$(call arcs_session,view,$(1),$(2),$(ARCS_HANDOFF),)

$(ARCS_DIR)/$(1)_$(2).pass: $(ARCS_DIR)/$(1)_$(2)_block.tsv $(ARCS_DIR)/$(1)_$(2)_view.tsv scripts/handoff.py
	@rm -f $$@
	@python3 scripts/handoff.py arcs $$(filter %.tsv,$$^) $(ARCS_HANDOFF)/$(1)_$(2).lib $(ARCS_DIR)/$(1)_$(2).rst \
		--level $(1) --corner $(2) $(addprefix --clock ,$(CLOCKS_$(1))) --limit-ps $(ARCS_LIMIT_PS)
	@touch $$@
endef
$(foreach level,$(MODULES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call arcs_rules,$(level),$(corner)))))

view-arcs: $(ARCS_PASSES)

# The arc comparison on the top's views of release 1.0, which must fail
# Release 1.0 is laid out again from its commit in a clone of this repository, and its own
# hand-off is compared, so this also shows that the release still builds.
RELEASE_1_0 = 72b1829
RELEASE_1_0_DIR = $(BUILD)/release-1.0
RELEASE_1_0_HANDOFF = $(CURDIR)/$(RELEASE_1_0_DIR)/repo/build/handoff

$(RELEASE_1_0_HANDOFF)/MANIFEST:
	@rm -rf $(RELEASE_1_0_DIR)
	@git clone -q $(CURDIR) $(RELEASE_1_0_DIR)/repo
	@git -C $(RELEASE_1_0_DIR)/repo checkout -q $(RELEASE_1_0)
	@echo "release-1.0: layouts and hand-off of $(RELEASE_1_0) (log in $(RELEASE_1_0_DIR)/build.log)"
	@MAKEFLAGS= $(MAKE) -C $(RELEASE_1_0_DIR)/repo final handoff > $(RELEASE_1_0_DIR)/build.log 2>&1 \
		|| { tail -20 $(RELEASE_1_0_DIR)/build.log; exit 1; }
	@cd $(RELEASE_1_0_DIR)/repo/build && sha256sum dtl_corr/final.gds bislig_dtl/final.gds | sed 's/^/release-1.0: /'

arcs-release-1.0: $(RELEASE_1_0_HANDOFF)/MANIFEST
	@status=0; $(MAKE) --no-print-directory -k ARCS_HANDOFF=$(RELEASE_1_0_HANDOFF) ARCS_DIR=$(RELEASE_1_0_DIR)/arcs \
		$(foreach corner,$(HANDOFF_CORNERS),$(RELEASE_1_0_DIR)/arcs/bislig_dtl_$(corner).pass) > $(RELEASE_1_0_DIR)/arcs.log 2>&1 || status=$$?; \
	grep "FAIL" $(RELEASE_1_0_DIR)/arcs.log; \
	for corner in $(HANDOFF_CORNERS); do \
		grep -q "FAIL: bislig_dtl at $$corner: [0-9]* arcs more than $(ARCS_LIMIT_PS) ps optimistic$$" $(RELEASE_1_0_DIR)/arcs.log \
			|| { echo "arcs-release-1.0: the top's $$corner view of release 1.0 did not fail on optimism (exit $$status)"; exit 1; }; \
	done; \
	echo "arcs-release-1.0: the top's views of release 1.0 fail at every corner, as they must"

# Release 1.3 laid out again from its commit at both builds, whose GDS files must give the
# checksums recorded at its release
RELEASE_1_3 = 06c7761
RELEASE_1_3_DIR = $(BUILD)/release-1.3
RELEASE_1_3_GDS = dtl_corr:d900a9506266 bislig_dtl:d92880a5a7bb dtl_corr_l128:dadd1e0dcfa5 bislig_dtl_l128:bfff6fc0b0d8
.PHONY: release-1.3

release-1.3:
	@rm -rf $(RELEASE_1_3_DIR)
	@git clone -q $(CURDIR) $(RELEASE_1_3_DIR)/repo
	@git -C $(RELEASE_1_3_DIR)/repo checkout -q $(RELEASE_1_3)
	@echo "release-1.3: layouts of $(RELEASE_1_3) at both builds (log in $(RELEASE_1_3_DIR)/build.log)"
	@{ MAKEFLAGS= $(MAKE) -C $(RELEASE_1_3_DIR)/repo final && MAKEFLAGS= $(MAKE) -C $(RELEASE_1_3_DIR)/repo LAGS=128 final; } \
		> $(RELEASE_1_3_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_1_3_DIR)/build.log; exit 1; }
	@failed=0; for entry in $(RELEASE_1_3_GDS); do \
		level=$${entry%%:*}; recorded=$${entry#*:}; \
		built=$$(sha256sum < $(RELEASE_1_3_DIR)/repo/build/$$level/final.gds | cut -c1-12); \
		echo "release-1.3: $$level final.gds $$built, recorded $$recorded"; \
		[ "$$built" = "$$recorded" ] || { echo "release-1.3: $$level differs"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] && echo "release-1.3: all four GDS files equal release 1.3's"

# The arc comparison on a one-register block, which must pass on its own view and fail on
# views with optimistic or missing arcs and on a cut table
arcs-test:
	@python3 tests/arcs/check_arcs.py --router "$(PNR) $(PNR_FLAGS)" --lib $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
		--out $(BUILD)/arcs-test

# Standalone constraints of each mode, written by the timer on the routed top
# The written file holds no parasitics, and the slow corner's serve the session that writes it
# and the one that reads it back.
handoff_sdc_env = HANDOFF_MODE=$(1) HANDOFF_DB=$(call handoff_db,bislig_dtl) \
	HANDOFF_SPEF_SLOW=$(HANDOFF)/bislig_dtl_slow.spef HANDOFF_SPEF_FAST=$(HANDOFF)/bislig_dtl_fast.spef \
	HANDOFF_LIBS_SLOW="$(HANDOFF_LIBS_slow) $(HANDOFF)/dtl_corr_slow.lib" \
	HANDOFF_LIBS_FAST="$(HANDOFF_LIBS_fast) $(HANDOFF)/dtl_corr_fast.lib"

$(HANDOFF)/bislig_dtl_%.sdc: $(call handoff_db,bislig_dtl) $(addprefix $(HANDOFF)/,bislig_dtl.v bislig_dtl_slow.spef bislig_dtl_fast.spef dtl_corr_slow.lib dtl_corr_fast.lib) \
		constraints/bislig_dtl.sdc flow/scripts/handoff_sdc.tcl
	$(call handoff_session,constraints of mode $*,sdc_$*,flow/scripts/handoff_sdc.tcl,\
		$(call handoff_sdc_env,$*) HANDOFF_STEP=write HANDOFF_PROJECT_SDC=constraints/bislig_dtl.sdc \
		HANDOFF_SDC=$@ HANDOFF_SLACK=$(HANDOFF_WORK)/sdc_$*.written)

# Read each mode's constraints back on the routed top
# The worst setup slack at the slow corner and hold at the fast one must equal the project's, or
# be stricter by no more than the reconvergence credit that the file leaves out, as the file
# states it. A file that fails is moved aside, so that the next call writes it again.
$(HANDOFF_WORK)/sdc_%.pass: $(HANDOFF)/bislig_dtl_%.sdc scripts/handoff.py
	@rm -f $@
	$(call handoff_session,constraints of mode $* read back,sdc_$*_readback,flow/scripts/handoff_sdc.tcl,\
		$(call handoff_sdc_env,$*) HANDOFF_STEP=check HANDOFF_SDC=$< HANDOFF_SLACK=$(HANDOFF_WORK)/sdc_$*.readback)
	@python3 scripts/handoff.py slack $< $(HANDOFF_WORK)/sdc_$*.written $(HANDOFF_WORK)/sdc_$*.readback \
		|| { mv -f $< $(HANDOFF_WORK)/bislig_dtl_$*.rejected.sdc; exit 1; }
	@touch $@

# The readback comparison on written slack records, where a standalone file more generous than
# the project's constraints, or stricter than its credit bound, must fail
.PHONY: readback-test

readback-test:
	@bash tests/readback/run.sh $(BUILD)/readback-test

# Scan chains of the top as DEF, with a table of their ports, clocks and lengths
# The stitch records give the order, and every link is confirmed in the routed netlists.
SCAN_DEF = $(HANDOFF)/bislig_dtl_scan.def
SCAN_TABLE = $(HANDOFF)/bislig_dtl_scan.txt
SCAN_NETLISTS = $(HANDOFF)/bislig_dtl.v $(HANDOFF)/dtl_corr.v
SCAN_LIBS = $(CELL_LIB) $(BANK_VIEWS) $(COEF_VIEWS)
SCAN_SWAPPED = --chain chain_7 --flops 100 101
HANDOFF_FILES += $(SCAN_DEF) $(SCAN_TABLE)
HANDOFF_CHECKS += $(HANDOFF_WORK)/scan.pass

$(SCAN_DEF): $(SCAN_NETLISTS) $(BUILD)/$(TOP)/scan_chains.txt $(PARTITION_CHAINS) scripts/scan_def.py
	@mkdir -p $(HANDOFF_WORK)
	@echo "handoff: scan chains of bislig_dtl (log in $(HANDOFF_WORK)/scan_def.log)"
	@python3 scripts/scan_def.py --top bislig_dtl --netlist $(HANDOFF)/bislig_dtl.v --chains $(BUILD)/$(TOP)/scan_chains.txt \
		--partition dtl_corr --partition-netlist $(HANDOFF)/dtl_corr.v --partition-chains $(PARTITION_CHAINS) \
		--lib $(SCAN_LIBS) --def $@ --table $(SCAN_TABLE) > $(HANDOFF_WORK)/scan_def.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/scan_def.log; rm -f $@ $(SCAN_TABLE); exit 1; }
	@tail -1 $(HANDOFF_WORK)/scan_def.log

$(SCAN_TABLE): $(SCAN_DEF) ;

# Trace every chain from port to port, without the stitch records, and compare
# Arguments: top, netlists, libraries, description, table, log
scan_check = { python3 scripts/check_scan.py --top $(1) --netlist $(2) --lib $(3) --def $(4) --table $(5); \
	echo $$? > $(6).status; } 2>&1 | tee $(6); status=$$(cat $(6).status)

# The same, where the check must find a difference and nothing else may stop it
define scan_check_fails
	@mkdir -p $(dir $(6))
	@$(call scan_check,$(1),$(2),$(3),$(4),$(5),$(6)); \
	if [ $$status -eq 1 ] && grep -q "^check scan: differs: " $(6); then echo "check-scan: $(4) fails, as it must"; \
	else echo "check-scan: $(4) did not fail on a difference (exit $$status)"; exit 1; fi
endef

$(HANDOFF_WORK)/scan.pass: $(SCAN_DEF) $(SCAN_TABLE) scripts/check_scan.py
	@rm -f $@
	@$(call scan_check,bislig_dtl,$(SCAN_NETLISTS),$(SCAN_LIBS),$(SCAN_DEF),$(SCAN_TABLE),$(HANDOFF_WORK)/check_scan.log); \
	exit $$status
	@touch $@

check-scan: $(HANDOFF_WORK)/scan.pass

check-scan-swapped: $(SCAN_DEF) $(SCAN_TABLE)
	@python3 tests/scan/swap_flops.py $(SCAN_DEF) $(HANDOFF_WORK)/scan_swapped.def $(SCAN_SWAPPED)
	$(call scan_check_fails,bislig_dtl,$(SCAN_NETLISTS),$(SCAN_LIBS),$(HANDOFF_WORK)/scan_swapped.def,$(SCAN_TABLE),\
		$(HANDOFF_WORK)/check_scan_swapped.log)

# Hand-written netlist of two chains, one through a partition, with a good and a swapped description
SCAN_FIXTURE = tests/scan
SCAN_FIXTURE_OUT = $(BUILD)/scan-fixture

check-scan-fixture:
	@mkdir -p $(SCAN_FIXTURE_OUT)
	@$(call scan_check,scan_fixture,$(SCAN_FIXTURE)/fixture.v,$(CELL_LIB),$(SCAN_FIXTURE)/good.def,\
		$(SCAN_FIXTURE)/chains.txt,$(SCAN_FIXTURE_OUT)/good.log); exit $$status
	$(call scan_check_fails,scan_fixture,$(SCAN_FIXTURE)/fixture.v,$(CELL_LIB),$(SCAN_FIXTURE)/swapped.def,\
		$(SCAN_FIXTURE)/chains.txt,$(SCAN_FIXTURE_OUT)/swapped.log)

# Every view present and not empty, listed with its checksum and the rules of its parasitics
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_CHECKS) $(HANDOFF_WORK)/parasitics.txt FORCE
	@python3 scripts/handoff.py manifest $@ $(HANDOFF_FILES) --notes $(HANDOFF_WORK)/parasitics.txt

handoff: $(HANDOFF)/MANIFEST

# Timing of the flat block from the hand-off's parasitics
# Each level's hand-off netlist and parasitics stand in for its sign-off outputs. The worst
# setup and hold paths of each session are timed again with sign-off's parasitics, net by net.
HANDOFF_TIMING = $(HANDOFF_WORK)/timing
HANDOFF_SPEF_DIR = $(HANDOFF)
HANDOFF_FLAT_CORNER_slow_1p08V_125C = slow
HANDOFF_FLAT_CORNER_fast_1p32V_m40C = fast

handoff_flat_inputs = mkdir -p $(HANDOFF_TIMING)/inputs/$(1)/layout $(HANDOFF_TIMING)/inputs/$(1)/parasitics; \
	cp $(HANDOFF)/$(1).v $(HANDOFF_TIMING)/inputs/$(1)/layout/final.v; \
	$(foreach corner,$(FLAT_CORNERS),cp $(HANDOFF_SPEF_DIR)/$(1)_$(HANDOFF_FLAT_CORNER_$(corner)).spef \
		$(HANDOFF_TIMING)/inputs/$(1)/parasitics/$(corner).spef;)

handoff_nets = echo "handoff-timing: nets of the worst paths, mode $(1) at $(2)"; \
	SIGNOFF_MODE=$(1) NETS_TOP=bislig_dtl NETS_PARTITION=dtl_corr NETS_LIBS="$(FLAT_LIBS_$(2))" \
		NETS_TOP_NETLIST=$(HANDOFF)/bislig_dtl.v NETS_PARTITION_NETLIST=$(HANDOFF)/dtl_corr.v \
		NETS_SIGNOFF_TOP=$(FLAT_TOP_DIR)/parasitics/$(2).spef NETS_SIGNOFF_PARTITION=$(FLAT_PARTITION_DIR)/parasitics/$(2).spef \
		NETS_HANDOFF_TOP=$(HANDOFF_SPEF_DIR)/bislig_dtl_$(HANDOFF_FLAT_CORNER_$(2)).spef \
		NETS_HANDOFF_PARTITION=$(HANDOFF_SPEF_DIR)/dtl_corr_$(HANDOFF_FLAT_CORNER_$(2)).spef \
		NETS_SDC=$(FLAT_SDC) NETS_OUT=$(HANDOFF_TIMING)/nets_$(1)_$(2).tsv \
		$(FLAT_TIMING) flow/scripts/handoff_net_delays.tcl > $(HANDOFF_TIMING)/nets_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_TIMING)/nets_$(1)_$(2).log; failed=1; };

handoff-timing: $(foreach level,$(MODULES),$(HANDOFF)/$(level).v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
	@rm -rf $(HANDOFF_TIMING)
	@$(call handoff_flat_inputs,bislig_dtl) $(call handoff_flat_inputs,dtl_corr)
	@failed=0; \
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(HANDOFF_TIMING)/flat \
		FLAT_TOP_DIR=$(HANDOFF_TIMING)/inputs/bislig_dtl FLAT_PARTITION_DIR=$(HANDOFF_TIMING)/inputs/dtl_corr || failed=1; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call handoff_nets,$(mode),$(corner)))) \
	python3 scripts/handoff_parasitics.py $(HANDOFF_TIMING) --signoff $(FLAT_TOP_DIR)/parasitics $(FLAT_PARTITION_DIR)/parasitics \
		--handoff $(HANDOFF_SPEF_DIR) --corners $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_SIGNOFF_CORNER_$(corner))) \
		--modes $(FLAT_MODES) --flat-corners $(FLAT_CORNERS) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "handoff-timing: FAILED, see $(HANDOFF_TIMING)"; exit 1; fi; \
	echo "handoff-timing: passed, see $(HANDOFF_TIMING)/parasitics.rst"

# Parasitics from the kit's own max, nominal and min rule files, for comparison only
# These rules carry about four times the calibrated coupling at minimum spacing, so the
# hand-off scales the calibrated rules instead. This target extracts both levels with them
# and times the block flat, as the run record of the corner parasitics shows.
KIT_RULES_DIR = $(HANDOFF_WORK)/kit-rules
KIT_RULES_slow = max
KIT_RULES_typ = nom
KIT_RULES_fast = min

kit-rules: $(foreach level,$(MODULES),$(HANDOFF)/$(level).v)
	@rm -rf $(KIT_RULES_DIR)
	@$(foreach level,$(MODULES),$(foreach corner,$(HANDOFF_CORNERS),mkdir -p $(KIT_RULES_DIR)/$(level); \
		echo "kit-rules: $(level) at the $(corner) corner with ihp-sg13g2.$(KIT_RULES_$(corner)).magic.rules"; \
		HANDOFF_NAME=$(level) HANDOFF_DB=$(call handoff_db,$(level)) HANDOFF_TECH_LEF=$(KIT)/lef/sg13g2_tech.lef \
			HANDOFF_RULES=$(KIT_RCX)/ihp-sg13g2.$(KIT_RULES_$(corner)).magic.rules HANDOFF_SPEF=$(KIT_RULES_DIR)/$(level)_$(corner).spef \
			$(PNR) $(PNR_FLAGS) flow/scripts/handoff_extract.tcl > $(KIT_RULES_DIR)/$(level)_$(corner).log 2>&1 \
			|| { tail -20 $(KIT_RULES_DIR)/$(level)_$(corner).log; exit 1; };))
	@$(MAKE) --no-print-directory handoff-timing HANDOFF_TIMING=$(KIT_RULES_DIR)/timing HANDOFF_SPEF_DIR=$(KIT_RULES_DIR)

HANDOFF_SIGNOFF_CORNER_slow = slow_1p08V_125C
HANDOFF_SIGNOFF_CORNER_typ = typ_1p20V_25C
HANDOFF_SIGNOFF_CORNER_fast = fast_1p32V_m40C

# Trial integration of two copies, from the hand-off views alone
# The wrapper's layout, GDS and timing read only the files in $(TRIAL_VIEWS) and the kit.
# To run it on another hand-off, such as build/handoff_l128, give TRIAL_VIEWS and a TRIAL folder of
# its own. A copy of this build's hand-off must be named by another path (an absolute one will do),
# because make otherwise rebuilds $(HANDOFF) from the block's layouts.
TRIAL = $(BUILD)/trial-wrapper$(SUFFIX)
TRIAL_VIEWS = $(HANDOFF)
TRIAL_THREADS = 4
TRIAL_MODES = func shift
TRIAL_CORNERS = slow fast
TRIAL_LEFS = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(TRIAL_VIEWS)/bislig_dtl.lef
TRIAL_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
TRIAL_DRC_WALL_S = 5400
TRIAL_LIBS_slow = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TRIAL_LIBS_fast = $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
# The budgets hold exactly for setup at the slow corner and hold at the fast one.
TRIAL_JUDGE_slow = setup
TRIAL_JUDGE_fast = hold
# The views are written with test_mode low and have no path through the reset bypass, so the
# resets in shift are reported apart and not judged. Their bound is met inside the block.
TRIAL_OUTSIDE_func =
TRIAL_OUTSIDE_shift = rst_n presetn
.PHONY: trial-wrapper

$(TRIAL)/bislig_pair.v: $(TRIAL_VIEWS)/bislig_dtl.lef scripts/trial_wrapper.py
	@mkdir -p $(@D)
	@python3 scripts/trial_wrapper.py netlist $< $@

# Floorplan, supply and routes of the wrapper
$(TRIAL)/bislig_pair.def: $(TRIAL)/bislig_pair.v $(TRIAL_VIEWS)/bislig_dtl.lef flow/wrapper/layout.tcl flow/wrapper/settings.tcl
	@echo "trial-wrapper: layout (log in $(TRIAL)/layout.log)"
	@WRAPPER_OUT=$(TRIAL) WRAPPER_LEFS="$(TRIAL_LEFS)" WRAPPER_NETLIST=$< WRAPPER_TOP=bislig_pair \
		WRAPPER_TRACKS=$(KIT)/make_tracks.tcl $(PNR) $(PNR_FLAGS) flow/wrapper/layout.tcl > $(TRIAL)/layout.log 2>&1 \
		|| { tail -20 $(TRIAL)/layout.log; rm -f $@; exit 1; }
	@grep 'All shapes on net' $(TRIAL)/layout.log
	@grep 'Number of violations' $(TRIAL)/layout.log | tail -1

$(TRIAL)/bislig_pair.odb: $(TRIAL)/bislig_pair.def ;

# Wrapper GDS with the hand-off GDS in both copies
$(TRIAL)/bislig_pair.gds: $(TRIAL)/bislig_pair.def $(TRIAL_VIEWS)/bislig_dtl.gds scripts/trial_wrapper.py
	@$(PYTHON_EXE) scripts/trial_wrapper.py gds $< $(TRIAL_VIEWS)/bislig_dtl.gds $@ \
		--lyt $(KIT)/sg13g2.lyt --map $(KIT)/sg13g2.map $(addprefix --lef ,$(KIT)/lef/sg13g2_tech.lef $(TRIAL_VIEWS)/bislig_dtl.lef)

# Kit's main DRC rules on the merged GDS
# The kit's runner gives every one of its parallel decks the density thread count, so that
# count stays at 1 and the decks alone use the cores. It exits 1 when it finds a marker.
$(TRIAL)/drc/status: $(TRIAL)/bislig_pair.gds
	@rm -rf $(@D)
	@echo "trial-wrapper: DRC of the merged GDS on $(TRIAL_THREADS) cores (log in $(TRIAL)/drc.log)"
	@start=$$(date +%s); \
	timeout $(TRIAL_DRC_WALL_S) $(PYTHON_EXE) $(TRIAL_DRC) --path=$(CURDIR)/$< --topcell=bislig_pair \
		--run_dir=$(CURDIR)/$(@D) --mp=$(TRIAL_THREADS) --density_thr=1 \
		--disable_extra_rules > $(TRIAL)/drc.log 2>&1; \
	status=$$?; echo "trial-wrapper: DRC ended with status $$status after $$(( $$(date +%s) - start )) s"; \
	echo $$status > $@

# Judge the markers
# The kit's coefficient SRAM has Metal1 pins off the 5 nm grid in its own layout, and sign-off
# takes the kit's macros as black boxes, so markers inside them are listed and not counted. The
# wrapper adds no fill of its own, so the die's global Activ density (AFil.g) is listed and not
# counted either. The block's own density is judged by sign-off.
TRIAL_DRC_KIT_CELLS = RM_IHPSG13_.*
TRIAL_DRC_UNCOUNTED_RULES = AFil.g

$(TRIAL)/drc.pass: $(TRIAL)/drc/status scripts/trial_wrapper.py
	@rm -f $@
	@python3 scripts/trial_wrapper.py drc $(TRIAL)/drc $(TRIAL)/drc.rst --status $$(cat $<) \
		$(addprefix --uncounted-cell ,$(TRIAL_DRC_KIT_CELLS)) $(addprefix --uncounted-rule ,$(TRIAL_DRC_UNCOUNTED_RULES))
	@touch $@

# Wrapper constraints from the block's standalone constraints
$(TRIAL)/bislig_pair_%.sdc: $(TRIAL_VIEWS)/bislig_dtl_%.sdc scripts/trial_wrapper.py
	@mkdir -p $(@D)
	@python3 scripts/trial_wrapper.py sdc $< $@

# Port slack of the wrapper and of the flat block, and their differences
define trial_timing
$(TRIAL)/ports_wrapper_$(1)_$(2).tsv: $(TRIAL)/bislig_pair.odb $(TRIAL)/bislig_pair_$(1).sdc $(TRIAL_VIEWS)/bislig_dtl_$(2).lib \
		flow/wrapper/timing.tcl flow/scripts/port_slack.tcl
	@echo "trial-wrapper: wrapper timing in mode $(1) at the $(2) corner (log in $(TRIAL)/timing_$(1)_$(2).log)"
	@WRAPPER_MODE=$(1) WRAPPER_CORNER=$(2) WRAPPER_OUT=$(TRIAL) WRAPPER_PORT_SLACK=flow/scripts/port_slack.tcl \
		WRAPPER_LIBS="$(TRIAL_LIBS_$(2)) $(TRIAL_VIEWS)/bislig_dtl_$(2).lib" WRAPPER_DB=$(TRIAL)/bislig_pair.odb \
		WRAPPER_RULES=$(HANDOFF_RULES_typ) WRAPPER_SDC=$(TRIAL)/bislig_pair_$(1).sdc \
		$(PNR) $(PNR_FLAGS) flow/wrapper/timing.tcl > $(TRIAL)/timing_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(TRIAL)/timing_$(1)_$(2).log; rm -f $$@; exit 1; }

$(TRIAL)/ports_view_$(1)_$(2).tsv: $(TRIAL)/ports_wrapper_$(1)_$(2).tsv ;

$(TRIAL)/ports_block_$(1)_$(2).tsv: $(TRIAL_VIEWS)/bislig_dtl_$(1).sdc $(addprefix $(TRIAL_VIEWS)/,bislig_dtl.v dtl_corr.v bislig_dtl_$(2).spef dtl_corr_$(2).spef) \
		flow/wrapper/block_timing.tcl flow/scripts/port_slack.tcl
	@mkdir -p $(TRIAL)
	@echo "trial-wrapper: flat block timing in mode $(1) at the $(2) corner (log in $(TRIAL)/block_$(1)_$(2).log)"
	@WRAPPER_MODE=$(1) WRAPPER_CORNER=$(2) WRAPPER_VIEWS=$(TRIAL_VIEWS) WRAPPER_PORT_SLACK=flow/scripts/port_slack.tcl \
		WRAPPER_LIBS="$(HANDOFF_LIBS_$(2))" WRAPPER_SDC=$(TRIAL_VIEWS)/bislig_dtl_$(1).sdc WRAPPER_PORTS=$$@ \
		$(PNR) $(PNR_FLAGS) flow/wrapper/block_timing.tcl > $(TRIAL)/block_$(1)_$(2).log 2>&1 \
		|| { tail -20 $(TRIAL)/block_$(1)_$(2).log; rm -f $$@; exit 1; }

$(TRIAL)/compare_$(1)_$(2).pass: $(addprefix $(TRIAL)/ports_,block_$(1)_$(2).tsv view_$(1)_$(2).tsv wrapper_$(1)_$(2).tsv) \
		scripts/trial_wrapper.py
	@rm -f $$@
	@python3 scripts/trial_wrapper.py compare $$(wordlist 1,3,$$^) $(TRIAL)/compare_$(1)_$(2).tsv --label "$(1) $(2)" \
		--judge $(TRIAL_JUDGE_$(2)) --limit-ps $(ARCS_LIMIT_PS) $(addprefix --outside ,$(TRIAL_OUTSIDE_$(1))) \
		> $(TRIAL)/compare_$(1)_$(2).txt; status=$$$$?; cat $(TRIAL)/compare_$(1)_$(2).txt; test $$$$status -eq 0
	@touch $$@
endef
$(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(eval $(call trial_timing,$(mode),$(corner)))))

trial-wrapper: PNR_THREADS = $(TRIAL_THREADS)
trial-wrapper: $(foreach mode,$(TRIAL_MODES),$(foreach corner,$(TRIAL_CORNERS),$(TRIAL)/compare_$(mode)_$(corner).pass)) \
		$(TRIAL)/drc.pass
	@echo "trial-wrapper: PASS, layout, timing and DRC of two copies from the hand-off views"

# Metal-only ECO trial on the spare cells, at both levels of the 120-lag build
# The base layouts are named by their full paths, so that make takes them as they are and
# never starts a layout stage of $(BUILD) from here.
ECO_TRIAL = $(BUILD)/eco-trial
ECO_TRIAL_LEVELS = dtl_corr bislig_dtl
ECO_CHANGES = flow/eco/trial
ECO_SCRIPTS = $(addprefix flow/eco/,eco_procs.tcl eco_patch.tcl eco_route.tcl eco_splice.tcl)
ECO_VARIANT = eco
ECO_THREADS = 4
ECO_SIGNOFF_CHECKS = drc,lvs,antenna,timing
ECO_SIGNOFF_JUDGED = drc lvs antenna corners parasitics slack clocks electrical sdc constrained exceptions
ECO_MODES = func shift
ECO_CORNERS = slow_1p08V_125C fast_1p32V_m40C
ECO_LIBS_dtl_corr_slow_1p08V_125C = $(FLAT_LIBS_slow_1p08V_125C)
ECO_LIBS_dtl_corr_fast_1p32V_m40C = $(FLAT_LIBS_fast_1p32V_m40C)
ECO_LIBS_bislig_dtl_slow_1p08V_125C = $(FLAT_LIBS_slow_1p08V_125C) $(PARTITION_VIEWS)/dtl_corr_slow.lib
ECO_LIBS_bislig_dtl_fast_1p32V_m40C = $(FLAT_LIBS_fast_1p32V_m40C) $(PARTITION_VIEWS)/dtl_corr_fast.lib
eco_base = $(CURDIR)/$(BUILD)/$(1)
eco_results = $(CURDIR)/$(ECO_TRIAL)/$(1)/orfs/results/ihp-sg13g2/$(1)/$(ECO_VARIANT)
eco_orfs = $(call orfs,$(1)) WORK_HOME=$(CURDIR)/$(ECO_TRIAL)/$(1)/orfs FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_THREADS)
.PHONY: eco-trial eco-trial-lags

eco-trial-lags:
	@[ "$(LAGS)" = 120 ] || { echo "eco-trial: the trial is of the 120-lag build"; exit 1; }

# Fill rules of each layer alone, to fill one layer again around new wires
$(ECO_TRIAL)/fill-rules/rules.done: flow/fill.json
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
		[json.dump(dict(rules, layers={name: layer}), open(f"{sys.argv[2]}/{name}.json", "w"), indent=2) for name, layer in rules["layers"].items()]' \
		$< $(@D)
	@touch $@

# Patched RTL of a level, in a copy of the sources
$(ECO_TRIAL)/%/src/patched: $(ECO_CHANGES)/%.patch $(wildcard rtl/*.sv)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/rtl
	@patch -s -p1 -d $(@D) < $<
	@echo "eco-trial: $* RTL patched with $<"
	@touch $@

# One router session of the ECO, run by the open flow in the trial's variant
# Arguments: level, step
define eco_step
	@echo "eco-trial: $(1) $(2) (log in $(ECO_TRIAL)/$(1)/eco_$(2).log)"
	@$(call eco_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/eco/eco_$(2).tcl RUN_LOG_NAME_STEM=eco_$(2) \
		ECO_BASE=$(call results,$(1))/6_final.odb ECO_CHANGE=$(CURDIR)/$(ECO_CHANGES)/$(1).tcl ECO_OUT=$(CURDIR)/$(ECO_TRIAL)/$(1)/eco \
		ECO_FILL_RULES_DIR=$(CURDIR)/$(ECO_TRIAL)/fill-rules > $(ECO_TRIAL)/$(1)/eco_$(2).log 2>&1 \
		|| { tail -20 $(ECO_TRIAL)/$(1)/eco_$(2).log; exit 1; }
	@grep "^eco: .*\(taken\|in all\|drawn\)" $(ECO_TRIAL)/$(1)/eco_$(2).log || true

endef

# ECO of a level: the change, the routing of its nets alone, the new wiring spliced into the
# database with the fill drawn again where it needs room, then the flow's final report and GDS
# The final steps run one after the other, because under make -j the GDS merge started before
# the final DEF was written.
$(ECO_TRIAL)/%/final.def: $(CURDIR)/$(BUILD)/%/final.def $(ECO_CHANGES)/%.tcl $(ECO_SCRIPTS) $(ECO_TRIAL)/fill-rules/rules.done
	@rm -rf $(ECO_TRIAL)/$*/orfs $(ECO_TRIAL)/$*/eco
	@mkdir -p $(ECO_TRIAL)/$*/eco $(call eco_results,$*)
	@cp $(call results,$*)/5_route.sdc $(call eco_results,$*)/5_route.sdc
	$(foreach step,patch route splice,$(call eco_step,$*,$(step)))
	@test -s $(call eco_results,$*)/6_1_fill.odb
	@echo "eco-trial: $* final report and GDS (log in $(ECO_TRIAL)/$*/eco_final.log)"
	@$(call eco_orfs,$*) -j1 do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds > $(ECO_TRIAL)/$*/eco_final.log 2>&1 \
		|| { tail -20 $(ECO_TRIAL)/$*/eco_final.log; exit 1; }
	@cp $(call eco_results,$*)/6_final.gds $(ECO_TRIAL)/$*/final.gds
	@python3 scripts/gds_dates.py $(ECO_TRIAL)/$*/final.gds
	@cp $(call eco_results,$*)/6_final.def $@
	@touch $(ECO_TRIAL)/$*/final.gds

$(ECO_TRIAL)/%/final.gds: $(ECO_TRIAL)/%/final.def ;

# Equivalence of the ECO netlist to the patched RTL, with the spares that it left unused taken out
$(ECO_TRIAL)/%/equiv.pass: $(ECO_TRIAL)/%/final.def $(ECO_TRIAL)/%/src/patched
	@rm -f $@
	@CHECK_DB=$(call eco_results,$*)/6_final.odb CHECK_SDC=$(call sdc,$*) CHECK_LIBS="$(call setting,LIBS,$*)" \
		CHECK_OUT=$(ECO_TRIAL)/$*/netlist $(PNR) $(PNR_FLAGS) $(FLOW_CHECK_TCL) > $(ECO_TRIAL)/$*/netlist.log 2>&1 \
		|| { tail -20 $(ECO_TRIAL)/$*/netlist.log; exit 1; }
	@grep "unused spare" $(ECO_TRIAL)/$*/netlist.log
	@EQUIV="$(EQUIV)" SYNTH_REF="$(SYNTH_REF)" python3 $(EQUIV_RUN) --top $* --netlist $(ECO_TRIAL)/$*/netlist.equiv.v \
		--out $(ECO_TRIAL)/$*/equiv --threads $(ECO_THREADS) --wall $(EQUIV_WALL_S) $(addprefix --lib ,$(call setting,LIBS,$*)) \
		$(addprefix --blackbox ,$(call setting,BOXES,$*)) $(addprefix --clock ,$(call setting,CLOCKS,$*)) --hold scan_en=0 --drop scan_out \
		$(addprefix $(ECO_TRIAL)/$*/src/,$(call sources,$*))
	@touch $@

# Base layers of the ECO GDS against this build's GDS, which must not differ
$(ECO_TRIAL)/%/xor.pass: $(ECO_TRIAL)/%/final.gds $(CURDIR)/$(BUILD)/%/final.gds
	@rm -f $@
	@$(PYTHON_EXE) scripts/gds_base_xor.py --top $* --threads $(ECO_THREADS) --report $(ECO_TRIAL)/$*/xor.txt \
		$(call eco_base,$*)/final.gds $(ECO_TRIAL)/$*/final.gds
	@touch $@

# Sign-off's decks, antennas and timing on the ECO layout, each of which must pass
# The top's LVS needs a run of the partition's decks on the GDS that it takes in.
eco_signoff = rm -rf $(ECO_TRIAL)/signoff/$(1); mkdir -p $(ECO_TRIAL)/signoff; \
	echo "eco-trial: sign-off of $(2) with $(3) (log in $(ECO_TRIAL)/signoff/$(1).log)"; \
	$(SIGNOFF) run $(2) --only $(3) -j $(ECO_THREADS) --out $(ECO_TRIAL)/signoff/$(1) > $(ECO_TRIAL)/signoff/$(1).log 2>&1; \
	tail -1 $(ECO_TRIAL)/signoff/$(1).log; \
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
		failed = [name + " " + checks.get(name, {}).get("status", "not run") for name in sys.argv[2:] \
			if checks.get(name, {}).get("status") not in ("pass", "n/a")]; \
		print("eco-trial: " + ("FAILED: " + ", ".join(failed) if failed else "passed: " + " ".join(sys.argv[2:]))); \
		sys.exit(bool(failed))' $(ECO_TRIAL)/signoff/$(1)/report.json $(4)

$(ECO_TRIAL)/signoff/dtl_corr-base/report.json: $(call eco_base,dtl_corr)/final.gds
	@$(call eco_signoff,dtl_corr-base,signoff/dtl_corr.toml,drc$(comma)lvs,drc lvs)

$(ECO_TRIAL)/%/signoff.pass: $(ECO_TRIAL)/%/final.gds $(ECO_CHANGES)/%.toml
	@rm -f $@
	@$(call eco_signoff,$*,$(ECO_CHANGES)/$*.toml,$(ECO_SIGNOFF_CHECKS),$(ECO_SIGNOFF_JUDGED))
	@touch $@

$(ECO_TRIAL)/bislig_dtl/signoff.pass: $(ECO_TRIAL)/signoff/dtl_corr-base/report.json

# Slack of the paths through the changed nets, from sign-off's netlist and parasitics of the ECO
$(ECO_TRIAL)/%/paths.txt: $(ECO_TRIAL)/%/signoff.pass flow/eco/eco_paths.tcl
	@rm -f $@
	@$(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),\
		ECO_MODE=$(mode) ECO_CORNER=$(corner) ECO_TOP=$* ECO_LIBS="$(ECO_LIBS_$*_$(corner))" ECO_SIGNOFF=$(ECO_TRIAL)/signoff/$* \
		ECO_SDC=$(CURDIR)/$(call sdc,$*) ECO_NETS=$(ECO_TRIAL)/$*/eco/changed_nets.txt ECO_REPORT=$(ECO_TRIAL)/$*/paths_$(mode)_$(corner) \
		$(PNR) $(PNR_FLAGS) flow/eco/eco_paths.tcl > $(ECO_TRIAL)/$*/paths_$(mode)_$(corner).log 2>&1 \
		|| { tail -20 $(ECO_TRIAL)/$*/paths_$(mode)_$(corner).log; exit 1; };))
	@cat $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(ECO_TRIAL)/$*/paths_$(mode)_$(corner).tsv)) > $@
	@grep -h "^eco-paths: .* through" $(ECO_TRIAL)/$*/paths_*.log

# Directed simulation of each trial change, on the patched RTL and then on rtl/
# The run on rtl/ must reach the testbench's own FAIL line with errors counted, which shows that
# its checks see the change. A run that ends any other way fails the target.
ECO_SIM = $(BUILD)/eco-trial-sim
ECO_SIM_TOP_dtl_corr = dtl_corr_readout_tb
ECO_SIM_TOP_bislig_dtl = dtl_regs_held_tb
ECO_SIM_RTL_dtl_corr = dtl_pkg.sv dtl_corr_readout.sv
ECO_SIM_RTL_bislig_dtl = dtl_pkg.sv dtl_sync.sv dtl_reset_sync.sv dtl_apb_slave.sv dtl_regs.sv
ECO_SIM_LINE_PASS = ECO CHECK PASS ([1-9][0-9]* checks, 0 errors)
ECO_SIM_LINE_FAIL = ECO CHECK FAIL ([1-9][0-9]* checks, [1-9][0-9]* errors)
ECO_SIM_STATUS_PASS = -eq
ECO_SIM_STATUS_FAIL = -ne
.PHONY: eco-trial-sim

# One run of a level's testbench
# Arguments: level, run, RTL folder, verdict that the run must end with (PASS or FAIL)
define eco_sim_run
	@rm -rf $(ECO_SIM)/$(1)/$(2) && mkdir -p $(ECO_SIM)/$(1)/$(2)
	@printf '%s\n' $(addprefix $(3)/,$(ECO_SIM_RTL_$(1))) tests/eco_trial/$(ECO_SIM_TOP_$(1)).sv > $(ECO_SIM)/$(1)/$(2)/files.f
	@echo "eco-trial-sim: $(ECO_SIM_TOP_$(1)) on $(3), must end in $(4) (log in $(ECO_SIM)/$(1)/$(2)/run.log)"
	@{ $(call sim_rtl,$(ECO_SIM)/$(1)/$(2)/files.f,$(ECO_SIM_TOP_$(1))); echo $$? > $(ECO_SIM)/$(1)/$(2)/status; } 2>&1 \
		| tee $(ECO_SIM)/$(1)/$(2)/run.log
	@status=$$(cat $(ECO_SIM)/$(1)/$(2)/status); \
		[ "$$status" $(ECO_SIM_STATUS_$(4)) 0 ] && grep -qx "$(ECO_SIM_LINE_$(4))" $(ECO_SIM)/$(1)/$(2)/run.log \
		&& echo "eco-trial-sim: $(1) $(2) ended in $(4) as required (exit $$status)" \
		|| { echo "eco-trial-sim: FAILED, $(1) $(2) did not end in its own $(4) line (exit $$status)"; exit 1; }

endef

eco-trial-sim: $(foreach level,$(ECO_TRIAL_LEVELS),$(ECO_TRIAL)/$(level)/src/patched)
	$(foreach level,$(ECO_TRIAL_LEVELS),$(call eco_sim_run,$(level),patched,$(ECO_TRIAL)/$(level)/src/rtl,PASS)$(call eco_sim_run,$(level),base,rtl,FAIL))
	@echo "eco-trial-sim: PASS, both trial changes pass their testbenches, which fail on rtl/"

eco-trial: PNR_THREADS = $(ECO_THREADS)
eco-trial: eco-trial-lags $(foreach level,$(ECO_TRIAL_LEVELS),$(addprefix $(ECO_TRIAL)/$(level)/,equiv.pass xor.pass signoff.pass paths.txt))
	@echo "eco-trial: PASS, equivalence, base-layer XOR and sign-off's decks, antennas and timing at both levels"

# Pictures of the placed and routed levels that exist
pictures:
	python3 scripts/layout_pictures.py $(LEVELS)

# Equivalence of the last netlist of a stage with the RTL
prove = EQUIV="$(EQUIV)" SYNTH_REF="$(SYNTH_REF)" python3 $(EQUIV_RUN) --top $(call module,$(1)) --netlist $(2) --out $(BUILD)/$(1)/equiv/$(3) \
	--stages $(BUILD)/$(1)/stages --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(addprefix --lib ,$(call setting,LIBS,$(1))) \
	$(addprefix --blackbox ,$(call setting,BOXES,$(1))) $(addprefix --clock ,$(call setting,CLOCKS,$(1))) $(addprefix --define ,$(DEFINES)) \
	$(4) $(call sources,$(1))

$(BUILD)/%/equiv-synth.pass: $(BUILD)/%/synth.v
	@$(call prove,$*,$<,synth,)
	@touch $@

$(BUILD)/%/equiv-gp.pass: $(BUILD)/%/gp.def
	@$(call prove,$*,$(BUILD)/$*/gp.equiv.v,gp,--hold scan_en=0 --drop scan_out)
	@touch $@

$(BUILD)/%/equiv-place.pass: $(BUILD)/%/place.def
	@$(call prove,$*,$(BUILD)/$*/place.equiv.v,place,--hold scan_en=0 --drop scan_out)
	@touch $@

# The routed netlist, which sign-off's own comparison proves only in part at the top
$(BUILD)/%/equiv-route.pass: $(BUILD)/%/eco.def
	@$(call prove,$*,$(BUILD)/$*/$(if $(filter $*,$(ECO_LEVELS)),eco,route).equiv.v,route,--hold scan_en=0 --drop scan_out)
	@touch $@

equiv-routed: $(BUILD)/$(PART)/equiv-route.pass views
	@$(MAKE) --no-print-directory $(BUILD)/$(TOP)/equiv-route.pass

equiv: equiv-$(PART)
equiv-$(PART): $(BUILD)/$(PART)/equiv-place.pass
equiv-$(TOP): $(BUILD)/$(TOP)/equiv-synth.pass

# Mutants that no run of the testbench can show, proved equal to the RTL at the ports
# Each proof starts from two ticks of reset and then leaves every input free but the test
# ports, which the testbench holds at 0. The site is the partition behind the top's reset
# synchronizer and transport registers, and the paced site adds the top's period controller.
# A mutant that sign-off catches must fail, to show that the same job can find a difference.
MUTANT_DIR = $(BUILD)/mutants$(SUFFIX)
MUTANT_DEFINES = $(addprefix --define ,$(DEFINES))
PROOF_SRAM = tb/proof/$(BANK_SRAM).v
SITE_SOURCES = $(call sources,$(PART)) rtl/dtl_reset_sync.sv rtl/dtl_corr_link.sv tb/proof/dtl_corr_site.sv
PACED_SOURCES = $(SITE_SOURCES) rtl/dtl_period_ctrl.sv tb/proof/dtl_corr_paced.sv
MUTANT_PROOFS = corr-1 corr-96 top-93 caught-corr-28 caught-site-4
MUTANT_OPEN = open-corr-104 open-corr-110 open-top-96 open-top-110 unchanged-model caught-model-107
.PHONY: mutant-open $(MUTANT_PROOFS) $(MUTANT_OPEN)

mutant = $(MUTANT_LIMIT) EQUIV="$(EQUIV)" SYNTH="$(SYNTH)" SYNTH_REF="$(SYNTH_REF)" FLATTEN="$(FLATTEN)" python3 $(EQUIV_MUTANT) \
	--out $(MUTANT_DIR)/$@ --lib $(CELL_LIB) --model $(PROOF_SRAM) --clock clk --reset rst_n=0 \
	--hold test_mode=0 --hold scan_en=0 --threads $(MUTANT_THREADS) --wall $(MUTANT_WALL_S) $(MUTANT_DEFINES) $(1)
corr = $(call mutant,--top dtl_corr $(1) $(call sources,$(PART)))
site = $(call mutant,--top dtl_corr_site $(1) $(SITE_SOURCES))
paced = $(call mutant,--top dtl_corr_paced $(1) $(PACED_SOURCES))

mutant-proofs: $(MUTANT_PROOFS)

corr-1:
	@$(call corr,--mutate 'never_reset:g_group[14].u_group.sweep_index' --blackbox $(BANK_SRAM))
corr-96:
	@$(call site,--mutate 'condition_on:u_corr.u_readout.rd_data:u_corr.u_readout.capture_pending' --blackbox $(BANK_SRAM))
top-93:
	@$(call corr,--mutate 'never_reset:g_group[4].u_group.sweep_hit' --blackbox $(BANK_SRAM))
caught-corr-28:
	@$(call corr,--mutate 'never_reset:g_group[2].u_group.g_lag[1].u_lag.imaginary_count' --blackbox $(BANK_SRAM) --expect different)
caught-site-4:
	@$(call site,--mutate 'stuck_one:u_corr.u_readout.read_bank' --blackbox $(BANK_SRAM) --expect different)

# Survivors whose proofs still end undecided, with the macro model built in where the mutant
# reaches a macro's pins, and the checks of the model's job
mutant-open: $(MUTANT_OPEN)

open-corr-104:
	@$(call site,--mutate 'never_reset:u_corr.u_readout.read_enable')
open-corr-110:
	@$(call site,--mutate 'never_reset:u_corr.u_sweep.read_enable')
open-top-96:
	@$(call site,--mutate 'never_reset:u_corr.broadcast_valid' --blackbox $(BANK_SRAM))
open-top-110:
	@$(call paced,--mutate 'stuck_one:u_site.u_corr.u_sweep.value_enable')
unchanged-model:
	@$(call corr,--mutate none)
caught-model-107:
	@$(call corr,--mutate 'stuck_one:u_sweep.write_bank' --expect different)

# Second attempts at the four open survivors on at most 4 threads, the checker's stopped at 20
# minutes and the inductions at 40
# Partition mutants 104 and 110 sit in all four partitions, and the top ties sweep_rev to 0 in
# u_corr0 and u_corr2 and to 1 in u_corr1 and u_corr3, so the induction leaves it free.
RETRY_THREADS = 4
RETRY_WALL_S = 1200
MUTANT_RETRY = retry-corr-104 retry-corr-110 retry-top-96 retry-top-110
.PHONY: mutant-retry mutant-settled $(MUTANT_RETRY) caught-induct-4

mutant-retry: caught-induct-4 $(MUTANT_RETRY)

# The attempts that settle their mutants, with the caught one, which make signoff runs
# Partition mutants 104 and 110 (the readout's and the sweep's read_enable never reset) do not
# exist in the RTL since those registers have no reset, and the invariants of top mutant 110
# state the sweep's registers in reset as they stood with a reset, so these three jobs run at
# commit 9411835 alone.
MUTANT_SETTLED = caught-induct-4 retry-top-96
mutant-settled: $(MUTANT_SETTLED)

# Induction on a miter of the site and its mutant, strengthened by the invariants in
# tb/proof/*.inv. Both designs share one memory for each bank, written from the golden's pins,
# which the miter asserts equal to the mutant's. The caught mutant runs as a bounded check,
# because the induction's own base case is only 3 steps deep, and must fail on the register
# that shows its change, not on any other assertion.
# The clock gate invariants are written for every gate of every group of 8 lags, so their count
# follows LAGS: a gate serves one part of two lags in the 120-lag build and of one lag otherwise,
# as rtl/dtl_pkg.sv sets GATE_LAGS.
INDUCT_SOURCES = $(SITE_SOURCES) tb/models/sg13g2_slgcp_1.v
INDUCT_GROUPS = $(shell expr $(LAGS) / 8)
INDUCT_SPANS = $(if $(filter 120,$(LAGS)),4,8)
INDUCT_WORDS = $(shell expr 2 \* $(LAGS))
# Each induction has 40 minutes. With an invariant for every counter gate, top mutant 110's took
# 734 s at 128 lags (299 invariants) beside other runs, and ran past a 20-minute wall once while
# the machine carried about twice as many jobs as cores.
INDUCT_WALL_S = 2400
induct_job = FLATTEN="$(FLATTEN)" PROVER="$(PROVER)" timeout $(INDUCT_WALL_S) python3 scripts/mutant_induct.py \
	--out $(MUTANT_DIR)/$@ --box $(BANK_SRAM) --box-model $(PROOF_SRAM) --reset rst_n=0 --hold test_mode=0 --hold scan_en=0 \
	--depth 3 --wall $(shell expr $(INDUCT_WALL_S) - 30) $(MUTANT_DEFINES) --count group=$(INDUCT_GROUPS) --count span=$(INDUCT_SPANS) --let words=$(INDUCT_WORDS) $(1)
induct = $(call induct_job,--top dtl_corr_site --pair tb/proof/sram_pair.v --invariants tb/proof/site_gates.inv $(1) $(INDUCT_SOURCES))

retry-corr-104:
	@$(call induct,--mutate 'never_reset:u_corr.u_readout.read_enable' --invariants tb/proof/site_banks.inv --invariants tb/proof/corr_104.inv)
retry-corr-110:
	@$(call induct,--mutate 'never_reset:u_corr.u_sweep.read_enable' --invariants tb/proof/site_banks.inv --invariants tb/proof/corr_110.inv)
retry-top-96:
	@$(call induct,--mutate 'never_reset:u_corr.broadcast_valid' --pins --invariants tb/proof/top_96.inv)
caught-induct-4:
	@$(call induct,--mutate 'stuck_one:u_corr.u_readout.read_bank' --invariants tb/proof/site_banks.inv --mode bmc --depth 40 --expect different \
	--found u_corr.u_readout.capture_bank)

# Third attempt at top mutant 110: induction on the paced site, with sweep_rev held at 0 as the
# top ties it in u_corr2. The banks keep a stale bit for each word that the mutant's extra writes
# leave apart from the golden's, and the invariants in tb/proof/top_110.inv show that the first
# pass clears them before any read that reaches an output. The site's count of edges since the
# main reset dates these words.
# Caught partition mutant 107 (u_sweep.write_bank stuck at 1) shows that the stale bits can
# carry a difference to a read of the bank.
AGED_SOURCES = $(SITE_SOURCES) rtl/dtl_period_ctrl.sv tb/proof/dtl_corr_aged.sv tb/models/sg13g2_slgcp_1.v
aged = $(call induct_job,--top dtl_corr_aged --pair tb/proof/sram_stale_pair.v --hold sweep_rev=0 \
	--invariants tb/proof/aged_site.inv $(1) $(AGED_SOURCES))
.PHONY: induct-top-110 caught-stale-107

induct-top-110:
	@$(call aged,--mutate 'stuck_one:u_site.u_corr.u_sweep.value_enable' --invariants tb/proof/top_110.inv)
caught-stale-107:
	@$(call aged,--mutate 'stuck_one:u_site.u_corr.u_sweep.write_bank' --mode bmc --depth 40 --expect different \
	--found 'u_site.u_corr.g_bank[1].u_bank.macro_data')

# The equivalence checker on the paced site, with sweep_rev held at 0 as the top ties it in
# u_corr2. A first pass that turns round halfway leaves stale words unwritten, which no run of
# the top can do.
retry-top-110: MUTANT_THREADS = $(RETRY_THREADS)
retry-top-110: MUTANT_WALL_S = $(shell expr $(RETRY_WALL_S) - 60)
retry-top-110: MUTANT_LIMIT = timeout $(RETRY_WALL_S) env
retry-top-110:
	@$(call paced,--mutate 'stuck_one:u_site.u_corr.u_sweep.value_enable' --hold sweep_rev=0)

# Current density of each level's supply grid, clock nets and sign broadcast, from the
# currents and activity that sign-off wrote, against the technology LEF's DC limits
CURRENT_DIR = $(BUILD)/current-density$(SUFFIX)
.PHONY: current-density current-density-test power-breakdown

current-density:
	@mkdir -p $(CURRENT_DIR)
	@failed=0; for level in $(LEVELS); do \
		python3 scripts/check_current_density.py $(BUILD)/signoff/$$level $$level --out $(CURRENT_DIR) \
			> $(CURRENT_DIR)/$$level.log 2>&1 || failed=1; \
		tail -1 $(CURRENT_DIR)/$$level.log; \
	done; \
	[ $$failed -eq 0 ]

# The check on small fixtures, which must pass on the good one and fail on each bad one
current-density-test:
	@bash tests/current_density/run.sh

# Base layer XOR on small fixtures, where a moved base shape must fail
.PHONY: base-xor-test

base-xor-test:
	@PYTHON_EXE=$(PYTHON_EXE) bash tests/gds_xor/run.sh $(BUILD)/base-xor-test

# Stricter antenna check of each level's GDS, with the kit's deck changed so that a diode
# protects a gate only on the layers at and above the one that joins it (sign-off's closing
# notes, ihp-sg13g2). It runs on one thread a level and takes 5 to 30 minutes.
ANTENNA_DIR = $(BUILD)/antenna-strict$(SUFFIX)
ANTENNA_WALL_S = 5400
.PHONY: antenna-strict antenna-strict-test $(addprefix antenna-strict-,$(LEVELS))

antenna-strict: $(addprefix antenna-strict-,$(LEVELS))

$(addprefix antenna-strict-,$(LEVELS)): antenna-strict-%:
	@$(PYTHON_EXE) scripts/antenna_strict.py run $(BUILD)/$*/final.gds --top $(call module,$*) --out $(ANTENNA_DIR)/$* \
		--threads 1 --timeout $(ANTENNA_WALL_S)

# The same deck on a gate whose diode only a higher metal reaches, which must fail, and on the
# same gate with its diode on Metal1, which must pass
antenna-strict-test:
	@PYTHON_EXE=$(PYTHON_EXE) bash tests/antenna_strict/run.sh $(BUILD)/antenna-strict-test

# Power of both levels by unit and kind, from sign-off's power check, and each level's power
# against its target in the specification (doc/specification.rst, section "Power")
POWER_DIR = $(BUILD)/power$(SUFFIX)
POWER_TARGET_MW_dtl_corr = 32.1
POWER_TARGET_MW_bislig_dtl = 160.7
POWER_TARGET_MW_dtl_corr_l128 = 33.7
POWER_TARGET_MW_bislig_dtl_l128 = 166.9

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@$(foreach level,$(LEVELS),python3 -c 'import json, sys; level, target = sys.argv[1], float(sys.argv[3]); \
		power = json.load(open(sys.argv[2]))["figures"]["power_mw"]; \
		print(f"power: {level} {power:.2f} mW, target at most {target} mW, " + ("met" if power <= target else "MISSED")); \
		sys.exit(power > target)' $(level) $(BUILD)/signoff/$(level)/report.json $(POWER_TARGET_MW_$(level)) &&) true
	python3 scripts/power_breakdown.py $(BUILD)/signoff/$(PART) --tsv $(POWER_DIR)/$(PART).tsv > $(POWER_DIR)/$(PART).txt
	python3 scripts/power_breakdown.py $(BUILD)/signoff/$(TOP) --top-partition-power $(BUILD)/signoff/$(PART) \
		--tsv $(POWER_DIR)/$(TOP).tsv > $(POWER_DIR)/$(TOP).txt
	@echo "power-breakdown: tables in $(POWER_DIR)"

# Power estimate of a level's globally routed layout, with wires estimated from the placement
# and the workload's activity. Sign-off's power check, run on the stage's DEF, simulates that
# netlist on the workload and writes the activity, and then stops at extraction, since the DEF
# has no wires yet; the estimate takes the activity from there.
ESTIMATE_DIR = $(BUILD)/estimate
ESTIMATE_STAGE = grt
ESTIMATE_LIBS = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM)/lib/$(BANK_SRAM)_typ_1p20V_25C.lib \
	$(KIT)/lib/$(COEF_SRAM)_typ_1p20V_25C.lib $(wildcard $(PARTITION_VIEWS)/dtl_corr_typ.lib)
ESTIMATE_LEFS = $(call setting,LEFS,$(1))
.PHONY: $(addprefix power-estimate-,$(LEVELS))

$(addprefix power-estimate-,$(LEVELS)): power-estimate-%: $(BUILD)/%/$(ESTIMATE_STAGE).def
	@mkdir -p $(ESTIMATE_DIR)
	@sed -e 's|^include|name = "$*_$(ESTIMATE_STAGE)"\ninclude|' -e 's|^def = .*|def = "$<"|' -e '/^gds = /d' \
		signoff/$*.toml > $(ESTIMATE_DIR)/$*.toml
	@-$(SIGNOFF) run $(ESTIMATE_DIR)/$*.toml --only power -j 4 --out $(ESTIMATE_DIR)/$* > $(ESTIMATE_DIR)/$*.activity.log 2>&1
	@test -s $(ESTIMATE_DIR)/$*/activity/activity.tcl || { echo "power-estimate: no activity for $*"; exit 1; }
	@ESTIMATE_LIBS="$(ESTIMATE_LIBS)" ESTIMATE_LEFS="$(call ESTIMATE_LEFS,$*)" ESTIMATE_DEF=$< \
		ESTIMATE_ACTIVITY=$(ESTIMATE_DIR)/$*/activity/activity.tcl \
		openroad -no_init -no_splash -threads 4 -exit flow/scripts/power_estimate.tcl > $(ESTIMATE_DIR)/$*.txt 2>&1 \
		|| { tail -5 $(ESTIMATE_DIR)/$*.txt; exit 1; }
	@grep -A10 "^Group" $(ESTIMATE_DIR)/$*.txt | grep -E "^(Sequential|Combinational|Clock|Macro|Total) "
	@grep "^estimate:" $(ESTIMATE_DIR)/$*.txt

# Port budgets of the partition on every crossing
budgets:
	python3 scripts/check_budgets.py --partition signoff/$(PART).toml

# Pin assignment of the partition in the four placed contexts of the routed top
check-contexts:
	python3 scripts/check_contexts.py $(BUILD)/$(TOP)/final.def --lef $(PARTITION_VIEWS)/dtl_corr.lef

# Early sign-off of constraints: the partition as CI places it, the top as synthesized
early: $(addprefix early-,$(LEVELS))
early-$(PART): $(BUILD)/$(PART)/gp.def
	$(SIGNOFF) run signoff/$(PART).toml --early $< --out $(BUILD)/signoff-early/$(PART)
early-$(TOP): $(BUILD)/$(TOP)/synth.v
	$(SIGNOFF) run signoff/$(TOP).toml --early $< --out $(BUILD)/signoff-early/$(TOP)

# Registers that change between clock edges behind the SRAM pins, in the synthesized netlists
# The check follows every SRAM input pin back through logic and through the data, clear and preset
# inputs of the clk registers. At the top, the partitions' inputs are checked like SRAM pins, rst_n and
# presetn change between edges, the first assertion stage of the main reset generator samples a reset
# synchronizer by design, and the second holds the core reset while the release stages fall. A
# partition's rst_n is the top's core reset, which the top's check follows, and its outputs are checked
# like SRAM pins, since the top's check takes them as they are.
SRAM_RESET_LIBS = $(CELL_LIB) $(BANK_VIEWS) $(COEF_VIEWS)
SRAM_RESET_MODE = --constant test_mode=0 --constant scan_en=0 --clock clk
SRAM_RESET_OPTIONS_dtl_corr = $(SRAM_RESET_MODE) --endpoint-outputs
SRAM_RESET_OPTIONS_bislig_dtl = $(SRAM_RESET_MODE) --async-input rst_n --async-input presetn --endpoint-cell dtl_corr \
	--synchronizer 'u_main_reset.u_assertion.stage?0?*' --mask 'u_main_reset.u_assertion.stage?1?*'
.PHONY: check-sram-resets sram-resets-test reset-writes-test $(addprefix check-sram-resets-,$(LEVELS))

check-sram-resets: $(addprefix check-sram-resets-,$(LEVELS))
$(addprefix check-sram-resets-,$(LEVELS)): check-sram-resets-%: $(BUILD)/%/synth.v
	python3 scripts/check_sram_resets.py $< $(SRAM_RESET_LIBS) $(call setting,SRAM_RESET_OPTIONS,$*) \
		--report $(BUILD)/$*/sram_resets.txt

# The same check on small netlists (tests/sram_resets/make_fixtures.py): each must give its exit status
# Arguments: fixture, expected exit status, options
define sram_resets_case
	@status=0; python3 scripts/check_sram_resets.py tests/sram_resets/$(1).v $(SRAM_RESET_LIBS) --async-input rst_n \
		$(3) || status=$$?; \
	if [ $$status -ne $(2) ]; then echo "sram-resets-test: $(1).v $(3) gave exit $$status, not $(2)"; exit 1; fi
endef

sram-resets-test:
	$(call sram_resets_case,clocked,0,)
	$(call sram_resets_case,cleared,1,)
	$(call sram_resets_case,behind,1,)
	$(call sram_resets_case,synchronized,0,--constant test_mode=0 --synchronizer 'sync.first' --mask 'sync.second')
	$(call sram_resets_case,synchronized,1,--constant test_mode=0 --synchronizer 'sync.first')
	$(call sram_resets_case,synchronized,1,--constant test_mode=0 --mask 'sync.second')
	$(call sram_resets_case,synchronized,1,--synchronizer 'sync.first' --mask 'sync.second')
	@echo "sram-resets-test: PASS, the enable cleared by rst_n, the one behind such a register and the synchronized" \
		"reset without its mask, without its synchronizer or with the bypass free fail the check, and the clocked" \
		"and synchronized ones pass"

# The check of SRAM writes after the core's entry into reset on small netlists
# (tests/reset_writes/make_fixtures.py): each must give its exit status
# Arguments: fixture, list of the outputs that reach the judged registers late, list of the other
# registers that miss the first edge, judged registers, expected exit status
define reset_writes_case
	@status=0; python3 scripts/check_reset_writes.py tests/reset_writes/$(1).v $(RESET_WRITES_LIBS) --clock clk \
		--reset-input rst_n --sram '*' --kept 'hold_reg' --late tests/reset_writes/late_$(2).txt \
		--unsettled tests/reset_writes/unsettled_$(3).txt --judged tests/reset_writes/$(4).txt --level write_pins \
		|| status=$$?; \
	if [ $$status -ne $(5) ]; then echo "reset-writes-test: $(1).v with late_$(2).txt, unsettled_$(3).txt" \
		"and $(4).txt gave exit $$status, not $(5)"; exit 1; fi
endef

reset-writes-test:
	$(call reset_writes_case,pipeline,data,data,judged,0)
	$(call reset_writes_case,pipeline,enable,data,judged,1)
	$(call reset_writes_case,pipeline,load,data,judged,1)
	$(call reset_writes_case,pipeline,data,enable,unjudged,1)
	$(call reset_writes_case,free,data,data,judged,1)
	$(call reset_writes_case,pipeline,missing,data,judged,2)
	@echo "reset-writes-test: PASS, a write enable that the clearing reaches late, that misses the edge or that no" \
		"reset holds and a kept register whose load is late fail the check, an unknown cell stops it, and late" \
		"write data behind a settled enable pass"

# Continuous integration
ci-flow: $(BUILD)/$(PART)/gp.pass $(BUILD)/$(PART)/gp.floorplan.pass $(BUILD)/$(PART)/equiv-gp.pass check-islands-fixture

SIGNOFF_CI_CHECKS = lock,design,bench,coverage,mutants

signoff-ci:
	$(SIGNOFF) run signoff/$(PART).toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/$(PART)
	$(SIGNOFF) run signoff/$(TOP).toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci/$(TOP)

# Both builds, one after the other
ci-build: budgets fourstate signoff-ci ci-flow early check-sram-resets sram-resets-test reset-writes-test

ci: check-scan-fixture arcs-test current-density-test base-xor-test antenna-strict-test readback-test sram-resets-test reset-writes-test \
	reset-generator
	$(MAKE) --no-print-directory ci-build
	$(MAKE) --no-print-directory LAGS=128 ci-build

# Testbench in the simulator, one run for each test of the design file
SIM_DIR = $(BUILD)/sim$(SUFFIX)
BENCH_TOP = $(call json,$(TOP),["bench"]["top"])
BENCH_FILES = $(call sources,$(TOP)) $(wildcard tb/models/*.v) $(call json,$(TOP),["bench"]["files"])
BENCH_RUNS = $(call json,$(TOP),["bench"]["plusargs"])

# Runs of the same testbench that sign-off takes as an extra bench of the top
BENCH_EXTRA_RUNS = +test=loop_window +test=reset_read +test=reset_entry

BENCH_DEFINES = $(addprefix -D,$(DEFINES))

$(SIM_DIR)/bench.sum: FORCE
	$(call stamp,$(BENCH_FILES),$(SIM_BUILD) $(SIM_FLAGS) $(BENCH_DEFINES))

$(SIM_DIR)/obj/bench: $(SIM_DIR)/bench.sum
	@echo "sim: building $(BENCH_TOP) (log in $(SIM_DIR)/build.log)"
	@rm -rf $(SIM_DIR)/obj
	@$(SIM_BUILD) $(SIM_FLAGS) $(BENCH_DEFINES) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/obj -o bench $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/obj/bench
	@failed=0; for run in $(BENCH_RUNS) $(BENCH_EXTRA_RUNS); do \
		name=$${run#+test=}; \
		if $(SIM_DIR)/obj/bench $$run +period_ns=7.52 > $(SIM_DIR)/$$name.log 2>&1 \
			&& grep -qx "BENCH PASS" $(SIM_DIR)/$$name.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; \
		then echo "sim: $$name passed"; else echo "sim: $$name FAILED, see $(SIM_DIR)/$$name.log"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

# Four-state reset check in the simulator
# FOURSTATE_ROOT can name a copy of the repository's rtl/ folder, to run the check on altered RTL.
FOURSTATE_DIR = $(BUILD)/fourstate$(SUFFIX)
FOURSTATE_ROOT = .
FOURSTATE_TOP = bislig_dtl_reset_tb
FOURSTATE_FILES = $(addprefix +define+,$(DEFINES)) $(addprefix $(FOURSTATE_ROOT)/,$(call sources,$(TOP))) \
	$(wildcard tb/models/*.v) tests/fourstate/$(FOURSTATE_TOP).sv

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(FOURSTATE_FILES) > $(FOURSTATE_DIR)/files.f
	@echo "fourstate: $(FOURSTATE_TOP) on $(FOURSTATE_ROOT)/rtl (log in $(FOURSTATE_DIR)/run.log)"
	@{ $(call sim_rtl,$(FOURSTATE_DIR)/files.f,$(FOURSTATE_TOP)); echo $$? > $(FOURSTATE_DIR)/status; } 2>&1 \
		| tee $(FOURSTATE_DIR)/run.log
	@[ "$$(cat $(FOURSTATE_DIR)/status)" = 0 ] && grep -qx "RESET CHECK PASS" $(FOURSTATE_DIR)/run.log \
		|| { echo "fourstate: FAILED, see $(FOURSTATE_DIR)/run.log"; exit 1; }

# Main reset generator against every legal rst_n waveform
RESET_GENERATOR_DIR = $(BUILD)/reset_generator

reset-generator:
	@mkdir -p $(RESET_GENERATOR_DIR)
	@echo "reset-generator: tb_main_reset (log in $(RESET_GENERATOR_DIR)/run.log)"
	@{ $(call sim_rtl,tests/reset_generator/files.f,tb_main_reset); echo $$? > $(RESET_GENERATOR_DIR)/status; } 2>&1 \
		| tee $(RESET_GENERATOR_DIR)/run.log
	@[ "$$(cat $(RESET_GENERATOR_DIR)/status)" = 0 ] && grep -qx "RESET GENERATOR PASS" $(RESET_GENERATOR_DIR)/run.log \
		|| { echo "reset-generator: FAILED, see $(RESET_GENERATOR_DIR)/run.log"; exit 1; }

# Scan shift simulation through every chain of a stitched netlist
CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)
SRAM_MODELS = $(wildcard tb/models/RM_*.v)
SCAN_HOLDS = scan_en=1 test_mode=1
PARTITION_CHAINS = $(BUILD)/$(PART)/scan_chains.txt
SCAN_PARTS_bislig_dtl = $(BUILD)/$(PART)/scan/netlist.v $(PARTITION_CHAINS)
SCAN_OPTIONS_bislig_dtl = --models $(BUILD)/$(PART)/scan/netlist.v --partition u_corr0=$(PARTITION_CHAINS):0 \
	--partition u_corr1=$(PARTITION_CHAINS):4 --partition u_corr2=$(PARTITION_CHAINS):8 \
	--partition u_corr3=$(PARTITION_CHAINS):12

# Arguments: top, netlist, chain file, output folder, further options, inputs held during the shift
define scan_sim
	@mkdir -p $(4)
	@python3 scripts/scan_bench.py --top $(1) --netlist $(2) --chains $(3) --out $(4) \
		--cells $(CELL_MODELS) --models $(SRAM_MODELS) $(5) $(addprefix --hold ,$(6))
	@echo "scan-sim: $(1) (log in $(4)/run.log)"
	@{ $(call sim_gates,$(4)/files.f,scan_tb); echo $$? > $(4)/status; } 2>&1 | tee $(4)/run.log
	@[ "$$(cat $(4)/status)" = 0 ] && grep -qx "SCAN SIM PASS" $(4)/run.log \
		|| { echo "scan-sim: $(1) FAILED, see $(4)/run.log"; exit 1; }
endef

# Netlist of a level from its routed database, or from the placed one until that exists
scan_stage = $(if $(wildcard $(call results,$(1))/6_final.odb),6_final,3_place)

define scan_netlist
$(BUILD)/$(1)/scan/netlist.v: $(call results,$(1))/$(call scan_stage,$(1)).odb
	@mkdir -p $$(@D)
	@echo "scan-sim: writing the netlist of $(1) from $$<"
	@NETLIST_DB=$$< NETLIST_OUT=$$@ $$(PNR) $$(PNR_FLAGS) flow/scripts/write_netlist.tcl > $$(@D)/netlist.log 2>&1 \
		|| { tail -20 $$(@D)/netlist.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call scan_netlist,$(level))))

$(addprefix scan-sim-,$(LEVELS)): scan-sim-%: $(BUILD)/%/scan/netlist.v
	$(call scan_sim,$(call module,$*),$<,$(BUILD)/$*/scan_chains.txt,$(BUILD)/$*/scan,$(call setting,SCAN_OPTIONS,$*),\
		$(SCAN_HOLDS) $(addsuffix =1,$(call setting,RESETS,$*)))

scan-sim-$(TOP): $(SCAN_PARTS_bislig_dtl)

# Any other netlist, given by SCAN_TOP, SCAN_NETLIST, SCAN_CHAINS and SCAN_DIR
scan-sim:
	$(call scan_sim,$(SCAN_TOP),$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_DIR),,$(SCAN_HOLDS) $(SCAN_RESETS))

# Sign-off of both builds from a clean build folder, with the project's own checks after it
# The layouts run one after the other at the router's pinned thread count, and then each
# build's sign-off and checks run beside the other's, with its output in a log of its own.
SIGNOFF_BUILDS = 120 128
SIGNOFF_BUILD_JOBS = 7
SIGNOFF_CHECK_JOBS = 3

signoff:
	rm -rf $(addprefix $(BUILD)/,$(foreach lags,$(SIGNOFF_BUILDS),$(call build_folders,$(lags))) scan-fixture)
	$(foreach lags,$(SIGNOFF_BUILDS),$(MAKE) --no-print-directory LAGS=$(lags) final views &&) true
	@failed=0; $(MAKE) --no-print-directory -j 2 -k $(addprefix signoff-l,$(SIGNOFF_BUILDS)) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff: a build failed sign-off or a check of the project, see above"; exit 1; fi

# Folders of a build, from its lag count
build_folders = $(foreach name,dtl_corr bislig_dtl signoff/dtl_corr signoff/bislig_dtl flat fill-timing handoff trial-wrapper mutants current-density power \
	antenna-strict $(if $(filter 120,$(1)),release-1.0 release-1.3 eco-trial),$(name)$(if $(filter 120,$(1)),,_l$(1)))

$(addprefix signoff-l,$(SIGNOFF_BUILDS)): signoff-l%:
	@echo "signoff: build of $* lags (log in $(BUILD)/signoff-l$*.log)"
	@status=0; $(MAKE) --no-print-directory LAGS=$* SIGNOFF_JOBS=$(SIGNOFF_BUILD_JOBS) signoff-build > $(BUILD)/signoff-l$*.log 2>&1 \
		|| status=$$?; \
	grep -E "^SIGNOFF |: (PASS|FAIL|passed|FAILED)|EQUIVALENT|PASS$$|must$$|^signoff:" $(BUILD)/signoff-l$*.log | sed 's/^/l$*: /'; \
	exit $$status

# Sign-off and the project's checks of one build, whose layouts exist
signoff-build:
	$(MAKE) --no-print-directory final
	$(SIGNOFF) run signoff/$(PART).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
	@failed=0; \
	$(MAKE) --no-print-directory -k budgets fourstate reset-generator check-floorplan check-islands-fixture check-channels-fixture check-contexts \
		check-sram-resets sram-resets-test reset-writes-test equiv-routed scan-sim-$(PART) scan-sim-$(TOP) flat-timing fill-timing current-density \
		power-breakdown base-xor-test readback-test || failed=1; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_CHECK_JOBS) handoff check-scan || failed=1; \
	$(MAKE) --no-print-directory handoff-timing || failed=1; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_CHECK_JOBS) -k $(if $(SUFFIX),,arcs-release-1.0 release-1.3) \
		trial-wrapper antenna-strict-$(TOP) mutant-settled antenna-strict-$(PART) || failed=1; \
	if [ $$failed -ne 0 ]; then echo "signoff: a check of the project failed in the build of $(LAGS) lags, see above"; exit 1; fi

# Pictures for the documents, reduced from the routed layouts
doc-images: pictures
	@mkdir -p doc/images
	convert $(BUILD)/$(TOP)_routed.png -resize 1000x doc/images/$(TOP).png
	convert $(BUILD)/$(PART)_routed.png -resize 480x doc/images/$(PART).png

# Spare island tables of both builds for the integration notes, from their routed layouts
ISLAND_LEVELS = dtl_corr bislig_dtl dtl_corr_l128 bislig_dtl_l128
.PHONY: doc-islands

doc-islands:
	python3 scripts/island_table.py doc/spare_islands.rst $(foreach level,$(ISLAND_LEVELS),$(level)=$(BUILD)/$(level)/final.def)

clean:
	rm -rf $(addprefix $(BUILD)/,$(call build_folders,$(LAGS)) sim$(SUFFIX))
