# ECO targets of one level, its B0 database against its A0 database
#   ECO_START=A0.odb ECO_FINAL=B0.odb [HOLD_PREFIXES="route_hold_ b0_hold_"] openroad -exit -no_init checks/eco_targets.tcl

proc fail {text} {
    puts "eco_targets: FAIL $text"
    exit 1
}

proc load {variable} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        fail "no database: set $variable to an existing .odb"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $::env($variable)} message]} {
        fail "cannot read $::env($variable): $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        fail "$::env($variable) holds no block"
    }
    return [$chip getBlock]
}

# Standard cells and macros by instance name. Taps, fillers and decaps are left out, as checks/targets.tcl does.
proc inventory {block} {
    set units [$block getDbUnitsPerMicron]
    set cells [dict create]
    set macros [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set record [list $name {*}[$inst getLocation] [$inst getOrient]]
        if {[$master isBlock]} {
            dict set macros [$inst getName] $record
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        dict set cells [$inst getName] [list {*}$record $area]
    }
    return [list $cells $macros]
}

# every box of every special net, as a count of equal boxes
proc grid_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        dict incr shapes [list [$net getName] net]
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer "via [$via getName]"
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                dict incr shapes [list [$net getName] $layer [$box getWireShapeType] [$swire getWireType] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $shapes
}

# clock nets with their pins and routing, and the cells that drive them
proc clock_tree {block} {
    set nets [dict create]
    set drivers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins [lmap bterm [$net getBTerms] {$bterm getName}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isOutputSignal]} {
                dict set drivers [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            }
        }
        set route {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            for {set i 0} {$i < [$wire length]} {incr i} {
                lappend route [$wire getOpcode $i] [$wire getData $i]
            }
        }
        dict set nets [$net getName] [list [lsort $pins] $route]
    }
    return [list $nets $drivers]
}

# names in one dict and not the other, or with another value
proc differences {before after} {
    set changed {}
    dict for {name value} $before {
        if {![dict exists $after $name]} {
            lappend changed "$name removed"
        } elseif {[dict get $after $name] ne $value} {
            lappend changed "$name changed"
        }
    }
    dict for {name value} $after {
        if {![dict exists $before $name]} {
            lappend changed "$name added"
        }
    }
    return $changed
}

set hold_prefixes {hold}
if {[info exists ::env(HOLD_PREFIXES)]} {
    lappend hold_prefixes {*}$::env(HOLD_PREFIXES)
}

set start [load ECO_START]
set final [load ECO_FINAL]
if {[$start getName] ne [$final getName]} {
    fail "the databases hold different blocks, [$start getName] and [$final getName]"
}
lassign [inventory $start] start_cells start_macros
lassign [inventory $final] final_cells final_macros
set count [dict size $start_cells]
if {$count == 0} {
    fail "no standard cell in $::env(ECO_START)"
}
set misses 0
puts "eco_targets: [$start getName], A0 $::env(ECO_START), B0 $::env(ECO_FINAL)"

# change count
set added 0
set removed 0
set resized 0
set vt_swaps 0
set resized_moved 0
set moved 0
dict for {name record} $start_cells {
    if {![dict exists $final_cells $name]} {
        incr removed
        continue
    }
    lassign $record master x y orient
    lassign [dict get $final_cells $name] final_master final_x final_y final_orient
    if {$master ne $final_master} {
        incr resized
        if {[regsub {_(R|L|SL)$} $master {}] eq [regsub {_(R|L|SL)$} $final_master {}]} {
            incr vt_swaps
        }
        if {$x != $final_x || $y != $final_y || $orient ne $final_orient} {
            incr resized_moved
        }
    } elseif {$x != $final_x || $y != $final_y || $orient ne $final_orient} {
        incr moved
    }
}
dict for {name record} $final_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    }
}
set changes [expr {$added + $removed + $resized + $moved}]
set allowance [expr {int(0.05 * $count)}]
set verdict [expr {$changes <= $allowance ? "ok" : "MISS"}]
if {$verdict ne "ok"} {
    incr misses
}
puts [format "eco_targets: %-4s changes %d of %d A0 cells, %.2f%% (limit 5%%, %d cells)" \
    $verdict $changes $count [expr {100.0 * $changes / $count}] $allowance]
puts "eco_targets:      added $added, removed $removed, resized $resized ($vt_swaps of them Vt swaps), moved $moved"
# The sign-off's frozen check counts a resized cell that also moved twice.
puts "eco_targets:      distinct changed cells $changes; $resized_moved resized cells also moved, [expr {$changes + $resized_moved}] counted as the sign-off counts"

# hold buffers and SLVT cells of B0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set slvt_cells 0
dict for {name record} $final_cells {
    lassign $record master - - - area
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL $master]} {
        incr slvt_cells
    }
    foreach prefix $hold_prefixes {
        if {[regexp "^${prefix}\[0-9\]+\$" $name]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $area}]
            break
        }
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$hold_share <= 8.0 ? "ok" : "MISS"}]
if {$verdict ne "ok"} {
    incr misses
}
puts [format "eco_targets: %-4s hold buffers %d (%s), %.1f of %.1f um2, %.2f%% of cell area (limit 8%%)" \
    $verdict $hold_cells [join [lmap prefix $hold_prefixes {format %s<N> $prefix}] ", "] $hold_area $cell_area $hold_share]
set slvt_share [expr {100.0 * $slvt_cells / [dict size $final_cells]}]
set verdict [expr {$slvt_share <= 25.0 ? "ok" : "MISS"}]
if {$verdict ne "ok"} {
    incr misses
}
puts [format "eco_targets: %-4s SLVT cells %d of %d, %.2f%% (limit 25%%)" \
    $verdict $slvt_cells [dict size $final_cells] $slvt_share]

# power grid
set units [$start getDbUnitsPerMicron]
set start_shapes [grid_shapes $start]
set final_shapes [grid_shapes $final]
set only_start {}
set only_final {}
dict for {shape number} $start_shapes {
    set extra [expr {$number - ([dict exists $final_shapes $shape] ? [dict get $final_shapes $shape] : 0)}]
    for {set i 0} {$i < $extra} {incr i} {
        lappend only_start $shape
    }
}
dict for {shape number} $final_shapes {
    set extra [expr {$number - ([dict exists $start_shapes $shape] ? [dict get $start_shapes $shape] : 0)}]
    for {set i 0} {$i < $extra} {incr i} {
        lappend only_final $shape
    }
}
set special_nets [llength [lsearch -all -index 1 [dict keys $start_shapes] net]]
set boxes 0
foreach number [dict values $start_shapes] {
    incr boxes $number
}
if {[llength $only_start] == 0 && [llength $only_final] == 0} {
    puts "eco_targets: ok   power grid as in A0, $special_nets special nets with [expr {$boxes - $special_nets}] wires and vias"
} else {
    incr misses
    puts "eco_targets: MISS power grid: [llength $only_start] shapes of A0 missing, [llength $only_final] new in B0"
    foreach {label shapes} [list "A0 only" $only_start "B0 only" $only_final] {
        foreach shape [lrange $shapes 0 4] {
            if {[lindex $shape 1] eq "net"} {
                puts "eco_targets:      $label: special net [lindex $shape 0]"
                continue
            }
            lassign $shape net layer shape_type wire_type x0 y0 x1 y1
            puts [format "eco_targets:      %s: %s %s %s %s (%.4f %.4f) (%.4f %.4f) um" $label $net $layer \
                $shape_type $wire_type [expr {double($x0) / $units}] [expr {double($y0) / $units}] \
                [expr {double($x1) / $units}] [expr {double($y1) / $units}]]
        }
    }
}

# clock trees and macros
# The leaf routing of a clock net changes when one of its registers is moved, which the 5% allowance permits, so
# rerouted clock nets are counted for information and only pins, tree cells and macros are judged.
lassign [clock_tree $start] start_clock_nets start_drivers
lassign [clock_tree $final] final_clock_nets final_drivers
set net_changes {}
set rerouted 0
dict for {name record} $start_clock_nets {
    if {![dict exists $final_clock_nets $name]} {
        lappend net_changes "$name removed"
    } elseif {[lindex [dict get $final_clock_nets $name] 0] ne [lindex $record 0]} {
        lappend net_changes "$name pins changed"
    } elseif {[lindex [dict get $final_clock_nets $name] 1] ne [lindex $record 1]} {
        incr rerouted
    }
}
dict for {name record} $final_clock_nets {
    if {![dict exists $start_clock_nets $name]} {
        lappend net_changes "$name added"
    }
}
set driver_changes [differences $start_drivers $final_drivers]
set macro_changes [differences $start_macros $final_macros]
set frozen_changes [concat $net_changes $driver_changes $macro_changes]
set verdict [expr {[llength $frozen_changes] == 0 ? "ok" : "MISS"}]
if {$verdict ne "ok"} {
    incr misses
}
puts [format "eco_targets: %-4s clock nets %d (%d changed), their %d driving cells (%d changed), macros %d (%d changed);\
    %d clock nets rerouted" $verdict [dict size $start_clock_nets] [llength $net_changes] [dict size $start_drivers] \
    [llength $driver_changes] [dict size $start_macros] [llength $macro_changes] $rerouted]
foreach change [lrange $frozen_changes 0 9] {
    puts "eco_targets:      $change"
}

if {$misses} {
    fail "$misses targets missed"
}
puts "eco_targets: PASS"
