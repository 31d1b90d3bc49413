# Top scan chains, stitched by location after the first global placement (ORFS POST_GLOBAL_PLACE_SKIP_IO_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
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
            utl::error FLW 920 "scan: [[$iterm getInst] getName] is clocked through $master [$inst getName]"
        }
    }
    utl::error FLW 921 "scan: no clock port found for [[$iterm getInst] getName]"
}

# Greedy nearest-neighbour path that ends next to a point: built backwards
# from the point, then reversed. Flops are {inst x y}.
proc scan_path_to {flops x y} {
    set path {}
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $flop
        lassign $flop inst x y
    }
    return [lreverse $path]
}

proc scan_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# slices, numbered by the digit in their instance name
set slices [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csb_slice" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
        dict set slices $number $inst
    }
}
set chain_count [dict size $slices]
if {$chain_count != 8} {
    utl::error FLW 922 "scan: expected 8 slices, found $chain_count"
}

# scan flops by clock port
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [lindex [scan_clock_of [$inst findITerm CLK]] 0]
    set flop [list $inst {*}[scan_centre [$inst getBBox]]]
    switch -- $clock {
        clk {lappend core_flops $flop}
        ring_clk {lappend ring_flops $flop}
        default {utl::error FLW 923 "scan: unexpected scan clock $clock"}
    }
}

# The core flops are shared by column: four bands across the die, and in
# each band the northern half goes to the north slice's chain, the rest to the
# south slice's chain.
set core_groups [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    dict set core_groups $chain {}
}
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]
for {set column 0} {$column < 4} {incr column} {
    set band [lrange $by_x [expr {$column * $count / 4}] [expr {($column + 1) * $count / 4 - 1}]]
    set by_y [lsort -integer -decreasing -index 2 $band]
    set half [expr {[llength $by_y] / 2}]
    dict set core_groups $column [lrange $by_y 0 [expr {$half - 1}]]
    dict set core_groups [expr {$column + 4}] [lrange $by_y $half end]
}

# The ring flops sit at the spine centre; they are split in x order, the
# westmost share going to the westmost chains.
set ring_groups [dict create]
set ring_by_x [lsort -integer -index 1 $ring_flops]
set count [llength $ring_by_x]
set index 0
foreach chain {0 4 1 5 2 6 3 7} {
    dict set ring_groups $chain [lrange $ring_by_x [expr {$index * $count / 8}] [expr {($index + 1) * $count / 8 - 1}]]
    incr index
}

# Chain k runs from scan_in[k] straight into slice k, as the RTL ties them,
# through the slice's four chains, which the RTL joins and each of which ends
# on the slice's own lockup latch, then through the top's clk flops of its
# group, a lockup latch on the last one's leaf clock, and the top's ring_clk
# flops of its group to scan_out[k].
set report [open $::env(SCAN_CHAIN_FILE) w]
puts $report "# Written by flow/csb_top/place_scan_stitch.tcl: chain, position, instance, master, clock, inversions from scan_in"
puts $report "# SDFH has only QN, so every flop inverts; lockup latches (DLLx1, open while CLK is low) do not. A slice row"
puts $report "# stands for that slice's chains 0 to 3 in series; their inversions are in the slice's own chain file."

dict for {chain slice} $slices {
    set slice_name [$slice getName]
    set slice_in [$slice findITerm "scan_in\[0\]"]
    set slice_out [$slice findITerm "scan_out\[3\]"]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {[$slice_in getNet] ne [$scan_in getNet]} {
        utl::error FLW 924 "scan: scan_in\[$chain\] does not drive $slice_name scan_in\[0\]"
    }
    set position 0
    set inversions 0

    # The slice comes first: the RTL ties scan_in[k] to slice k's scan_in[0], and the slice's chains end on
    # its own lockup latch, which holds for whatever clock tree comes next.
    set launch {}
    foreach edge [get_timing_edges -to [get_pins "$slice_name/scan_out\[3\]"]] {
        lappend launch [get_full_name [get_property $edge from_pin]]
    }
    puts $report "$chain\t$position\t$slice_name\tcsb_slice\t[join [lsort -unique $launch] ,]\t$inversions"
    incr position

    # then the top's clk flops, from next to the slice's scan_out pin, and a lockup latch beside the last one on
    # its leaf clock, then the top's ring_clk flops, ending on scan_out[k]
    lassign [scan_centre [$slice_out getBBox]] pin_x pin_y
    set core_path [lreverse [scan_path_to [dict get $core_groups $chain] $pin_x $pin_y]]
    if {[llength $core_path]} {
        lassign [lrange [lindex $core_path end] 1 2] pin_x pin_y
    }
    set ring_path [lreverse [scan_path_to [dict get $ring_groups $chain] $pin_x $pin_y]]
    if {[llength $core_path] + [llength $ring_path]} {
        set out_net [$slice_out getNet]
        $slice_out disconnect
        set net [odb::dbNet_create $block "${slice_name}_scan_out_3"]
        $slice_out connect $net
        foreach flop $core_path {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
                [$inst findITerm QN] connect $net
            }
            incr inversions
            puts $report "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\tclk\t$inversions"
            incr position
        }
        if {[llength $core_path] && [llength $ring_path]} {
            set last [lindex $core_path end 0]
            set leaf [lindex [scan_clock_of [$last findITerm CLK]] 1]
            set name "scan_lockup_top_${chain}"
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $leaf
            set net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$last getLocation]
            $latch setPlacementStatus PLACED
            puts $report "$chain\t$position\t$name\tDLLx1_ASAP7_75t_R\tclk\t$inversions"
            incr position
        }
        foreach flop $ring_path {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
                [$inst findITerm QN] connect $net
            }
            incr inversions
            puts $report "$chain\t$position\t[$inst getName]\t[[$inst getMaster] getName]\tring_clk\t$inversions"
            incr position
        }

        # What the slice's last chain drove now hangs on the last ring flop.
        foreach iterm [$out_net getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        foreach bterm [$out_net getBTerms] {
            $bterm disconnect
            $bterm connect $net
        }
        odb::dbNet_destroy $out_net
    }
    puts "scan: chain $chain has [llength $core_path] clk flops, $slice_name and [llength $ring_path] ring_clk flops,\
        [expr {$inversions % 2 ? {inverting} : {not inverting}}] outside the slice"
}
close $report

# every scan input must be stitched
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        utl::error FLW 925 "scan: [$inst getName] was left out of every chain"
    }
}
