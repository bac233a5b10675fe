# Flat timing of the top and its partitions

set started [clock seconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set partition $::env(FLAT_PARTITION)
set out $::env(FLAT_OUT)
file mkdir $out
set problems {}

# Report progress
proc say {text} {
    puts "flat timing: $text"
    flush stdout
}

# Stop on a missing input
proc need {path} {
    if {![file readable $path]} {
        say "FAIL: $path is missing"
        exit 1
    }
    return $path
}

# Check the inputs
set sdc [need $::env(FLAT_SDC)]
set libs [lmap lib $::env(FLAT_LIBS) { need $lib }]
if {![llength $libs]} {
    say "FAIL: no Liberty files for $corner"
    exit 1
}
foreach {level folder} [list $top $::env(FLAT_TOP_DIR) $partition $::env(FLAT_PARTITION_DIR)] {
    set netlist($level) [need $folder/layout/final.v]
    set spef($level) [need $folder/parasitics/$corner.spef]
}
say "$top with $partition, mode $mode, corner $corner"

# Read the libraries
foreach lib $libs {
    read_liberty $lib
}

# Link both levels
# Each copy takes the partition's own netlist, not its timing view.
read_verilog $netlist($top)
read_verilog $netlist($partition)
if {![link_design -hier -no_black_boxes $top]} {
    say "FAIL: $top does not link from the two netlists and the libraries"
    exit 1
}
set copies [lsort [lmap cell [get_cells -quiet -filter "ref_name == $partition" *] { get_full_name $cell }]]
if {![llength $copies]} {
    say "FAIL: $top holds no copy of $partition"
    exit 1
}
foreach copy $copies {
    if {![get_property [get_cells $copy] is_hierarchical]} {
        say "FAIL: $copy is linked as a black box"
        exit 1
    }
}
say "linked [llength [get_cells -hierarchical *]] cells with the copies $copies"

# Read the parasitics of every copy and of the top
proc read_parasitics {} {
    global copies spef partition top
    foreach copy $copies {
        read_spef -path $copy $spef($partition)
    }
    read_spef $spef($top)
}
read_parasitics

# Look for loaded nets without parasitics
# Dangling outputs, such as the memories' unused read data, have no wire and are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set bare 0
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "whole" : "part"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    set pin [get_pins -quiet $name]
    if {$section eq "part" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
        incr bare
        if {$bare <= 10} {
            say "no parasitics on the net of $name"
        }
    }
}
if {$section eq ""} {
    lappend problems "the annotation report could not be read"
} elseif {$bare} {
    lappend problems "$bare loaded nets without parasitics"
}

# Constrain the mode
# The port budgets count from the mean clock arrival of the built tree, here over the top's and
# the partitions' registers together. A load set later reaches a net only once its parasitics
# are read again.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics
say "constraints of mode $mode read from $sdc"

# Sort pins by level
proc level_of {name} {
    global copies top
    foreach copy $copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return $top
}

# Group the partitions' port pins
# A pin whose outer net meets another copy lies on the lag chain between instances.
set ports {}
foreach copy $copies {
    foreach pin [get_pins $copy/*] {
        set port [string range [get_full_name $pin] [string length $copy/] end]
        if {$port eq "clk"} continue
        set neighbour 0
        foreach touched [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
            if {[level_of [get_full_name $touched]] ni [list $copy $top]} {
                set neighbour 1
            }
        }
        switch -glob -- $port {
            lag_* { set group [expr {$neighbour ? "lag_between" : "lag_top"}] }
            bc_* { set group broadcast }
            rd_en - rd_addr* { set group request }
            rd_data* - rd_valid { set group readout }
            rst_n { set group reset }
            default { set group test }
        }
        dict lappend ports $group $pin
        dict lappend ports all $pin
    }
}

# Collect each level's registers
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict lappend registers [level_of [get_full_name $pin]] $pin
}
set data {}
foreach pin [all_registers -data_pins] {
    dict lappend data [level_of [get_full_name $pin]] $pin
}
foreach level [concat [list $top] $copies] {
    if {![dict exists $registers $level] || ![dict exists $data $level]} {
        say "FAIL: no registers found in $level"
        exit 1
    }
}

# Name the checks
# Each row gives its label, the modes in which it must find a setup path and a hold path, and
# its searches. The APB crossing is bounded by a maximum delay alone, so it has no hold path.
proc through {group} {
    global ports
    if {![dict exists $ports $group]} {
        return {}
    }
    return [list [list -through [dict get $ports $group]]]
}
set modes {func shift}
set inside {}
foreach copy $copies {
    lappend inside [list -from [dict get $registers $copy] -to [dict get $data $copy]]
}
set rows [list \
    [list "every path" $modes $modes [list {}]] \
    [list "inside the top" $modes $modes [list [list -from [dict get $registers $top] -to [dict get $data $top]]]] \
    [list "inside the partitions" $modes $modes $inside] \
    [list "every crossing of a partition edge" $modes $modes [through all]] \
    [list "lag chain between instances" func func [through lag_between]] \
    [list "lag chain to and from the top" {} {} [through lag_top]] \
    [list "broadcast (bc_*) into the partitions" func func [through broadcast]] \
    [list "readout requests (rd_en, rd_addr)" func func [through request]] \
    [list "readout data (rd_data, rd_valid)" func func [through readout]] \
    [list "reset (rst_n) into the partitions" func func [through reset]] \
    [list "test ports and sweep strap" shift shift [through test]] \
    [list "APB crossing, clk to pclk" func {} [list [list -from [get_clocks clk] -to [get_clocks pclk]]]] \
    [list "APB crossing, pclk to clk" func {} [list [list -from [get_clocks pclk] -to [get_clocks clk]]]] \
]

# Keep the worst path of a search
# The result is {slack startpoint endpoint}, or empty where the search finds no constrained path.
proc worst {side arguments} {
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$arguments] {
        set slack [get_property $end slack]
        if {![llength $found] || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $found
}

# Search each row
say "searching [llength $rows] groups of paths"
close [open $out/crossings.rpt w]
set results {}
foreach row $rows {
    lassign $row label needed(max) needed(min) searches
    set result [list $label]
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set best {}
        foreach arguments $searches {
            set found [worst $side $arguments]
            if {[llength $found] && (![llength $best] || [lindex $found 0] < [lindex $best 0])} {
                set best $found
            }
            if {[llength $arguments]} {
                set channel [open $out/crossings.rpt a]
                puts $channel "\n=== $label, $check\n"
                close $channel
                report_checks -path_delay $side -group_path_count 2 -format full_clock_expanded \
                    -fields {slew cap fanout} -digits 4 {*}$arguments >> $out/crossings.rpt
            }
        }
        if {![llength $best] && $mode in $needed($side)} {
            lappend problems "no constrained $check path for '$label'"
        }
        lappend result $best
    }
    lappend results $result
}

# Judge setup and hold
lassign [lindex $results 0] label setup_worst hold_worst
foreach {check found} [list setup $setup_worst hold $hold_worst] {
    if {![llength $found]} {
        lappend problems "no constrained $check path at all"
    } elseif {[lindex $found 0] < 0} {
        lappend problems "$check fails by [format %.4f [expr {-[lindex $found 0]}]] ns"
    }
}
with_output_to_variable text {report_tns -max -digits 4}
regexp {(-?[0-9.]+)\s*$} $text -> setup_tns
with_output_to_variable text {report_tns -min -digits 4}
regexp {(-?[0-9.]+)\s*$} $text -> hold_tns
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]

# Write the worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/hold.rpt
check_setup -verbose > $out/check_setup.rpt

# Measure insertion at each register
# A register's insertion is the middle of its early and late arrival, derates included. The
# memories are kept apart from the registers.
set memories {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_memory]} {
        dict set memories [get_property $cell name] 1
    }
}
say "measuring clock insertion at [llength [all_registers -edge_triggered -clock_pins]] clock pins"
set table [open $out/registers.tsv w]
puts $table "clock\tlevel\tpin\tearly_ns\tlate_ns"
set insertion {}
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach clock $clocks {
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set level [level_of $name]
        if {[dict exists $memories [get_property [get_cells -of_objects $pin] ref_name]]} {
            set level memories
        }
        puts $table "$clock\t$level\t$name\t$early\t$late"
        dict lappend insertion [list $clock $level] [expr {($early + $late) / 2}]
    }
}
close $table
report_clock_latency -digits 4 > $out/clocks.rpt
report_clock_skew -setup -digits 4 >> $out/clocks.rpt
report_clock_skew -hold -digits 4 >> $out/clocks.rpt

# Sum up insertion by level
set clock_rows {}
foreach clock $clocks {
    set both {}
    set levels 0
    foreach level [concat [list $top] $copies] {
        if {![dict exists $insertion [list $clock $level]]} {
            if {$clock eq "clk"} {
                lappend problems "no register of $level is clocked by clk"
            }
            continue
        }
        lappend both {*}[dict get $insertion [list $clock $level]]
        lappend clock_rows [list $clock $level [dict get $insertion [list $clock $level]]]
        incr levels
    }
    if {$levels > 1} {
        lappend clock_rows [list $clock "both levels" $both]
    }
    if {[dict exists $insertion [list $clock memories]]} {
        lappend clock_rows [list $clock memories [dict get $insertion [list $clock memories]]]
    }
}

# Time the assertion of the core reset
# The main reset generator's second assertion stage clears the core just after a clk edge. Timed
# through the clears into the data pins of the registers and the SRAM pins, the clearing must reach
# no such pin inside the hold window of its own edge, and must settle before the second edge after
# it. The registers whose data miss the first edge are listed in unsettled.txt, and for the
# registers that decide the SRAMs' writes or must keep their values, the cell outputs that the
# clearing reaches after that edge in late.txt, by level, for the check that no SRAM write follows
# from the unknown values that they take there. The last search leaves only those registers'
# inputs as endpoints, so it runs after every other. Only this search
# follows the clears' arcs.
if {$mode eq "func"} {
    # Find the stage among the registers, since the layout names the tie cell of its clear after it
    set stages {}
    foreach cell [all_registers -cells] {
        if {[string match "u_main_reset.u_assertion.stage?1?*" [get_full_name $cell]]} {
            lappend stages $cell
        }
    }
    set clock_pins {}
    foreach cell $stages {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                lappend clock_pins $pin
            }
        }
    }
    if {[llength $stages] != 1 || [llength $clock_pins] != 1} {
        lappend problems "the main reset generator's second assertion stage was not found ([llength $stages] cells)"
        lappend results [list "core reset assertion, first edge" {} {}]
        lappend results [list "core reset assertion, second edge" {} {}]
    } else {
        set clears [all_registers -async_pins]
        set cleared [dict create]
        foreach pin $clears {
            dict set cleared [get_full_name $pin] 1
        }
        set ends {}
        foreach pin [all_registers -data_pins] {
            if {![dict exists $cleared [get_full_name $pin]]} {
                lappend ends $pin
            }
        }
        set sta_preset_clear_arcs_enabled 1
        set arguments [list -from $clock_pins -through $clears -to $ends]
        set first [worst max $arguments]
        set hold [worst min $arguments]
        if {![llength $first] || ![llength $hold]} {
            lappend problems "no path of the core reset assertion through the clears"
        }
        if {[llength $hold] && [lindex $hold 0] < 0} {
            lappend problems "the core reset assertion through the clears fails hold by [format %.4f [expr {-[lindex $hold 0]}]] ns"
        }

        # Shift the setup check to the second edge
        set second {}
        if {[llength $first]} {
            set period [get_property [get_clocks clk] period]
            set second [lreplace $first 0 0 [expr {[lindex $first 0] + $period}]]
            if {[lindex $second 0] < 0} {
                lappend problems "the core reset assertion through the clears does not settle by the second edge, by [format %.4f [expr {-[lindex $second 0]}]] ns"
            }
        }
        lappend results [list "core reset assertion, first edge" $first $hold]
        lappend results [list "core reset assertion, second edge" $second {}]
        foreach side {max min} {
            report_checks -path_delay $side -group_path_count 2 -format full_clock_expanded \
                -fields {slew cap fanout} -digits 4 {*}$arguments >> $out/assertion.rpt
        }

        # Name a register by its level
        proc level_name {name} {
            global top partition
            set level [level_of $name]
            if {$level ne $top} {
                return "$partition [string range $name [string length $level/] end]"
            }
            return "$top $name"
        }

        # List the registers whose data miss the first edge
        set missed {}
        foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                -slack_max 0 {*}$arguments] {
            lappend missed [level_name [get_full_name [get_cells -of_objects [get_property $end endpoint]]]]
        }
        set missed [lsort -unique $missed]
        set file [open $out/unsettled.txt w]
        puts $file [join $missed \n]
        close $file
        say "[llength $missed] registers whose data miss the first edge after the core reset's assertion"

        # Find the registers that decide the SRAMs' writes, and those that must keep their values
        set judged [dict create]
        foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*" *] {
            if {[string match $::env(FLAT_UNJUDGED) [get_full_name $macro]]} continue
            foreach pin [get_pins -of_objects $macro] {
                if {![regexp {^[AB]_(MEN|WEN|BIST_EN|BIST_MEN|BIST_WEN)$} [get_property $pin lib_pin_name]]} continue
                foreach start [get_fanin -to $pin -startpoints_only -flat] {
                    if {[get_property $start is_clock]} {
                        set cell [get_cells -of_objects $start]
                        dict set judged [get_full_name $cell] $cell
                    }
                }
            }
        }
        foreach cell [all_registers -cells] {
            if {[string match $::env(FLAT_KEPT) [get_full_name $cell]]} {
                dict set judged [get_full_name $cell] $cell
            }
        }
        set file [open $out/judged.txt w]
        puts $file [join [lsort -unique [lmap name [dict keys $judged] { level_name $name }]] \n]
        close $file

        # Leave only those registers' data pins as endpoints
        set inputs [dict create]
        foreach cell [dict values $judged] {
            foreach pin [get_pins -of_objects $cell] {
                if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
                    dict set inputs [get_full_name $pin] 1
                }
            }
        }
        set others {}
        foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
            if {![dict exists $inputs [get_full_name $pin]]} {
                lappend others $pin
            }
        }
        set_false_path -to [concat $others [all_outputs]]

        # Leave out the paths from the ports too
        # The rst_n port's own paths through the release stages' clears end at the core reset,
        # which the second assertion stage holds high while the core runs, and rst_n cannot fall
        # again while the core is in reset, so only the assertion stage launches the clearing.
        set_false_path -from [all_inputs]
        say "[dict size $judged] registers decide the judged SRAMs' writes or must keep their values"

        # List the cell outputs that the clearing reaches after the first edge at those registers
        # A pin's slack here covers every path through it to those registers, so that an output
        # counts as late if any such path misses its edge.
        set late {}
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_hierarchical]} continue
            set slack [get_property $pin slack_max]
            if {$slack eq "" || $slack >= 0} continue
            lappend late "[level_name [get_full_name $cell]] [get_property $pin lib_pin_name]"
        }
        set late [lsort -unique $late]
        set file [open $out/late.txt w]
        puts $file [join $late \n]
        close $file
        say "[llength $late] cell outputs that the clearing reaches after the first edge at them"
        set sta_preset_clear_arcs_enabled 0
    }
}

# Print the summary
proc slack_text {found} {
    if {![llength $found]} {
        return none
    }
    return [format %+.4f [lindex $found 0]]
}
set rule [format "%-40s %12s %12s" [string repeat - 40] [string repeat - 12] [string repeat - 12]]
set summary [open $out/summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel ""
    puts $channel "Flat timing of $top with [llength $copies] copies of $partition, mode $mode, corner $corner"
    puts $channel ""
    puts $channel [format "%-40s %12s %12s" "paths" "setup (ns)" "hold (ns)"]
    puts $channel $rule
    foreach result $results {
        lassign $result label setup hold
        puts $channel [format "%-40s %12s %12s" $label [slack_text $setup] [slack_text $hold]]
    }
    puts $channel [format "%-40s %12s %12s" "TNS (ns)" $setup_tns $hold_tns]
    puts $channel [format "%-40s %12s %12s" "failing endpoints" $setup_failing $hold_failing]
    puts $channel ""
    puts $channel "Worst paths"
    foreach result $results {
        lassign $result label setup hold
        foreach {check found} [list setup $setup hold $hold] {
            if {[llength $found]} {
                puts $channel "  $label, $check [slack_text $found]: [lindex $found 1] -> [lindex $found 2]"
            }
        }
    }
    puts $channel ""
    puts $channel "Clock insertion at the registers (ns)"
    puts $channel [format "%-6s %-12s %8s %9s %9s %9s %9s" clock level count min mean max spread]
    puts $channel [format "%-6s %-12s %8s %9s %9s %9s %9s" ------ ------------ -------- --------- --------- --------- ---------]
    foreach clock_row $clock_rows {
        lassign $clock_row clock level times
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $channel [format "%-6s %-12s %8d %9.4f %9.4f %9.4f %9.4f" $clock $level [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    puts $channel ""
    if {[llength $problems]} {
        foreach problem $problems {
            puts $channel "flat timing: FAIL: $problem"
        }
    } else {
        puts $channel "flat timing: PASS in mode $mode at $corner"
    }
}
close $summary
say "done in [expr {[clock seconds] - $started}] s, reports in $out"
if {[llength $problems]} {
    exit 1
}
