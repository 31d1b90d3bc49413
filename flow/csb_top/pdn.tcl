# Top power grid: rails and M5/M6 straps where the top has rows, M7 across the die, and M7 straps of both nets over
# each slice column's centre

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set slice_masters {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst isBlock] && $name ni $slice_masters} {
        lappend slice_masters $name
    }
}

# The grid, with the extra M7 straps over the slices' centres ({net offset} each)
# M5 and M6 stop at the slices, whose obstructions cover those layers, so they
# only reach the spine, the channels and the margins. M7 runs over everything.
proc define_top_grid {centre_straps} {
    define_pdn_grid -name top -voltage_domains CORE -pins M7
    add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
    # M7 takes only the widths of its table, 0.544 um at most.
    foreach strap $centre_straps {
        lassign $strap net offset
        add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 50 -offset $offset -number_of_straps 1 -nets $net
    }
    add_pdn_connect -grid top -layers {M1 M2}
    add_pdn_connect -grid top -layers {M2 M5}
    add_pdn_connect -grid top -layers {M5 M6}
    # pdngen's default V6 arrays put cuts 34 nm apart, and the deck wants 45.
    add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
    # Each slice's M6 supply pins join the M7 straps above them. pdngen drops
    # the top's straps within the halo, and the rows' outer rails lie 0.54 um
    # from a slice: with a halo of 2 um, and still of 0.5 um, those rails got
    # no vias and were fed along M1 and M2 (runs/107).
    define_pdn_grid -name slice -macro -cells $::slice_masters -voltage_domains CORE \
        -halo {0.2 0.2 0.2 0.2}
    add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# first pass: the regular grid, to find where its M7 straps fall
define_top_grid {}
pdngen
set straps {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [$box xMin] [$box xMax] $name]
            }
        }
    }
}
pdngen -ripup
pdngen -reset

# second pass: straps of both nets over each slice column's centre
# The sign-off's drop analysis feeds a hardened block's whole current into the
# middle of each of its supply pins. With the regular straps 10.8 um apart per
# net, that middle lay up to 5.4 um along the slice's M6 pin from the nearest
# M7 strap, and slice 6 read 17.2 mV there. Over each column's centre, four
# straps of 0.544 um (M7's widest), the nets alternating 0.4 um apart, are
# placed where the nearest strap of either net comes closest to the centre. A
# strap that would fall on a regular one of its net is left to it; none comes
# within 0.3 um of a regular strap otherwise.
set columns {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lassign [[$inst findITerm VDD] getAvgXY] found x y
        dict set columns $x 1
    }
}
set core_x [[$block getCoreArea] xMin]
set width [expr {round(0.544 * $units)}]
set step [expr {round(0.944 * $units)}]
set gap [expr {round(0.3 * $units)}]
set extra {}
foreach x [dict keys $columns] {
    set best ""
    foreach order {{VDD VSS} {VSS VDD}} {
        for {set start [expr {$x - 4 * $step}]} {$start <= $x} {incr start 2} {
            set block_straps {}
            set ok 1
            for {set i 0} {$i < 4} {incr i} {
                set lo [expr {$start + $i * $step}]
                set hi [expr {$lo + $width}]
                set net [lindex $order [expr {$i % 2}]]
                set kept 1
                foreach strap $straps {
                    lassign $strap x0 x1 name
                    if {$x0 == $lo && $name eq $net} {
                        set kept 0
                    } elseif {$x1 + $gap > $lo && $x0 - $gap < $hi} {
                        set ok 0
                    }
                }
                lappend block_straps [list $net $lo $hi $kept]
            }
            if {!$ok} {
                continue
            }
            # distance from the centre to the nearest strap of each net, block and regular
            set score 0
            foreach net {VDD VSS} {
                set near 1e12
                foreach strap [concat $block_straps [lmap s $straps {list [lindex $s 2] [lindex $s 0] [lindex $s 1] 0}]] {
                    lassign $strap name lo hi
                    if {$name ne $net} {
                        continue
                    }
                    set distance [expr {$x < $lo ? $lo - $x : ($x > $hi ? $x - $hi : 0)}]
                    set near [expr {min($near, $distance)}]
                }
                set score [expr {max($score, $near)}]
            }
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $block_straps]
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 971 [format "pdn: no room for straps over slice centre %.3f um" [expr {double($x) / $units}]]
    }
    foreach strap [lindex $best 1] {
        lassign $strap net lo hi kept
        if {$kept} {
            lappend extra [list $net [expr {double(($lo + $hi) / 2 - $core_x) / $units}]]
        }
    }
    utl::info FLW 970 [format "pdn: straps over slice centre %.3f um from %.3f um, nearest of each net %.3f um away" \
        [expr {double($x) / $units}] [expr {double([lindex $best 1 0 1]) / $units}] [expr {double([lindex $best 0]) / $units}]]
}
define_top_grid $extra
