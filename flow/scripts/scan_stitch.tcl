# Scan chain stitch by location, run after the first global placement
# (ORFS POST_GLOBAL_PLACE_SKIP_IO_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set band_height [expr {4 * [$block getDbUnitsPerMicron]}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Clock port and leaf net of a clock pin, through clock gates and buffers
proc scan_clock_of {iterm} {
    set net [$iterm getNet]
    set leaf $net
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $leaf]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            utl::error FLW 910 "scan: [$iterm getInst] [$iterm getMTerm] is clocked through $master [$inst getName]"
        }
    }
    utl::error FLW 911 "scan: no clock port found for [[$iterm getInst] getName]"
}

# A U-shaped path through a strip: north on its west half, south on its east half
proc scan_order_strip {flops band_height} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set order {}
    foreach leg [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
        set bands [dict create]
        foreach flop $leg {
            dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
        }
        set band_keys [lsort -integer [dict keys $bands]]
        if {$direction < 0} {
            set band_keys [lreverse $band_keys]
        }
        set east 1
        foreach key $band_keys {
            set row [lsort -integer -index 1 [dict get $bands $key]]
            if {!$east} {
                set row [lreverse $row]
            }
            lappend order {*}$row
            set east [expr {!$east}]
        }
    }
    return $order
}

# scan flops by clock port: {inst x y leaf_net}
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_clock_of [$inst findITerm CLK]] clock leaf
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $clock [list $inst $x $y $leaf]
}
foreach clock [dict keys $flops] {
    if {$clock ni {clk ring_clk}} {
        utl::error FLW 912 "scan: unexpected scan clock $clock"
    }
}
set core_flops [dict get $flops clk]
set ring_flops {}
if {[dict exists $flops ring_clk]} {
    set ring_flops [dict get $flops ring_clk]
}
set total [expr {[llength $core_flops] + [llength $ring_flops]}]
set per_chain [expr {($total + $chain_count - 1) / $chain_count}]

# The ring flops join the chain whose strip holds their centre.
set core_by_x [lsort -integer -index 1 $core_flops]
set ring_chain [expr {$chain_count - 1}]
if {[llength $ring_flops]} {
    set ring_x 0
    foreach flop $ring_flops {
        incr ring_x [lindex $flop 1]
    }
    set ring_x [expr {$ring_x / [llength $ring_flops]}]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set last [lindex $core_by_x [expr {min(($chain + 1) * $per_chain, [llength $core_by_x]) - 1}]]
        if {$ring_x <= [lindex $last 1]} {
            set ring_chain $chain
            break
        }
    }
}

# strip sizes: equal chains, with the ring chain's share of core flops reduced
set ring_chain_core [expr {max($per_chain - [llength $ring_flops], 0)}]
set other_core [expr {([llength $core_flops] - $ring_chain_core + $chain_count - 2) / ($chain_count - 1)}]
set strips {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$chain == $ring_chain ? $ring_chain_core : $other_core}]
    if {$chain == $chain_count - 1} {
        set size [expr {[llength $core_by_x] - $start}]
    }
    lappend strips [lrange $core_by_x $start [expr {$start + $size - 1}]]
    incr start $size
}

# stitch helpers
proc scan_output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc scan_add_lockup {block master name data leaf location} {
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect $leaf
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return [list $latch $output]
}

set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# Written by flow/scripts/scan_stitch.tcl: chain, position, instance (netlist name), master, clock, inversions from scan_in"
puts $report "# SDFH has only QN, so every flop inverts; lockup latches (DLLx1, open while CLK is low) do not."

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [scan_order_strip [lindex $strips $chain] $band_height]
    # The ring flops sit in the middle of their chain between two lockup
    # latches, so every chain starts and ends in the clk tree and the top
    # joins the slice's chains on one clock.
    set elements {}
    if {$chain == $ring_chain && [llength $ring_flops]} {
        set half [expr {[llength $order] / 2}]
        set elements [lrange $order 0 [expr {$half - 1}]]
        lappend elements lockup
        lappend elements {*}[scan_order_strip $ring_flops $band_height]
        lappend elements lockup
        lappend elements {*}[lrange $order $half end]
    } else {
        set elements $order
    }
    lappend elements lockup

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_in getNet]
    set clock clk
    set leaf ""
    set location {0 0}
    set inversions 0
    set position 0
    set latches 0
    foreach element $elements {
        if {$element eq "lockup"} {
            set name "scan_lockup_${chain}_${latches}"
            lassign [scan_add_lockup $block $latch_master $name $net $leaf $location] latch net
            puts $report "$chain\t$position\t$name\tDLLx1_ASAP7_75t_R\t$clock\t$inversions"
            incr latches
        } else {
            lassign $element inst x y leaf
            [$inst findITerm SI] connect $net
            set net [scan_output_net $block [$inst findITerm QN]]
            set clock [lindex [scan_clock_of [$inst findITerm CLK]] 0]
            set location [$inst getLocation]
            incr inversions
            puts $report "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t[[$inst getMaster] getName]\t$clock\t$inversions"
        }
        incr position
    }

    # scan_out takes the last lockup latch; drop the tie cell that held it low
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    puts "scan: chain $chain has [expr {$position - $latches}] flops and $latches lockup latches, [expr {$inversions % 2 ? {inverting} : {not inverting}}]"
}
close $report

# every scan input must be stitched
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        utl::error FLW 913 "scan: [$inst getName] was left out of every chain"
    }
}
