# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set port_buffer_master [$db findMaster sg13g2_buf_2]

# Find the driver of a net, as an instance pin or a port
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port $bterm]
    }
  }
  return {}
}

# Trace a clock pin back to its port and to the net that ends the branch
# Buffers and inverters are followed. A clock gate starts a branch of its own,
# since the tree builder balances gated branches only coarsely against the rest.
proc clock_source { iterm } {
  set net [$iterm getNet]
  set branch $net
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if { $net == "NULL" } {
      return {}
    }
    lassign [net_driver $net] kind driver
    if { $kind == "port" } {
      return [list [$driver getName] [$branch getName] $gated]
    }
    if { $kind != "inst" } {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_*lgcp* $master] } {
      set net [[$inst findITerm CLK] getNet]
      set gated 1
    } elseif { [regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master] } {
      set net [[$inst findITerm A] getNet]
      if { $branch == [$driver getNet] } {
        set branch $net
      }
    } else {
      return {}
    }
  }
  return {}
}

# Collect the scan flops with their clocks and centres
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" || [$inst findITerm SCE] == "NULL" } {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if { $source == {} } {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  dict set flops [$inst getName] [dict create inst $inst clock [lindex $source 0] \
    branch [lindex $source 1] gated [lindex $source 2] x [expr {([$box xMin] + [$box xMax]) / 2}] \
    y [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts "scan stitch: [dict size $flops] scan flops"

# Order flops in a serpentine through their bounding box
# Bands are about as high as the mean spacing of the flops, and the direction turns at each band.
proc serpentine { flops names } {
  if { [llength $names] < 2 } {
    return $names
  }
  set xs [lmap name $names {dict get $flops $name x}]
  set ys [lmap name $names {dict get $flops $name y}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band [expr {max(1.0, sqrt(double($width) * $height / [llength $names]))}]
  set keyed {}
  foreach name $names x $xs y $ys {
    set row [expr {int(($y - $bottom) / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Find the first and second stages of each synchronizer
set first_stages {}
set second_stages {}
foreach prefix [expr {[info exists ::env(SCAN_SYNCHRONIZERS)] ? $::env(SCAN_SYNCHRONIZERS) : {}}] {
  set stages {}
  foreach name [dict keys $flops] {
    if { [regexp {^(.*)\.stage\\?\[([01])\\?\]} $name -> owner stage] && $owner == $prefix } {
      dict set stages $stage $name
    }
  }
  if { [dict size $stages] != 2 } {
    error "scan stitch: synchronizer $prefix has [dict size $stages] stages among the scan flops"
  }
  dict set first_stages [dict get $stages 0] [dict get $stages 1]
  dict set second_stages [dict get $stages 1] 1
}

# Find a port's net and the centre of its pin
proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc port_centre { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { flops name point } {
  return [expr {abs([dict get $flops $name x] - [lindex $point 0]) + abs([dict get $flops $name y] - [lindex $point 1])}]
}

# Split each clock's flops into its chains
# Branches are kept together, the ungated one first and the gated ones in a serpentine through
# their centres, so that a chain changes branch rarely and each hop between branches is short.
# Each chain then runs from the end nearer its scan input.
set chains {}
set clocks {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend clocks $clock $index
}
dict for {clock indices} $clocks {
  set branches {}
  dict for {name flop} $flops {
    if { [dict get $flop clock] == $clock && ![dict exists $second_stages $name] } {
      dict lappend branches [dict get $flop branch] $name
    }
  }
  if { $branches == {} } {
    error "scan stitch: no scan flops on $clock"
  }
  set ungated {}
  set centres {}
  dict for {branch names} $branches {
    if { ![dict get $flops [lindex $names 0] gated] } {
      lappend ungated $branch
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $flops $name x}]] / [llength $names]}]
    set y [expr {[tcl::mathop::+ {*}[lmap name $names {dict get $flops $name y}]] / [llength $names]}]
    dict set centres $branch [dict create x [expr {int($x)}] y [expr {int($y)}]]
  }
  set order {}
  foreach branch [concat $ungated [serpentine $centres [dict keys $centres]]] {
    lappend order {*}[serpentine $flops [dict get $branches $branch]]
  }

  set count [llength $indices]
  set total [llength $order]
  set start 0
  set position 0
  foreach index $indices {
    incr position
    set end [expr {$position * $total / $count}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    set entry [port_centre "scan_in\[$index\]"]
    if { [distance $flops [lindex $members end] $entry] < [distance $flops [lindex $members 0] $entry] } {
      set members [lreverse $members]
    }

    # Put each synchronizer's second stage right behind its first
    # The first stage then feeds nothing but the next flop, and no chain ends on it.
    set stitched {}
    foreach name $members {
      lappend stitched $name
      if { [dict exists $first_stages $name] } {
        lappend stitched [dict get $first_stages $name]
      }
    }
    dict set chains $index [dict create clock $clock members $stitched]
  }
}

# Remove a cell that drives nothing, and the cells before it that then drive nothing
proc remove_dead { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      if { [llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0 } {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] && [$iterm isOutputSignal] } {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if { [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 } {
      remove_dead [[lindex [$net getITerms] 0] getInst]
    }
  }
}

# Free a scan output from its tie-off
proc free_output { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      $iterm disconnect
      remove_dead $inst
    }
  }
}

# Place a new cell at a point in database units, for legalization to move
proc place_at { inst point } {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

# Stitch each chain and write its order
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
dict for {index chain} $chains {
  set clock [dict get $chain clock]
  set members [dict get $chain members]
  puts $listing "chain $index clock $clock in scan_in\[$index\] out scan_out\[$index\]"

  # Take the scan input through a buffer at the pin
  set input "scan_in\[$index\]"
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$index"]
  place_at $buffer [port_centre $input]
  [$buffer findITerm A] connect [port_net $input]
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm X] connect $previous_net
  set previous ""
  set count 0
  foreach name $members {
    set flop [dict get $flops $name]
    set inst [dict get $flop inst]

    # Hold the shifted bit for half a cycle where the chain passes between the free branch and a gated one
    # Gated branches of one clock are balanced with each other by the tree builder, and the flow
    # repairs hold in shift mode, so a change between two gated branches takes no latch.
    # A synchronizer's second stage takes none, so that its first stage feeds only the second; the flow
    # repairs that hop's hold in shift mode like the others.
    if { $previous != "" && [dict get $flops $previous branch] != [dict get $flop branch]
         && [dict get $flops $previous gated] != [dict get $flop gated]
         && !([dict exists $first_stages $previous] && [dict get $first_stages $previous] == $name) } {
      set stem "scan_lockup_${index}_$count"
      set lockup [odb::dbInst_create $block $lockup_master $stem]
      set tie [odb::dbInst_create $block $tie_master "${stem}_tie"]
      set point [list [dict get $flops $previous x] [dict get $flops $previous y]]
      place_at $lockup $point
      place_at $tie $point
      set high [odb::dbNet_create $block "${stem}_high"]
      [$tie findITerm L_HI] connect $high
      [$lockup findITerm RESET_B] connect $high
      [$lockup findITerm GATE_N] connect [[[dict get $flops $previous inst] findITerm CLK] getNet]
      [$lockup findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "${stem}_q"]
      [$lockup findITerm Q] connect $previous_net
      puts $listing "# lockup latch $stem"
      incr lockups
      incr count
    }

    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous $name
    puts $listing [string map {\\ {}} $name]
  }

  # Drive the scan output from the last flop through a buffer at the pin
  set output "scan_out\[$index\]"
  set output_net [port_net $output]
  free_output $output_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
  place_at $buffer [port_centre $output]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $output_net
  puts $listing "end"
  puts "scan stitch: chain $index on $clock, [llength $members] flops, ends on [string map {\\ {}} $previous]"
}
close $listing

set stitched [tcl::mathop::+ {*}[lmap {index chain} $chains {llength [dict get $chain members]}]]
if { $stitched != [dict size $flops] } {
  error "scan stitch: [expr {[dict size $flops] - $stitched}] scan flops on no chain"
}
puts "scan stitch: [dict size $chains] chains, $lockups lockup latches"

# Join the new cells to the supplies
global_connect
