# Bislig-DTL build

include tools/flow.mk

BUILD = build
LEVELS = dtl_corr bislig_dtl
SIGNOFF = signoff
SIGNOFF_JOBS = 8

# Kit views at the slow corner
KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LIB = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LEF = $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef
BANK_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
COEF_SRAM = RM_IHPSG13_1P_256x48_c2_bm_bist
BANK_VIEWS = $(SRAM)/lib/$(BANK_SRAM)_slow_1p08V_125C.lib
COEF_VIEWS = $(KIT)/lib/$(COEF_SRAM)_slow_1p08V_125C.lib

# Sources of a level, in the order of its design file
json = $(shell python3 -c 'import json, sys; v = json.load(open(sys.argv[1]))$(2); print(v if isinstance(v, str) else " ".join(v))' designs/$(1).json)
sources = $(call json,$(1),["files"])

# Partition
LIBS_dtl_corr = $(CELL_LIB) $(BANK_VIEWS)
LEFS_dtl_corr = $(CELL_LEF) $(SRAM)/lef/$(BANK_SRAM).lef
BOXES_dtl_corr =
VIEWS_dtl_corr =
RESETS_dtl_corr = rst_n
CLOCKS_dtl_corr = clk

# Top, with the partition as a black box that takes its built views once they exist
PARTITION_VIEWS = $(BUILD)/dtl_corr/views
LIBS_bislig_dtl = $(CELL_LIB) $(BANK_VIEWS) $(COEF_VIEWS) $(wildcard $(PARTITION_VIEWS)/dtl_corr_slow.lib)
LEFS_bislig_dtl = $(CELL_LEF) $(SRAM)/lef/$(BANK_SRAM).lef $(KIT)/lef/$(COEF_SRAM).lef $(wildcard $(PARTITION_VIEWS)/dtl_corr.lef)
BOXES_bislig_dtl = dtl_corr
VIEWS_bislig_dtl = $(wildcard $(PARTITION_VIEWS)/*)
RESETS_bislig_dtl = rst_n presetn
CLOCKS_bislig_dtl = clk pclk

.PHONY: all synth place equiv early ci ci-flow budgets signoff-ci sim clean FORCE
.PHONY: $(addprefix synth-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(addprefix early-,$(LEVELS))

all: synth

# Keep stamps and stage outputs that only chains of rules reach
.SECONDARY:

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
	$(call stamp,$(call sources,$*) $(SYNTH_TCL) constraints/$*.sdc $(filter $(BUILD)/%,$(LIBS_$*) $(LEFS_$*)),\
		$(SYNTH) $(SYNTH_THREADS) $(SYNTH_DONT_USE) $(LIBS_$*) $(LEFS_$*) $(BOXES_$*) $(RESETS_$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.sum
	@echo "synth: $* (log in $(@D)/synth.log)"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
		SYNTH_LIBS="$(LIBS_$*)" SYNTH_LEFS="$(LEFS_$*)" SYNTH_BLACKBOXES="$(BOXES_$*)" SYNTH_RESETS="$(RESETS_$*)" \
		SYNTH_SDC=constraints/$*.sdc SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) SYNTH_FILES="$(call sources,$*)" \
		$(SYNTH) $(SYNTH_TCL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; rm -f $@; exit 1; }
	@python3 scripts/cell_counts.py $@ $(LIBS_$*) | tee $(@D)/synth.txt

# Layout through the open flow, with the router in place of OpenROAD
# Its own make redoes every stage once the synthesized netlist is new to it, so that netlist
# and its constraints are put in place by hand and declared old.
results = $(CURDIR)/$(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
logs = $(CURDIR)/$(BUILD)/$(1)/orfs/logs/ihp-sg13g2/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(BUILD)/$(1)/orfs OPENROAD_EXE=$(PNR) NUM_CORES=$(PNR_THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(BUILD)/$(1)/synth.v \
	-o $(call results,$(1))/1_2_yosys.v -o $(call results,$(1))/1_2_yosys.sdc

$(BUILD)/%/flow.sum: $(BUILD)/%/synth.v FORCE
	$(call stamp,$(BUILD)/$*/synth.v constraints/$*.sdc $(VIEWS_$*) $(wildcard flow/*.py flow/$*/* flow/scripts/*),\
		$(PNR) $(PNR_THREADS) $(FLOW_HOME))

$(BUILD)/%/orfs/ready: $(BUILD)/%/flow.sum
	@echo "flow: new inputs for $*, starting from the floorplan"
	@rm -rf $(BUILD)/$*/orfs
	@mkdir -p $(call results,$*)
	@cp $(BUILD)/$*/synth.v $(call results,$*)/1_2_yosys.v
	@cp constraints/$*.sdc $(call results,$*)/1_2_yosys.sdc
	@touch $@

# Check a placed stage and write its DEF and the netlist for equivalence
check = CHECK_DB=$(call results,$(1))/$(2).odb CHECK_SDC=constraints/$(1).sdc CHECK_LIBS="$(LIBS_$(1))" \
	CHECK_OUT=$(BUILD)/$(1)/$(3) $(PNR) $(PNR_FLAGS) $(FLOW_CHECK_TCL) > $(BUILD)/$(1)/$(3).log 2>&1 \
	|| { tail -20 $(BUILD)/$(1)/$(3).log; exit 1; }

$(BUILD)/%/gp.def: $(BUILD)/%/orfs/ready
	@echo "flow: $* through global placement (log in $(BUILD)/$*/flow.log)"
	@$(call orfs,$*) $(call results,$*)/3_3_place_gp.odb > $(BUILD)/$*/flow.log 2>&1 || { tail -20 $(BUILD)/$*/flow.log; exit 1; }
	@$(call check,$*,3_3_place_gp,gp)

$(BUILD)/%/place.def: $(BUILD)/%/orfs/ready
	@echo "flow: $* through detailed placement (log in $(BUILD)/$*/flow.log)"
	@$(call orfs,$*) place > $(BUILD)/$*/flow.log 2>&1 || { tail -20 $(BUILD)/$*/flow.log; exit 1; }
	@$(call check,$*,3_place,place)

$(BUILD)/%/gp.pass: $(BUILD)/%/gp.def
	@python3 $(FLOW_CHECK) $(BUILD)/$*/gp $(call logs,$*)
	@touch $@

place: $(addprefix place-,$(LEVELS))
$(addprefix place-,$(LEVELS)): place-%: $(BUILD)/%/place.def

# Equivalence of the last netlist of a stage with the RTL
prove = EQUIV="$(EQUIV)" SYNTH_REF="$(SYNTH_REF)" python3 $(EQUIV_RUN) --top $(1) --netlist $(2) --out $(BUILD)/$(1)/equiv/$(3) --stages $(BUILD)/$(1)/stages \
	--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(addprefix --lib ,$(LIBS_$(1))) $(addprefix --blackbox ,$(BOXES_$(1))) \
	$(addprefix --clock ,$(CLOCKS_$(1))) $(4) $(call sources,$(1))

$(BUILD)/%/equiv-synth.pass: $(BUILD)/%/synth.v
	@$(call prove,$*,$<,synth,)
	@touch $@

$(BUILD)/%/equiv-gp.pass: $(BUILD)/%/gp.def
	@$(call prove,$*,$(BUILD)/$*/gp.equiv.v,gp,--hold scan_en=0 --drop scan_out)
	@touch $@

$(BUILD)/%/equiv-place.pass: $(BUILD)/%/place.def
	@$(call prove,$*,$(BUILD)/$*/place.equiv.v,place,--hold scan_en=0 --drop scan_out)
	@touch $@

equiv: equiv-dtl_corr
equiv-dtl_corr: $(BUILD)/dtl_corr/equiv-place.pass
equiv-bislig_dtl: $(BUILD)/bislig_dtl/equiv-synth.pass

# Port budgets of the partition on every crossing
budgets:
	python3 scripts/check_budgets.py

# Early sign-off of constraints: the partition as CI places it, the top as synthesized
early: $(addprefix early-,$(LEVELS))
early-dtl_corr: $(BUILD)/dtl_corr/gp.def
	$(SIGNOFF) run signoff/dtl_corr.toml --early $<
early-bislig_dtl: $(BUILD)/bislig_dtl/synth.v
	$(SIGNOFF) run signoff/bislig_dtl.toml --early $<

# Continuous integration
ci-flow: $(BUILD)/dtl_corr/gp.pass $(BUILD)/dtl_corr/equiv-gp.pass

signoff-ci:
	$(SIGNOFF) run signoff/dtl_corr.toml --only lock,design,bench -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/bislig_dtl.toml --only lock,design,bench -j $(SIGNOFF_JOBS)

ci: budgets signoff-ci ci-flow early

# Testbench in the simulator, one run for each test of the design file
SIM_DIR = $(BUILD)/sim
BENCH_TOP = $(call json,bislig_dtl,["bench"]["top"])
BENCH_FILES = $(call sources,bislig_dtl) $(wildcard tb/models/*.v) $(call json,bislig_dtl,["bench"]["files"])
BENCH_RUNS = $(call json,bislig_dtl,["bench"]["plusargs"])

$(SIM_DIR)/bench.sum: FORCE
	$(call stamp,$(BENCH_FILES),$(SIM_BUILD) $(SIM_FLAGS))

$(SIM_DIR)/obj/bench: $(SIM_DIR)/bench.sum
	@echo "sim: building $(BENCH_TOP) (log in $(SIM_DIR)/build.log)"
	@rm -rf $(SIM_DIR)/obj
	@$(SIM_BUILD) $(SIM_FLAGS) --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/obj -o bench $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
		|| { tail -20 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/obj/bench
	@failed=0; for run in $(BENCH_RUNS); do \
		name=$${run#+test=}; \
		if $(SIM_DIR)/obj/bench $$run +period_ns=7.52 > $(SIM_DIR)/$$name.log 2>&1 \
			&& grep -qx "BENCH PASS" $(SIM_DIR)/$$name.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/$$name.log; \
		then echo "sim: $$name passed"; else echo "sim: $$name FAILED, see $(SIM_DIR)/$$name.log"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS) sim signoff)
