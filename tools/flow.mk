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

# Simulation of the testbench
SIM = poppy
SIM_BUILD = $(SIM) verilate
SIM_FLAGS = --binary --timing -Wno-fatal -j 8

# Equivalence
EQUIV = eqcheck
EQUIV_THREADS = 8
EQUIV_WALL_S = 1800
EQUIV_RUN = tools/eqcheck/run.py

# Checks of a placed stage, on the database and the logs
FLOW_CHECK_TCL = tools/flow_check.tcl
FLOW_CHECK = tools/flow_check.py
