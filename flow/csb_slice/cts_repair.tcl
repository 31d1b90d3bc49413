# Slice clock tree completion and timing repair (ORFS POST_CTS_TCL)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# long clock wires
# ring_clk enters at the west end of the south edge and the ring node sits at
# the east end, so its root buffer is about 100 um from the pin. The limit
# leaves the gated nets, which reach 60 um, to their gates.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 80

# gated nets
# A gate's flops are spread over up to 60 um, and a gate driving them directly
# gave up to 183 ps of clock transition at SS. Its flops are therefore split
# into groups of at most 24 um half-perimeter, each driven by a BUFx12 at its
# middle, so every gated flop sits one buffer below its gate. One buffer for
# all of a gate's flops still left 76 ps at the typical corner, against the
# 60 ps allowed, where they were spread over 40 um.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set group_span [expr {round(24.0 * $units)}]

# Loads ({iterm x y}) split in halves along the longer side until each fits the span
proc cts_groups {loads span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span || [llength $loads] < 4} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cts_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [cts_groups [lrange $sorted $half end] $span]]
}

set gate_buffers 0
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    foreach group [cts_groups $loads $group_span] {
        set x 0
        set y 0
        foreach load $group {
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set buffer [odb::dbInst_create $block $buffer_master clkbuf_gate_$gate_buffers]
        set group_net [odb::dbNet_create $block clknet_gate_$gate_buffers]
        $group_net setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $group_net
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $group_net
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr gate_buffers
    }
    incr gates
}
utl::info FLW 937 "cts: $gates gated nets driven by $gate_buffers buffers"

# Clock port reached from a net through tree buffers, or "" behind a clock gate
proc cts_root_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# leaf buffers of the ungated clk tree, which drive flops and nothing else
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq "CLK"
                && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        } else {
            incr others
        }
    }
    if {$flops > 0 && $others == 0 && [cts_root_of $net] eq "clk"} {
        lappend leaves $inst
    }
}
if {[llength $leaves] == 0} {
    utl::error FLW 932 "cts: no leaf buffer of the clk tree found"
}

# register file clocks
# Each clock pin of a register file loads 25 fF, and the pins sit at the top
# of a pin channel that has no rows. Each pin therefore gets a buffer of its
# own at the channel mouth, fed from the net that feeds the nearest leaf
# buffer, so it is clocked one stage down like the flops. One buffer for both
# pins left up to 123 ps of transition at the typical corner at the end of the
# 33 um wire.
set index 0
foreach entry $::register_file_clocks {
    lassign $entry iterm original
    if {$original ne "clk"} {
        utl::error FLW 933 "cts: a register file was clocked by $original, not clk"
    }
    set macro [$iterm getInst]
    set box [$macro getBBox]
    set x [expr {[$box xMin] - round((2.0 + $index % 2) * $units)}]
    set y [expr {[$box yMin] - round(1.0 * $units)}]

    set nearest ""
    set nearest_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]

    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_regfile_$index"]
    set net [odb::dbNet_create $block "clknet_regfile_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    utl::info FLW 934 "cts: [$macro getName]/[[$iterm getMTerm] getName] clocked by [$buffer getName]\
        from [$feed getName], beside [$nearest getName]"
    incr index
}
global_connect

# Port budgets count from the mean clock arrival at the port registers, which
# the SDC finds only once the tree exists. SDC_FILE is unset in this stage.
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)

# setup, then hold at the fast corner with HOLD_SLACK_MARGIN
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
