# Tool commands and options

# Synthesis
SYNTH = gatesyn
SYNTH_TCL = tools/synth.tcl
SYNTH_THREADS = 8
SYNTH_SDC_DIR = /opt/signoff
# The clock gate cell is left free here because the RTL instantiates it and synthesis
# infers no clock gates of its own.
SYNTH_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
SYNTH_REF = gatesyn ref

# Place and route, run by the open flow in place of OpenROAD
PNR = /usr/local/bin/laypnr
PNR_THREADS = 8
PNR_FLAGS = -no_init -no_splash -threads $(PNR_THREADS) -exit

# Options of the router's own tree builder, added to each level's tree step
# Unbounded, the tree spends skew on data paths: the partition's registers then spread by
# 0.74 ns, and its ports follow no mean arrival. 0.15 ns is 2% of the clock period.
PNR_CTS_ARGS = -max_skew 0.15

# Simulation of the testbench
SIM = poppy
SIM_BUILD = $(SIM) verilate
SIM_FLAGS = --binary --timing -Wno-fatal -j 8

# Four-state runs, compiled and run in one call
# sim_rtl takes a file list and a top, sim_gates the same for a netlist, whose cells run without timing.
SIM_RUN_FLAGS = --seed 1 --threads 4 --timescale 1ns/1ps
sim_rtl = $(SIM) sim $(SIM_RUN_FLAGS) -f $(1) --top $(2)
sim_gates = $(SIM) sim $(SIM_RUN_FLAGS) -nospecify -f $(1) --top $(2)

# Equivalence
EQUIV = eqcheck
EQUIV_THREADS = 8
EQUIV_WALL_S = 1800
EQUIV_RUN = tools/eqcheck/run.py

# Equivalence of a mutant of the RTL, flattened by Yosys and built by synthesis
# One thread a proof, so that four proofs share four cores.
EQUIV_MUTANT = tools/eqcheck/mutant.py
FLATTEN = yosys
MUTANT_THREADS = 1
MUTANT_WALL_S = 900

# Flat timing of both levels, one mode and corner a session
FLAT_TIMING = $(PNR) $(PNR_FLAGS)

# Checks of a placed stage, on the database and the logs
FLOW_CHECK_TCL = tools/flow_check.tcl
FLOW_CHECK = tools/flow_check.py

# Induction on a miter of the RTL and a mutant, where equivalence ends undecided
PROVER = sby
