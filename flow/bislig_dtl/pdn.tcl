# Top power grid

# Join cells, SRAMs and partitions to the supplies, the SRAM arrays on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partition pitch and the first channel
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && ![string match RM_* [$master getName]] } {
    lappend partitions [list [[$inst getBBox] xMin] [$master getWidth]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
lassign [lindex $partitions 0] first_left partition_width
set partition_pitch [expr {[lindex $partitions 1 0] - $first_left}]
set channel_centre [expr {$first_left + ($partition_width + $partition_pitch) / 2}]

# Fit a whole number of TopMetal1 strap pairs into the partition pitch
# Each channel between partitions then gets a pair at its middle, since the rows there have
# no other way to the grid.
set strap_width [expr {round(2.2 * $dbu)}]
set strap_spacing [expr {round(10.0 * $dbu)}]
set grid [expr {round(0.01 * $dbu)}]
set strap_pitch 0
for {set count 16} {$count <= 26} {incr count} {
  if { $partition_pitch % ($count * $grid) == 0 } {
    set strap_pitch [expr {$partition_pitch / $count}]
    break
  }
}
if { $strap_pitch == 0 } {
  set microns [expr {$partition_pitch / double($dbu)}]
  error "pdn: no strap pitch divides the partition pitch of $microns um"
}
set pair_centre [expr {$strap_width + $strap_spacing / 2}]
set strap_offset [expr {($channel_centre - [$core xMin] - $pair_centre) % $strap_pitch}]
puts [format "pdn: TopMetal1 pairs every %.3f um from %.3f um" \
  [expr {$strap_pitch / double($dbu)}] [expr {$strap_offset / double($dbu)}]]

# Build rails, TopMetal1 straps and TopMetal2 straps, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width [expr {$strap_width / double($dbu)}] \
  -spacing [expr {$strap_spacing / double($dbu)}] -pitch [expr {$strap_pitch / double($dbu)}] \
  -offset [expr {$strap_offset / double($dbu)}] -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells {^RM_IHPSG13_.*}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the partitions' TopMetal1 pins from TopMetal2
define_pdn_grid -name partition -macro -cells {^dtl_corr$}
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
