# Outline of dtl_corr
# Written by flow/floorplan.py from the synthesized netlist

export DIE_AREA = 0.00 0.00 944.16 1224.72
export CORE_AREA = 4.80 3.78 939.36 1220.94
export FLOORPLAN_CELL_AREA = 352646.78
export FLOORPLAN_MACRO_AREA = 192533.25
export FLOORPLAN_UTILIZATION = 47.93
export BANK_CHANNEL = 80.00
export BANK_HALO = 5.00
export BANK_EDGE_HALO = 2.00
