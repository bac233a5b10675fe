# Partition power grid

# Join cells and SRAMs to the supplies, the SRAM array on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and TopMetal1 straps over the whole core
# The straps are the partition's supply pins, which the top joins from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name bank_sram -macro -cells {^RM_IHPSG13_2P_256x32_c2_bm_bist$}
add_pdn_stripe -grid bank_sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid bank_sram -layers {Metal4 Metal5}
add_pdn_connect -grid bank_sram -layers {Metal5 TopMetal1}
