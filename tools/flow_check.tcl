# Checks of a placed database

set prefix $::env(CHECK_OUT)
set report [open $prefix.check.txt w]

# Load the design with its constraints
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]

# Look for gaps in the constraints
check_setup -verbose > $prefix.setup.txt

# Find macros that are unplaced, outside the core or on top of each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        puts $report "macro $name is not placed"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts $report "macro $name lies outside the core"
    }
}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set one [$first getBBox]
        set two [$second getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            puts $report "macro [$first getName] overlaps [$second getName]"
        }
    }
}

# Find supply pins on no net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 20} {
                puts $report "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            }
        }
    }
}
if {$open > 20} {
    puts $report "[expr {$open - 20}] more supply pins are on no net"
}

# Check that each supply net is one piece
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning -error_file $prefix.grid.[$net getName].txt} message]} {
            puts $report "supply net [$net getName] is not one piece: $message"
        }
    }
}
close $report

# Write the placement, and a netlist for equivalence without the scan outputs, which the reference lacks
write_def $prefix.def
set dropped {}
foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        lappend dropped $bterm
    }
}
foreach bterm $dropped {
    odb::dbBTerm_destroy $bterm
}

# Bridge the scan lockup latches in that netlist
# Their outputs feed only scan inputs, which the proof holds unselected, and the checker takes a
# latch with no partner in the RTL for a control hazard.
set lockups {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] && [string match sg13g2_dllrq* [[$inst getMaster] getName]]} {
        lappend lockups $inst
    }
}
foreach inst $lockups {
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    set high [[$inst findITerm RESET_B] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] != $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    set tie [$block findInst "[$inst getName]_tie"]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {$tie ne "NULL"} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $high
    }
}

# Take the unused spare cells out of that netlist
# A spare whose inputs are all on its island's ties has no partner in the RTL, and a spare flop
# with D tied low is a register that the checker refuses. A spare that an ECO has joined to the
# logic stays in. The chain through an unused spare flop is bridged, as at a lockup latch.
proc spare_unused { inst } {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net eq "NULL" || [$net isSpecial] || [$iterm isOutputSignal] || $pin in {CLK SCD SCE}} {
            continue
        }
        if {![regexp {^spare_\d+_(low_\d+|high)$} [$net getName]]} {
            return 0
        }
    }
    return 1
}
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
        if {![string match sg13g2_tie* [[$inst getMaster] getName]] && [spare_unused $inst]} {
            lappend spares $inst
        }
    }
}
set taken 0
foreach inst $spares {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL"} {
        set input [$scan_input getNet]
        set output [[$inst findITerm Q] getNet]
        if {$output ne "NULL"} {
            foreach iterm [$output getITerms] {
                if {[$iterm getInst] != $inst} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            foreach bterm [$output getBTerms] {
                $bterm disconnect
                $bterm connect $input
            }
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    incr taken
}
set ties {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_tie} [$inst getName]]} {
        lappend ties $inst
    }
}
foreach inst $ties {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}
puts "flow check: $taken unused spare cells left out of the equivalence netlist"

write_verilog $prefix.equiv.v
