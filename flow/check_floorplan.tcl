# Floorplan and scan check of the placed slice; exits 1 on any miss.
# Run through ORFS (make ... run RUN_SCRIPT=flow/check_floorplan.tcl), which
# exports the flow's settings. CHECK_ODB names another placed database.

set results $::env(RESULTS_DIR)
set placed_file $results/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set placed_file $::env(CHECK_ODB)
}
set misses 0

proc miss {text} {
    global misses
    puts "check: MISS $text"
    incr misses
}

proc pass {text} {
    puts "check: ok   $text"
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# starting utilization, from the floorplan before taps and repair
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $results/2_1_floorplan.odb
set start [[$start_db getChip] getBlock]
set core [$start getCoreArea]
set core_area [expr {[microns $start [$core dx]] * [microns $start [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$start getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns $start [$master getWidth]] * [microns $start [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set text [format "starting utilization %.1f%% (%.0f um2 of cells in %.0f um2 of core less macros)" \
    $utilization $cell_area [expr {$core_area - $macro_area}]]
if {abs($utilization - 52.0) <= 2.0} { pass $text } else { miss "$text, target 52%" }

# placed design
read_db $placed_file
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set text [format "outline %.3f x %.3f um, aspect %.2f" [microns $block [$die dx]] [microns $block [$die dy]] $ratio]
if {$ratio >= 1.35 && $ratio <= 1.65} { pass $text } else { miss "$text, target near 3:2" }

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced == 0} { pass "every instance placed" } else { miss "$unplaced instances unplaced" }

# register files: upright, one orientation, on the north edge, west to east in
# data-flow order, each with a free pin channel on its west side
set order {u_verify[./]* u_place[./]* u_descriptors[./]* u_commit[./]* u_cmpl_fifo[./]*}
set macros {}
foreach inst [$block getInsts] {
    if {[string match fakeregfile* [[$inst getMaster] getName]]} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lmap item [lsort -integer -index 0 $macros] {lindex $item 1}]
if {[llength $macros] == 5} { pass "5 register files" } else { miss "[llength $macros] register files, expected 5" }
set orients [lsort -unique [lmap inst $macros {$inst getOrient}]]
if {$orients eq "R0"} { pass "register files all in R0" } else { miss "register file orientations $orients" }

set channel_min [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set west [$core xMin]
set before $misses
foreach inst $macros pattern $order {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![string match $pattern $name]} {
        miss "$name stands where $pattern belongs"
    }
    if {[$box getDY] <= [$box getDX]} {
        miss "$name is not upright"
    }
    if {abs([$box yMax] - [$core yMax]) > 100} {
        miss "$name is [microns $block [expr {[$core yMax] - [$box yMax]}]] um off the north core edge"
    }
    set gap [expr {[$box xMin] - $west}]
    if {$gap < $channel_min} {
        miss "$name has a [microns $block $gap] um pin channel"
    }
    # no standard cell in the channel
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$box xMin] - $channel_min && [$cell_box xMin] < [$box xMin]
            && [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin]} {
            incr intruders
        }
    }
    if {$intruders} {
        miss "$intruders cells in the pin channel of $name"
    }
    set west [$box xMax]
}
if {$misses == $before} { pass "register files upright, flush with the north edge, in data-flow order, 5 um channels clear" }

# room for hold buffers below every channel mouth
set reserved 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr reserved
    }
}
if {$reserved >= [llength $macros]} { pass "$reserved soft blockages keep room for hold buffers" } else { miss "$reserved soft blockages for [llength $macros] register files" }

# pins: signals on the south edge, input streams west, output streams east,
# on M4 to M6; supply pins on M6
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set west_patterns {verify_* place_* open_* ring_in_* ring_clk ring_rst_in_n}
set east_patterns {cmpl_* poison_* ring_out_* ring_rst_out_n}
set pin_misses 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin $boxes {
            foreach shape [$bpin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "M6"} {
                    incr pin_misses
                    miss "supply pin $name on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set shape [lindex [[lindex $boxes 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {$layer ni {M4 M5 M6}} {
        incr pin_misses
        miss "$name on $layer"
    }
    if {[$shape yMin] != [$die yMin]} {
        incr pin_misses
        miss "$name is not on the south edge"
    }
    foreach pattern $west_patterns {
        if {[string match $pattern $name] && $x > $middle} {
            incr pin_misses
            miss "$name is in the east half"
        }
    }
    foreach pattern $east_patterns {
        if {[string match $pattern $name] && $x < $middle} {
            incr pin_misses
            miss "$name is in the west half"
        }
    }
}
if {!$pin_misses} { pass "pins on the south edge, input streams west, output streams east, supply on M6" }

# routing layers
if {$::env(MAX_ROUTING_LAYER) eq "M6" && $::env(MIN_ROUTING_LAYER) eq "M2"} {
    pass "routing layers M2 to M6"
} else {
    miss "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}

# scan chains, walked through the netlist and compared with the chain file
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# the next chain element on a net, through repair buffers
proc next_element {net} {
    set pending [list $net]
    set found {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI")
                || ([string match DLL* $master] && $pin eq "D" && [string match scan_lockup* [$inst getName]])} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

set chain_file [open $::env(SCAN_CHAIN_FILE)]
set listed [dict create]
while {[gets $chain_file line] >= 0} {
    if {[string match #* $line]} {
        continue
    }
    lassign [split $line \t] chain position name
    dict lappend listed $chain $name
}
close $chain_file

set scanned [dict create]
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set end [$block findBTerm "scan_out\[$chain\]"]
    set walked {}
    set last_root ""
    set after_latch 0
    set chain_misses 0
    while {1} {
        set next [next_element $net]
        if {[llength $next] != 1} {
            break
        }
        set inst [lindex $next 0]
        lappend walked [string map {\\ {}} [$inst getName]]
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            set after_latch 1
        } else {
            set root [clock_root [$inst findITerm CLK]]
            if {$last_root ne "" && $root ne $last_root && !$after_latch} {
                incr chain_misses
                miss "chain $chain passes from $last_root to $root at [$inst getName] without a lockup latch"
            }
            set last_root $root
            set after_latch 0
            dict set scanned [$inst getName] $chain
            set net [[$inst findITerm QN] getNet]
        }
    }
    set reaches_out 0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending check]
        if {[lsearch -exact [lmap bterm [$check getBTerms] {$bterm getName}] [$end getName]] >= 0} {
            set reaches_out 1
        }
        foreach iterm [$check getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    if {!$reaches_out} {
        incr chain_misses
        miss "chain $chain does not reach scan_out\[$chain\] after [llength $walked] elements"
    } elseif {!$after_latch} {
        incr chain_misses
        miss "chain $chain does not end on a lockup latch"
    }
    if {$walked ne [dict get $listed $chain]} {
        incr chain_misses
        miss "chain $chain differs from the chain file"
    }
    if {!$chain_misses} {
        pass "chain $chain: [llength $walked] elements, ends on a lockup latch, matches the chain file"
    }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $scanned [$inst getName]]} {
        incr unchained
    }
}
if {$unchained == 0} { pass "every scan flop is on a chain" } else { miss "$unchained scan flops on no chain" }

puts "check: $misses misses"
if {$misses} {
    exit 1
}
