# Outline of dtl_corr_l128
# Written by flow/floorplan.py from the synthesized netlist

export DIE_AREA = 0.00 0.00 967.20 1254.96
export CORE_AREA = 4.80 3.78 962.40 1251.18
export FLOORPLAN_CELL_AREA = 379556.15
export FLOORPLAN_MACRO_AREA = 192533.25
export FLOORPLAN_UTILIZATION = 47.89
export BANK_CHANNEL = 80.00
export BANK_HALO = 5.00
export BANK_EDGE_HALO = 2.00
