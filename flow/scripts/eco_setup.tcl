# Setup ECO against the corner extraction rules

# The routed top met sign-off, whose extraction leaves out the metal fill, by +0.23 ns at the
# slow corner. Extracted with the fill and the hand-off's slow rules (the calibrated rules
# scaled layer by layer by the kit's max-to-nominal ratios), its longest path missed by
# 0.042 ns. This stage extracts the routed layout so, at the slow and fast corners, and
# repairs setup by sizing cells alone, keeping the logic, its buffers and the clock tree as
# they are.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set margin $::env(ECO_SETUP_MARGIN)

source [file join [file dirname [info script]] fill_procs.tcl]

# Extract both corners with their rules, with the metal fill in place
# The fill, which the final stage adds, took 0.10 ns more off the worst path with these rules.
# It is put in for the extraction as the fill stage puts it, and taken out again before any
# change, so that the fill stage fills the changed layout anew.
# The database holds the platform's cut resistances, a tenth of the technology LEF's; the
# hand-off's extraction and sign-off's take the LEF's. They are set for the extraction and put
# back before the database is written.
proc lef_cut_resistances { lef } {
  set file [open $lef]
  set values {}
  set layer ""
  set type ""
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
      set layer $name
      set type ""
    } elseif { [regexp {^\s*TYPE\s+(\S+)\s*;} $line -> kind] } {
      set type $kind
    } elseif { $type == "CUT" && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms] } {
      dict set values $layer $ohms
    }
  }
  close $file
  if { [dict size $values] == 0 } {
    error "eco: no cut resistance found in $lef"
  }
  return $values
}

proc extract_corners { tag } {
  set block [ord::get_db_block]
  metal_fill $block
  set tech [ord::get_db_tech]
  set saved {}
  dict for {name ohms} [lef_cut_resistances $::env(TECH_LEF)] {
    set layer [$tech findLayer $name]
    dict set saved $name [$layer getResistance]
    $layer setResistance $ohms
  }
  foreach corner {slow fast} {
    set rules $::env(ECO_RULES_DIR)/rules_$corner.rules
    if { ![file exists $rules] } {
      error "eco: no extraction rules $rules"
    }
    extract_parasitics -ext_model_file $rules
    set spef $::env(RESULTS_DIR)/5_4_eco_${tag}_$corner.spef
    write_spef $spef
    set spefs($corner) $spef
  }
  dict for {name ohms} $saved {
    [$tech findLayer $name] setResistance $ohms
  }
  puts "eco: [remove_metal_fill $block] fill shapes taken out again"
  foreach corner {slow fast} {
    read_spef -corner $corner $spefs($corner)
  }
}

proc report_slack { when } {
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "eco: %s, %s corner: setup %+.4f ns, hold %+.4f ns" $when $corner $setup $hold]
  }
}

define_process_corner -ext_model_index 0 X
extract_corners before

# Time the functional mode, as sign-off does, behind the clock tree
# The flow's constraints leave scan enable free, which times the shift paths at the functional
# period; sign-off holds it low in this mode and times shift at its own period, where the top's
# paths other than the APB crossings have over 25 ns in hand. The port budgets take the mean
# clock arrival of the extracted layout.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
report_slack "before the repair"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $::env(REPORTS_DIR)/5_4_eco_setup_before.rpt

# Record each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair setup by sizing alone
# Each round takes the worst path at the slow corner, tries every cell on it at the next
# smaller and next larger drive of its kind, and keeps the one change that gains most at that
# path's end, as long as no other end falls below the worst slack and hold at the fast corner
# keeps its margin. The margin covers the new routes of the changed nets and the fill around
# them. The rounds end at the margin, or where no change gains.
proc drives { master } {
  if { ![regexp {^(.*)_([0-9]+)$} $master -> kind drive] } {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${kind}_*] {
    set name [get_name $cell]
    set size [string range $name [expr {[string length $kind] + 1}] end]
    if { ![string is digit -strict $size] } {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred } {
      dict set sizes $size $name
    }
  }
  set order [lsort -integer [dict keys $sizes]]
  set at [lsearch -exact $order $drive]
  set choices {}
  if { $at > 0 } {
    lappend choices [dict get $sizes [lindex $order [expr {$at - 1}]]]
  }
  if { $at >= 0 && $at < [llength $order] - 1 } {
    lappend choices [dict get $sizes [lindex $order [expr {$at + 1}]]]
  }
  return $choices
}

proc end_slack { pin } {
  set ends [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
  return [get_property [lindex $ends 0] slack]
}

global_route -start_incremental
set hold_margin $::env(ECO_HOLD_MARGIN)
set hold_start [sta::worst_slack -min -corner fast]
set hold_floor [expr {min($hold_start, $hold_margin)}]
set sized 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set worst [sta::worst_slack -max -corner slow]
  if { $worst >= $margin } {
    break
  }
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
  set end [get_property $path endpoint]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" } {
      continue
    }
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    set odb_inst [$block findInst $name]
    if { $odb_inst == "NULL" || [$odb_inst isFixed] || [$odb_inst isDoNotTouch] || [[$odb_inst getMaster] getType] != "CORE" } {
      continue
    }
    dict set cells $name [[$odb_inst getMaster] getName]
  }
  set best ""
  set best_slack [get_property $path slack]
  dict for {name master} $cells {
    foreach choice [drives $master] {
      replace_cell $name $choice
      set gained [end_slack $end]
      if { $gained > $best_slack + 0.0005 && [sta::worst_slack -max -corner slow] >= $worst
           && [sta::worst_slack -min -corner fast] >= $hold_floor } {
        set best [list $name $master $choice]
        set best_slack $gained
      }
      replace_cell $name $master
    }
  }
  if { $best == "" } {
    puts [format "eco: round %d, no change gains at %s (%+.4f ns)" $round [get_full_name $end] $worst]
    break
  }
  lassign $best name master choice
  replace_cell $name $choice
  incr sized
  puts [format "eco: round %d, %s from %s to %s: %s %+.4f -> %+.4f ns, worst %+.4f ns" $round $name $master $choice \
    [get_full_name $end] [get_property $path slack] $best_slack [sta::worst_slack -max -corner slow]]
}
puts [format "eco: %d changes, worst setup %+.4f ns at the slow corner, hold %+.4f ns at the fast" $sized \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    error "eco: the repair added $name, which sizing alone does not"
  }
  if { [[$inst getMaster] getName] != [lindex [dict get $before $name] 0] } {
    lappend resized $inst
  }
}
if { [dict size $before] != [llength [$block getInsts]] } {
  error "eco: the repair removed cells, which sizing alone does not"
}
puts "eco: [llength $resized] cells resized"

# Make room for the larger cells
# The decap and fill cells in a resized cell's row within its growth and 10 um of either edge
# go, since the larger cell may overlap only real neighbours, which the legalizer then shifts
# into the room. The gaps left at the end take fill cells.
set spacers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lappend spacers $inst
  }
}
set under {}
foreach inst $resized {
  set box [$inst getBBox]
  set old_width [[[ord::get_db] findMaster [lindex [dict get $before [$inst getName]] 0]] getWidth]
  set grown [expr {[$box dx] - $old_width + 10 * [$block getDbUnitsPerMicron]}]
  set left [expr {[$box xMin] - $grown}]
  set right [expr {[$box xMax] + $grown}]
  foreach spacer $spacers {
    set other [$spacer getBBox]
    if { [$other xMin] < $right && $left < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax] } {
      dict set under [$spacer getName] $spacer
    }
  }
}
dict for {name spacer} $under {
  odb::dbInst_destroy $spacer
}
set taken [dict size $under]
puts "eco: $taken decap and fill cells taken out"
detailed_placement

# Route again every net whose cells changed or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    continue
  }
  lassign [dict get $before $name] master location
  if { [[$inst getMaster] getName] == $master && [$inst getLocation] == $location } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
set wires 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: [dict size $touched] nets to route again, $wires of them with wires taken out"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 0
set violations [detailed_route_num_drvs]
if { $violations } {
  error "eco: $violations routing violations left"
}
if { [check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log] } {
  error "eco: antenna violations, see $::env(REPORTS_DIR)/5_4_eco_antennas.log"
}
if { ![design_is_routed] } {
  error "eco: unrouted nets are left"
}

# Fill the gaps
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the result as before
extract_corners after
report_slack "after the repair"
if { [sta::worst_slack -max -corner slow] < 0 || [sta::worst_slack -min -corner fast] < 0 } {
  error "eco: timing still missed after the repair"
}
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $::env(REPORTS_DIR)/5_4_eco_setup_after.rpt

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "eco: wrote $::env(RESULTS_DIR)/5_4_eco.odb"
