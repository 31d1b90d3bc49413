# Floorplan check of the placed top; exits 1 on any miss.
# Run through ORFS (make -f flow/stage.mk LEVEL=csb_top do-run RUN_SCRIPT=...),
# which exports the flow's settings. TOP_ODB names another database.

if {[info exists ::env(TOP_ODB)]} {
    read_db $::env(TOP_ODB)
} else {
    read_db $::env(RESULTS_DIR)/3_place.odb
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok item detail} {
    global failures
    if {$ok} {
        puts "PASS $item: $detail"
    } else {
        puts "FAIL $item: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# outline near 2:1
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {$aspect >= 1.9 && $aspect <= 2.1}] aspect \
    [format "die %.3f x %.3f um, %.3f:1 (1.9 to 2.1)" [um [$die dx]] [um [$die dy]] $aspect]

# slices: eight, inside the die, north row R0 above south row MX
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "csb_slice" && [regexp {(\d+)\D*$} [$inst getName] -> number]} {
        lappend slices [list $number $inst]
    }
}
set slices [lsort -integer -index 0 $slices]
result [expr {[llength $slices] == 8}] slices "[llength $slices] csb_slice instances"

set rows [dict create north {} south {}]
foreach entry $slices {
    lassign $entry number inst
    set box [$inst getBBox]
    set row [expr {$number < 4 ? "north" : "south"}]
    set wanted [expr {$number < 4 ? "R0" : "MX"}]
    result [expr {[$inst getOrient] eq $wanted}] orientation/$number "[$inst getName] [$inst getOrient], wanted $wanted"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] fixed/$number \
        "[$inst getName] [$inst getPlacementStatus]"
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
                      [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    result $inside inside/$number [format "%s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    dict lappend rows $row $box
}

# channels between neighbours of a row, at most 12 um; rows apart by the spine
foreach row {north south} {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $rows $row]]
    set levels {}
    for {set i 0} {$i < [llength $boxes]} {incr i} {
        set box [lindex $boxes $i]
        lappend levels [$box yMin]
        if {$i == 0} continue
        set channel [um [expr {[$box xMin] - [[lindex $boxes [expr {$i - 1}]] xMax]}]]
        result [expr {$channel > 0 && $channel <= 12.0}] channel/$row/$i [format "%.3f um (above 0, at most 12)" $channel]
    }
    result [expr {[llength [lsort -unique $levels]] == 1}] row/$row "[llength $boxes] slices on one line"
}
set north [dict get $rows north]
set south [dict get $rows south]
if {[llength $north] && [llength $south]} {
    set spine [um [expr {[[lindex $north 0] yMin] - [[lindex $south 0] yMax]}]]
    result [expr {$spine > 0}] spine [format "%.3f um between the rows" $spine]
}

# port sides
set sides {
    west {verify* open_*}
    north {place*}
    east {cmpl* poison_*}
    south {ring_* scan_* clk ring_clk rst_n ring_rst_n}
}
set misplaced {}
set unplaced {}
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || $box eq "NULL"} {
        lappend unplaced $name
        continue
    }
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                    [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    if {$side ne $wanted} {
        lappend misplaced "$name on $side, wanted [expr {$wanted eq {} ? {no side} : $wanted}]"
    }
    incr checked
}
result [expr {[llength $unplaced] == 0}] pins/placed "[llength $unplaced] of [llength [$block getBTerms]] ports unplaced [lrange $unplaced 0 4]"
result [expr {[llength $misplaced] == 0}] pins/sides "$checked placed ports, [llength $misplaced] on the wrong side [lrange $misplaced 0 4]"

# routing layers: the top routes M1 to M7 and crosses a slice only on M7
set top_layer [$tech findLayer M7]
set limit [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "M7"}]
result [expr {$limit eq "M7"}] layers/limit "MAX_ROUTING_LAYER $limit (M7)"
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend high "[$bterm getName] [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
            lappend high "[$net getName] [$layer getName]"
            break
        }
    }
}
result [expr {[llength $high] == 0}] layers/signal "[llength $high] ports or nets above M7 [lrange $high 0 4]"

# Each slice's outline must be blocked on M1 to M6, by the abstract's own
# obstructions and pins or by the top's blockages, so the top's router can
# cross a slice only on M7. Coverage is counted on a 1 um raster.
proc raster {cells box} {
    upvar $cells covered
    global dbu
    for {set x [expr {[lindex $box 0] / $dbu}]} {$x < ([lindex $box 2] + $dbu - 1) / $dbu} {incr x} {
        for {set y [expr {[lindex $box 1] / $dbu}]} {$y < ([lindex $box 3] + $dbu - 1) / $dbu} {incr y} {
            dict set covered $x,$y 1
        }
    }
}
foreach entry $slices {
    lassign $entry number inst
    set master [$inst getMaster]
    set outline [$inst getBBox]
    set flip [expr {[$inst getOrient] eq "MX"}]
    foreach name {M1 M2 M3 M4 M5 M6} {
        set layer [$tech findLayer $name]
        set shapes [$master getObstructions]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                lappend shapes {*}[$mpin getGeometry]
            }
        }
        set covered [dict create]
        foreach shape $shapes {
            if {[$shape getTechLayer] ne $layer} continue
            set x0 [expr {[$outline xMin] + [$shape xMin]}]
            set x1 [expr {[$outline xMin] + [$shape xMax]}]
            if {$flip} {
                set y0 [expr {[$outline yMax] - [$shape yMax]}]
                set y1 [expr {[$outline yMax] - [$shape yMin]}]
            } else {
                set y0 [expr {[$outline yMin] + [$shape yMin]}]
                set y1 [expr {[$outline yMin] + [$shape yMax]}]
            }
            raster covered [list [expr {$x0 - [$outline xMin]}] [expr {$y0 - [$outline yMin]}] \
                [expr {$x1 - [$outline xMin]}] [expr {$y1 - [$outline yMin]}]]
        }
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $layer} continue
            set x0 [expr {max([$box xMin], [$outline xMin]) - [$outline xMin]}]
            set y0 [expr {max([$box yMin], [$outline yMin]) - [$outline yMin]}]
            set x1 [expr {min([$box xMax], [$outline xMax]) - [$outline xMin]}]
            set y1 [expr {min([$box yMax], [$outline yMax]) - [$outline yMin]}]
            if {$x1 > $x0 && $y1 > $y0} {
                raster covered [list $x0 $y0 $x1 $y1]
            }
        }
        set total [expr {(([$outline getDX] + $dbu - 1) / $dbu) * (([$outline getDY] + $dbu - 1) / $dbu)}]
        set share [expr {100.0 * [dict size $covered] / $total}]
        result [expr {$share >= 99.0}] layers/$number/$name [format "%s blocked over %.1f%% of its outline on %s" \
            [$inst getName] $share $name]
    }
}
if {[llength $slices]} {
    set open {}
    foreach obstruction [[[lindex $slices 0 1] getMaster] getObstructions] {
        if {[[$obstruction getTechLayer] getName] eq "M7"} {
            lappend open M7
        }
    }
    result [expr {[llength $open] == 0}] layers/slice_M7 "csb_slice has [llength $open] obstructions on M7"
}

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
