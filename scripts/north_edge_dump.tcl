# Cells, pins and port-net flight lines over the top's north input pins, as text for scripts/north_edge_picture.py
#   EDGE_ODB=top.odb EDGE_A0=a0.odb EDGE_OUT=edge.txt openroad -exit -no_init scripts/north_edge_dump.tcl

set a0 [odb::dbDatabase_create]
odb::read_db $a0 $::env(EDGE_A0)
set a0_cells [dict create]
foreach inst [[[$a0 getChip] getBlock] getInsts] {
    dict set a0_cells [$inst getName] [[$inst getMaster] getName]
}

read_db $::env(EDGE_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {box} {
    global units
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

# window over the place* pins
set x0 1e9
set x1 -1e9
set y1 -1e9
foreach bterm [$block getBTerms] {
    if {![string match place* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x0 [expr {min($x0, [$box xMin] / $units)}]
    set x1 [expr {max($x1, [$box xMax] / $units)}]
    set y1 [expr {max($y1, [$box yMax] / $units)}]
}
set window [list [expr {$x0 - 6}] [expr {$y1 - 16}] [expr {$x1 + 6}] $y1]
lassign $window wx0 wy0 wx1 wy1
set out [open $::env(EDGE_OUT) w]
puts $out "window $window"

# The first buffers are the loads of the input pins' nets.
set firsts [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            dict set firsts [[$iterm getInst] getName] 1
        }
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] / $units < $wx0 || [$box xMin] / $units > $wx1 || [$box yMax] / $units < $wy0 || [$box yMin] / $units > $wy1} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        continue
    }
    set kind a0
    if {[dict exists $firsts [$inst getName]]} {
        set kind first
    } elseif {![dict exists $a0_cells [$inst getName]]} {
        set kind b0
    } elseif {[dict get $a0_cells [$inst getName]] ne $master} {
        set kind resized
    }
    puts $out "cell $kind [um $box]"
}

# flight line from each input pin to its loads
foreach bterm [$block getBTerms] {
    if {![string match place* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    set box [$bterm getBBox]
    puts $out "pin [um $box]"
    set px [expr {([$box xMin] + [$box xMax]) / 2 / $units}]
    set py [expr {([$box yMin] + [$box yMax]) / 2 / $units}]
    foreach iterm [[$bterm getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        puts $out [format "line %.3f %.3f %.3f %.3f" $px $py [expr {$x / $units}] [expr {$y / $units}]]
    }
}
close $out
