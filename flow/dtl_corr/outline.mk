# Outline of dtl_corr
# Written by flow/floorplan.py from the synthesized netlist

export DIE_AREA = 0.00 0.00 941.28 1220.94
export CORE_AREA = 4.80 3.78 936.48 1217.16
export FLOORPLAN_CELL_AREA = 349333.69
export FLOORPLAN_MACRO_AREA = 192533.25
export FLOORPLAN_UTILIZATION = 47.93
export BANK_CHANNEL = 80.00
export BANK_HALO = 5.00
export BANK_EDGE_HALO = 2.00
