# Slice pin placement (ORFS PRE_IO_PLACEMENT_TCL)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Every signal pin is on the south edge, which faces the spine in both rows of
# the top (the south row is mirrored). Input streams with their ready outputs
# take the west half and output streams with their ready inputs the east half.
# The ring enters at the west end and leaves at the east end, so a hop to the
# next slice of a row crosses only the channel between them. Clock, reset and
# scan pins meet at the middle, where the trees and the chains start.
set west_groups {
    {ring_rst_in_n ring_clk ring_in_valid ring_in_ready ring_in_data}
    {open_valid open_ready open_data}
    {verify_valid verify_ready verify_data}
    {place_valid place_ready place_data}
    {slice_id}
    {scan_en scan_in}
    {rst_n clk}
}
set east_groups {
    {scan_out}
    {cmpl_valid cmpl_ready cmpl_data}
    {poison_valid poison_ready poison_data}
    {ring_out_valid ring_out_ready ring_out_data ring_rst_out_n}
}

# Vertical M5 pins, six tracks apart within a group and 2 um between groups.
set layer M5
set track [expr {round(0.048 * $units)}]
set track_offset [expr {round(0.012 * $units)}]
set spacing [expr {6 * $track}]
set gap [expr {round(2.0 * $units)}]
set pin_width [expr {0.024}]
set pin_length [expr {0.192}]

# No pin on a track that an M5 supply strap covers.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer} {
                lappend straps [list [expr {[$wire xMin] - $track}] [expr {[$wire xMax] + $track}]]
            }
        }
    }
}

proc pin_names {block base} {
    if {[$block findBTerm $base] ne "NULL"} {
        return [list $base]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^[string map {[ \\[ ] \\]} $base]\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        }
    }
    if {![llength $bits]} {
        utl::error FLW 930 "pins: no port $base"
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc free_track {x straps track track_offset step} {
    if {$step > 0} {
        set x [expr {(($x - $track_offset + $track - 1) / $track) * $track + $track_offset}]
    } else {
        set x [expr {(($x - $track_offset) / $track) * $track + $track_offset}]
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach strap $straps {
            lassign $strap low high
            if {$x >= $low && $x <= $high} {
                set x [expr {$x + ($step > 0 ? $track : -$track)}]
                set moved 1
            }
        }
    }
    return $x
}

# west half from the west end, east half from the east end
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set placed 0
foreach groups [list $west_groups [lreverse $east_groups]] start [list [expr {[$die xMin] + $gap}] [expr {[$die xMax] - $gap}]] step {1 -1} {
    set x $start
    foreach group $groups {
        set names {}
        foreach base $group {
            lappend names {*}[pin_names $block $base]
        }
        if {$step < 0} {
            set names [lreverse $names]
        }
        foreach name $names {
            set x [free_track $x $straps $track $track_offset $step]
            if {($step > 0 && $x > $middle) || ($step < 0 && $x < $middle)} {
                utl::error FLW 931 "pins: $name does not fit in its half of the south edge"
            }
            place_pin -pin_name $name -layer $layer \
                -location [list [expr {double($x) / $units}] [expr {[$die yMin] / double($units) + $pin_length / 2}]] \
                -pin_size [list $pin_width $pin_length] -force_to_die_boundary
            incr placed
            set x [expr {$x + $step * $spacing}]
        }
        set x [expr {$x + $step * ($gap - $spacing)}]
    }
}

set signals 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
    }
}
if {$placed != $signals} {
    utl::error FLW 932 "pins: placed $placed of $signals signal ports"
}
