# Metal-only ECO: routing of the changed nets alone

# Read the patched design from its DEF
# The router reads a DEF into a scratch session, because from the database it stops, and
# only the wiring of the changed nets leaves this session.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_OUT)/eco_patched.def
set block [ord::get_db_block]

set changed {}
set file [open $::env(ECO_OUT)/changed_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# Take out the metal fill
# The fill is drawn again around the new wires once they are spliced in.
set fills 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fills
}
puts "eco: $fills fill shapes set aside"

# Hold every other net as special wiring
# The router moves routed neighbours to make way, clock trunks too, whatever their wire type
# or don't-touch. Special wires it leaves alone, so each held net's segments and vias become
# special boxes on their layers.
set held 0
set held_wires {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    lappend held_wires $swire
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      set box [$shape getBox]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring"

# Route the changed nets
set cells [llength [$block getInsts]]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion
repair_antennas -jumper_only
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if { $violations } {
  error "eco: $violations routing violations left"
}

# Cure antenna violations by layer jumps
# A diode is a base-layer cell, so repair may bridge a wire only through a higher layer.
set antennas [check_antennas -report_file $::env(ECO_OUT)/eco_antennas.rpt]
if { $antennas } {
  puts "eco: $antennas antenna violations, bridging them"
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(ECO_OUT)/eco_route_drc.rpt -verbose 1
  set antennas [check_antennas -report_file $::env(ECO_OUT)/eco_antennas.rpt]
  if { $antennas } {
    error "eco: $antennas antenna violations left, see $::env(ECO_OUT)/eco_antennas.rpt"
  }
}
if { [llength [$block getInsts]] != $cells } {
  error "eco: the router added cells, which a metal-only change may not"
}

# Write the new wiring
# Only the changed nets' wiring leaves this session. The held wiring is dropped first, since
# DEF cannot give a special box that is odd in both directions.
foreach swire $held_wires {
  odb::dbSWire_destroy $swire
}
dict for {name flag} $changed {
  set net [$block findNet $name]
  if { [$net getWire] == "NULL" && [$net getITermCount] + [$net getBTermCount] > 1 } {
    error "eco: net $name was not routed"
  }
}
write_def $::env(ECO_OUT)/eco_routed.def
