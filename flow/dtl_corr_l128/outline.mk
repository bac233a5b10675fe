# Outline of dtl_corr_l128
# Written by flow/floorplan.py from the synthesized netlist

export DIE_AREA = 0.00 0.00 960.00 1243.62
export CORE_AREA = 4.80 3.78 955.20 1239.84
export FLOORPLAN_CELL_AREA = 371128.26
export FLOORPLAN_MACRO_AREA = 192533.25
export FLOORPLAN_UTILIZATION = 47.98
export BANK_CHANNEL = 80.00
export BANK_HALO = 5.00
export BANK_EDGE_HALO = 2.00
