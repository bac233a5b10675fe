# Metal-only ECO: netlist change

source [file join [file dirname [info script]] eco_procs.tcl]
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set out $::env(ECO_OUT)

# Nets and spares that the change touches
set touched {}
set taken {}

proc eco_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_touch { net } {
  if { $net != "NULL" } {
    if { [$net getSigType] in {POWER GROUND} } {
      error "eco: supply net [$net getName] may not change"
    }
    dict set ::touched [$net getName] 1
  }
}

# Move a pin to a net, which is made if it does not exist
# A spare that gives up a pin is taken: its don't-touch is cleared, so that the router may
# wire it.
proc eco_connect { inst_name pin_name net_name } {
  set block [ord::get_db_block]
  set inst [eco_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if { $iterm == "NULL" } {
    error "eco: $inst_name has no pin $pin_name"
  }
  if { [$inst isDoNotTouch] } {
    $inst setDoNotTouch 0
  }
  if { [string match spare_* $inst_name] } {
    dict set ::taken $inst_name $inst_name
  }
  set old [$iterm getNet]
  if { $old != "NULL" && [$old isDoNotTouch] } {
    $old setDoNotTouch 0
  }
  eco_touch $old
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    puts "eco: new net $net_name"
  }
  if { $old != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  puts "eco: $inst_name/$pin_name from [expr {$old == "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Give a taken spare the name of the register or gate that it stands for
proc eco_rename { old_name new_name } {
  set inst [eco_inst $old_name]
  if { [[ord::get_db_block] findInst $new_name] != "NULL" } {
    error "eco: $new_name exists already"
  }
  $inst rename $new_name
  if { [string match spare_* $old_name] } {
    dict set ::taken $new_name $old_name
  }
  puts "eco: $old_name renamed $new_name"
}

# Apply the change
set cells_before [llength [$block getInsts]]
source $::env(ECO_CHANGE)
if { [llength [$block getInsts]] != $cells_before } {
  error "eco: the change added or removed cells, which a metal-only change may not"
}

# Check the drivers and loads of the changed nets
# A net with no driver, or a gate's output with no load, would be an open. A spare's tie may
# lose every load.
dict for {name flag} $touched {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  set tie 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
      set tie [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers != 1 } {
    error "eco: net $name has $drivers drivers"
  }
  if { $loads == 0 && !$tie } {
    error "eco: net $name has no load"
  }
}

# Take out the wires of the changed nets, which the router lays anew
set nets {}
dict for {name flag} $touched {
  lappend nets [$block findNet $name]
}
report_wire "wire taken out" [wire_by_layer $nets]
set wires 0
foreach net $nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: [dict size $touched] nets changed, $wires wires taken out, [dict size $taken] spares taken"

# List the changed nets for the router and the spares taken for the record
set file [open $out/changed_nets.txt w]
puts $file [join [dict keys $touched] "\n"]
close $file
set dbu [$block getDbUnitsPerMicron]
set file [open $out/spares_taken.txt w]
dict for {name spare} $taken {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  puts $file [format "%s %s %s %.2f %.2f" $spare $name [[$inst getMaster] getName] \
    [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
}
close $file

write_db $out/eco_patched.odb
write_def $out/eco_patched.def
