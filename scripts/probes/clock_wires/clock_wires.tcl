# Clock nets whose wire differs between two routed databases while their pins do not
#   PROBE_BEFORE=a0.odb PROBE_AFTER=b0.odb openroad -exit -no_init -no_splash scripts/probes/clock_wires/clock_wires.tcl

# pins of a net, sorted
proc net_pins {net} {
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# A wire as a list of items that name layers, vias and pins, so that wires
# of two databases compare equal when their geometry and order are equal.
# The decoder's getRect has no Tcl binding, so patch offsets are read from
# the raw stream, where each RECT opcode (14) has four operands.
proc wire_items {wire} {
    if {$wire eq "NULL"} {
        return {}
    }
    set patches {}
    for {set i 0} {$i < [$wire length]} {incr i} {
        if {([$wire getOpcode $i] & 0x1F) == 14} {
            lappend patches [lmap k {0 1 2 3} {$wire getData [expr {$i + $k}]}]
        }
    }
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend items [list PATH [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend items [list JUNCTION [$decoder getJunctionValue] [$decoder getWireType]]
            } $odb::dbWireDecoder_SHORT {
                lappend items [list SHORT [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend items [list POINT {*}[$decoder getPoint] [[$decoder getLayer] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend items [list POINT_EXT {*}[lrange [$decoder getPoint_ext] 0 1] [[$decoder getLayer] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend items [list TECH_VIA [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_VIA {
                lappend items [list VIA [[$decoder getVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_RECT {
                lappend items [list RECT {*}[lindex $patches 0]]
                set patches [lrange $patches 1 end]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend items [list ITERM "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            } $odb::dbWireDecoder_BTERM {
                lappend items [list BTERM [[$decoder getBTerm] getName]]
            } default {
                error "clock_wires: opcode $op in the wire of [[$wire getNet] getName] is not handled"
            }
    }
    rename $decoder ""
    return $items
}

# Segments, vias and patches of a wire's items, sorted, and its length in
# database units. Two wires with equal shapes may still differ in the order
# in which their paths were written.
proc wire_shapes {items} {
    set shapes {}
    set length 0
    set points [dict create]
    set last ""
    foreach item $items {
        switch -- [lindex $item 0] {
            PATH {
                set last ""
            }
            JUNCTION - SHORT {
                set last [dict get $points [lindex $item 1]]
            }
            POINT - POINT_EXT {
                lassign $item - x y layer id
                if {$last ne "" && [lindex $last 2] eq $layer} {
                    lassign $last last_x last_y
                    incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
                    lappend shapes [list $layer {*}[lsort -integer [list $x $last_x]] {*}[lsort -integer [list $y $last_y]]]
                }
                set last [list $x $y $layer]
                dict set points $id $last
            }
            TECH_VIA - VIA {
                lappend shapes [list [lindex $item 1] {*}[lrange $last 0 1]]
                dict set points [lindex $item end] $last
            }
            RECT {
                lappend shapes [list RECT {*}$last {*}[lrange $item 1 end]]
            }
        }
    }
    return [list [lsort $shapes] $length]
}

# pins and wire of every clock net
proc clock_nets {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            dict set nets [$net getName] [list [net_pins $net] [wire_items [$net getWire]]]
        }
    }
    return [list $nets [$block getDbUnitsPerMicron]]
}

lassign [clock_nets $::env(PROBE_BEFORE)] before units
lassign [clock_nets $::env(PROBE_AFTER)] after

set same 0
set pins_changed {}
set moved {}
dict for {name record} $after {
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [lindex $record 0]} {
        lappend pins_changed $name
    } elseif {[lindex [dict get $before $name] 1] ne [lindex $record 1]} {
        lappend moved $name
    } else {
        incr same
    }
}
set removed 0
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        incr removed
    }
}

puts [format "clock_wires: %d clock nets, %d with the same wire, %d new or with changed pins, %d removed, %d rerouted with the same pins" \
    [dict size $after] $same [llength $pins_changed] $removed [llength $moved]]
foreach name $pins_changed {
    puts "clock_wires: new or changed pins $name"
}

puts [format "clock_wires: %-44s %10s %10s %s" rerouted_net before_um after_um same_shapes]
foreach name [lsort -dictionary $moved] {
    lassign [wire_shapes [lindex [dict get $before $name] 1]] shapes_before length_before
    lassign [wire_shapes [lindex [dict get $after $name] 1]] shapes_after length_after
    puts [format "clock_wires: %-44s %10.3f %10.3f %s" $name [expr {double($length_before) / $units}] \
        [expr {double($length_after) / $units}] [expr {$shapes_before eq $shapes_after ? "yes" : "no"}]]
}
