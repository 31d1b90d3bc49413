# B0 port round of the top: one small buffer at each input pin
#
# The SDC drives each input with BUFx2 and loads it with 10 fF, so a port net
# reaches 100 ps at SS at about 13.4 fF and has some 3.4 fF of its own. Each
# earlier round put a BUFx4 at a port whose net was over the limit, and setup
# repair then sized it to BUFx12f, whose 2.26 fF input loaded the net again,
# so the next round stacked another buffer ahead of it. On runs/304 the
# place0_data[20] path ran through four such buffers and two hold buffers,
# with 56 ps of hold slack at FF. This round takes out the stacked buffers
# where hold allows it, puts one buffer with a small input at the legal site
# nearest each such pin, moving cells aside where it must, and routes it.
# It does the same at each slice output whose net the slice's view reads
# over 65 ps at SS (see "first buffers at the slices' outputs").

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] b0_procs.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach overlay $::env(ECO_OVERLAY) {
    read_sdc $overlay
}
set_propagated_clock [all_clocks]
eco_summary "start"

set cells [eco_snapshot $block]
set connections [eco_connections $block]
set units [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# Hold at FF is kept at 10 ps past the overlay's uncertainty, as in the
# rounds, since flat timing reads these inputs up to 7.6 ps worse (runs/111).
set hold_floor 10.0
set port_target 97.0
set stack_setup 20.0
set first_master BUFx12_ASAP7_75t_L

proc is_buffer {cell} {
    return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

# A buffer goes, and its loads move to its input net. remove_buffers is not
# used, since a name that it does not match makes it take out every buffer.
proc drop_buffer {cell} {
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    set in_net ""
    set out_net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set in_net [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set out_net [$iterm getNet]
        }
    }
    if {$in_net eq "" || $in_net eq "NULL" || $out_net eq "" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
        utl::error FLW 969 "b0: $name is not a buffer between two internal nets"
    }
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $in_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# Delay of each cell on the worst min path through PIN, at the corner that
# path is timed at
proc min_stage_delays {pin} {
    set delays [dict create]
    set end [lindex [find_timing_paths -through $pin -path_delay min] 0]
    if {$end eq ""} {
        return $delays
    }
    set previous ""
    foreach point [get_property $end points] {
        set point_pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
            dict set delays [get_full_name [get_cells -of_objects $point_pin]] [expr {$arrival - $previous}]
        }
        set previous $arrival
    }
    return $delays
}

# stacked port buffers
# Each input whose net reads over 97 ps at SS on the last extraction is
# taken, and each whose path has under 20 ps of setup slack and stacked
# buffers. From its pin the chain of single-load buffers is followed. Buffers
# that an earlier round put there go, as long as the estimated hold slack at
# the end of the chain, less their FF delays, stays at the floor. The new
# first buffer's delay is left out of the estimate, as a margin.
set removals {}
set gone [dict create]
set first_ports {}
foreach port [get_ports -filter "direction == input"] {
    set bterm [$block findBTerm [get_full_name $port]]
    set db_net [$bterm getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
    }
    set net [get_nets [$db_net getName]]
    set net_first_load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    if {$net_first_load eq ""} {
        continue
    }
    set chain {}
    set stacked {}
    set walk $net
    while {1} {
        set loads [get_pins -of_objects $walk -filter "direction == input"]
        if {[llength $loads] != 1} {
            break
        }
        set cell [get_cells -of_objects $loads]
        if {![is_buffer $cell]} {
            break
        }
        lappend chain $cell
        if {[regexp {^b0_.*port_\d+$} [get_full_name $cell]]} {
            lappend stacked $cell
        }
        set walk [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set setup [get_property $net_first_load slack_max]
    if {[eco_worst_pin_slew $net] <= $port_target && !([llength $stacked] && $setup < $stack_setup)} {
        continue
    }
    set reuse ""
    if {[llength $chain] && [lindex $chain 0] in $stacked} {
        set reuse [lindex $chain 0]
        set stacked [lrange $stacked 1 end]
    }
    if {[llength $chain]} {
        set end_pin [get_pins -of_objects [lindex $chain end] -filter "direction == output"]
        set hold [get_property $end_pin slack_min]
        set delays [min_stage_delays $end_pin]
        set kept {}
        set budget [expr {$hold - $hold_floor}]
        foreach cell $stacked {
            set delay [expr {[dict exists $delays [get_full_name $cell]] ? [dict get $delays [get_full_name $cell]] : 1e9}]
            if {$delay <= $budget} {
                set budget [expr {$budget - $delay}]
                lappend removals $cell
                dict set gone [get_full_name $cell] 1
            } else {
                lappend kept [get_full_name $cell]
            }
        }
        utl::info FLW 970 [format "b0: %s hold %.1f ps at FF, %d stacked buffers of %d in its chain go, %d stay" \
            [get_full_name $port] $hold [expr {[llength $stacked] - [llength $kept]}] [llength $chain] [llength $kept]]
    }
    lappend first_ports [list [get_full_name $port] $reuse]
}
utl::info FLW 971 "b0: [llength $removals] stacked port buffers go, [llength $first_ports] ports get a first buffer"

# hold buffers on failing setup paths
# A hold buffer goes if the hold slack of the worst min path through it,
# less its delay and that of every buffer on that path already taken out,
# stays at the floor.
set setup_target $::env(ECO_SETUP_TARGET)
set hold_removals {}
set hold_cells {}
set candidates [dict create]
foreach end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[is_buffer $cell] && [regexp {(^|/)(route_|b0_[a-z_]*)?hold_?\d+$} $name]} {
            dict set candidates $name [list $cell $pin]
        }
    }
}
# Each search below frees the paths of the one above, so only pins are kept.
dict for {name entry} $candidates {
    lassign $entry cell pin
    set hold [get_property $pin slack_min]
    set delays [min_stage_delays $pin]
    if {![dict exists $delays $name]} {
        continue
    }
    set lost [dict get $delays $name]
    dict for {other delay} $delays {
        if {[dict exists $gone $other]} {
            set lost [expr {$lost + $delay}]
        }
    }
    if {$hold - $lost >= $hold_floor} {
        lappend hold_removals $name
        lappend hold_cells $cell
        dict set gone $name 1
    }
}
utl::info FLW 972 "b0: [llength $hold_removals] hold buffers on failing setup paths go"

# first buffers at the slices' outputs
# The top reads each slice output through the slice's timing view, which
# gives the transition at the pin. Flat timing reads the slice's own output
# buffer, and many cmpl_data buffers and the cmpl_valid and ring_in_ready
# ones stand 30 to 41.5 um inside the slice from their pins, while the top's
# first loads lie up to 59 um beyond them: on runs/309, place16092/A on
# u_slice0/cmpl_data[22] read 74.7 ps through the view and 100.3 ps flat,
# and flat timing read up to 1.39 times the view's transition on the 798
# nets that slices drive (scripts/probes/slice_outputs). Each such net whose
# view transition at SS is over 65 ps (90 ps flat at that ratio) gets a
# buffer with every top load behind it at the legal site nearest the slice's
# pin, so that the long top wire is driven by a top cell that both readings
# time alike. The paths through these nets had 313 ps of setup slack or more
# on runs/309, and a stage only adds to their hold slack.
set slice_target 65.0
set slice_master BUFx8_ASAP7_75t_R
set slice_nets {}
foreach pin [get_pins u_slice*/*] {
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads]} {
        continue
    }
    set worst [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]]
    if {$worst > $slice_target} {
        lappend slice_nets [list $pin $net $worst [get_property $pin slack_max]]
    }
}
utl::info FLW 966 "b0: [llength $slice_nets] nets driven by a slice over $slice_target ps at SS get a first buffer"

# first buffers
# Where the chain starts with a buffer of an earlier round, that buffer is
# the first one, with a smaller input: no stage is added to the path. Other
# ports get a new buffer with every load of the port net behind it. Each
# goes later to the legal site nearest its pin.
set first_cells {}
set resizes {}
set index 0
set reused 0
foreach entry $first_ports {
    lassign $entry name reuse
    set bterm [$block findBTerm $name]
    set net [get_nets [[$bterm getNet] getName]]
    set box [$bterm getBBox]
    if {$reuse ne ""} {
        lappend resizes $reuse
        incr reused
    } else {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        insert_buffer -buffer_cell $first_master -load_pins [get_pins -of_objects $net -filter "direction == input"] \
            -location [list $x $y] -buffer_name ${prefix}first_$index -net_name ${prefix}first_net_$index
        incr index
    }
    # insert_buffer appends a number to the name; the port net's only load is the first buffer.
    set first [[lindex [[$bterm getNet] getITerms] 0] getInst]
    lappend first_cells [list [$first getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 2.5]
}
utl::info FLW 968 "b0: $reused first buffers from earlier rounds, $index new"
# A slice pin's buffer may take a free site up to 5 um away before it moves
# cells aside: its input wire then stays under 1 fF.
set index 0
foreach entry $slice_nets {
    lassign $entry pin net worst slack
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -buffer_cell $slice_master -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location [list $x $y] -buffer_name ${prefix}slice_$index -net_name ${prefix}slice_net_$index
    incr index
    # The slice's pin now drives the new buffer alone.
    set first ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne [$iterm getInst]} {
            set first [$other getInst]
        }
    }
    utl::info FLW 967 [format "b0: %s %.1f ps at SS, setup slack %.1f ps, buffer %s" [get_full_name $pin] $worst $slack [$first getName]]
    lappend first_cells [list [$first getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 5.0]
}
eco_summary "ports"

# The buffers that go are taken out, and the first buffers of earlier rounds
# resized, by editing the database after every change that repair's
# estimator follows: it stops with EST-0104 on a netlist edited behind it,
# and on one that replace_cell edited before insert_buffer. Timing is not
# read again in this round.
foreach cell [concat $removals $hold_cells] {
    drop_buffer $cell
}
set first_db_master [[ord::get_db] findMaster $first_master]
foreach cell $resizes {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] ne $first_master} {
        $inst swapMaster $first_db_master
    }
}

# sites for the first buffers
# Rows with their sites, and the boxes that cells other than the first buffers
# take, in a window over the pins.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set taken {}
proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 1
        }
    }
    return 0
}
set first_names [lmap entry $first_cells {lindex $entry 0}]
set window_x0 1e12
set window_x1 -1e12
set window_y0 1e12
set window_y1 -1e12
foreach entry $first_cells {
    lassign $entry name x0 y0 x1 y1 radius
    set window_x0 [expr {min($window_x0, $x0 - 20 * $units)}]
    set window_x1 [expr {max($window_x1, $x1 + 20 * $units)}]
    set window_y0 [expr {min($window_y0, $y0 - 20 * $units)}]
    set window_y1 [expr {max($window_y1, $y1 + 20 * $units)}]
}
set fixed {}
set movable {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $first_names} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $window_x0 || [$box xMin] > $window_x1 || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
        continue
    }
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    # The clock trees are frozen, so their cells are never moved aside.
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} || [eco_drives_clock $inst]
            || ![dict exists $cells [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
        lappend fixed $entry
    } else {
        lappend movable $entry
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Each first buffer takes the free site nearest its pin within 2.5 um (5 um
# at a slice's pin); failing that, the nearest site that only movable cells
# cover, whose cells the legalizer then moves aside. Sites are looked for
# inside the pin's fence.
proc near {boxes x y} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set kept {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 > $x - 12 * $units && $x0 < $x + 12 * $units && $y1 > $y - 12 * $units && $y0 < $y + 12 * $units} {
            lappend kept $box
        }
    }
    return $kept
}

proc fence_of {x y} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] - 2000 && $x <= [$box xMax] + 2000 && $y >= [$box yMin] - 2000 && $y <= [$box yMax] + 2000} {
                return [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return ""
}
set pushed {}
set placed_firsts {}
foreach entry $first_cells {
    lassign $entry name px0 py0 px1 py1 radius
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set pin_x [expr {($px0 + $px1) / 2}]
    set pin_y [expr {($py0 + $py1) / 2}]
    # A pin with no fence, such as a scan input, takes the core's rows.
    set fence [fence_of $pin_x $pin_y]
    if {$fence eq ""} {
        set core [$block getCoreArea]
        set fence [list "" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    }
    lassign $fence group fx0 fy0 fx1 fy1
    set near_fixed [near $fixed $pin_x $pin_y]
    set near_movable [near $movable $pin_x $pin_y]
    set best ""
    foreach pass {free push} {
        set best_cost 1e18
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1 orient
            if {$ry0 < $fy0 || $ry1 > $fy1 || abs($ry0 - $pin_y) > 8 * $units} {
                continue
            }
            set k [expr {round(double($pin_x - $width / 2 - $rx0) / $site_width)}]
            for {set step -60} {$step <= 60} {incr step} {
                set x [expr {$rx0 + ($k + $step) * $site_width}]
                set x1 [expr {$x + $width}]
                set y1 [expr {$ry0 + $height}]
                if {$x < max($rx0, $fx0) || $x1 > min($rx1, $fx1)} {
                    continue
                }
                set cost [expr {abs($x + $width / 2 - $pin_x) + abs($ry0 + $height / 2 - $pin_y)}]
                if {$cost >= $best_cost || ($pass eq "free" && $cost > $radius * $units)} {
                    continue
                }
                if {[overlaps $x $ry0 $x1 $y1 $near_fixed] || [overlaps $x $ry0 $x1 $y1 $placed_firsts]} {
                    continue
                }
                if {$pass eq "free" && [overlaps $x $ry0 $x1 $y1 $near_movable]} {
                    continue
                }
                set best_cost $cost
                set best [list $x $ry0 $orient]
            }
        }
        if {$best ne ""} {
            break
        }
    }
    if {$best eq ""} {
        utl::error FLW 974 "b0: no site for $name in its fence"
    }
    lassign $best x y orient
    $inst setLocation $x $y
    $inst setOrient $orient
    $inst setPlacementStatus PLACED
    if {$group ne ""} {
        $group addInst $inst
    }
    lappend placed_firsts [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    foreach cell $near_movable {
        lassign $cell cx0 cy0 cx1 cy1 cell_name
        if {$x < $cx1 && $cx0 < $x + $width && $y < $cy1 && $cy0 < $y + $height} {
            lappend pushed $cell_name
        }
    }
    utl::info FLW 975 [format "b0: %s at %.3f um from its pin" $name [expr {double($best_cost) / $units}]]
}
set pushed [lsort -unique $pushed]
utl::info FLW 976 "b0: [llength $pushed] cells to move aside for the first buffers"

set changes [eco_changes $block $cells]
utl::info FLW 991 "b0: changes in this round: [join [lmap {kind count} $changes {format "%s %d" $kind $count}] {, }]"

# Cells that kept their master and place are locked, but for those under a
# first buffer, so the legalizer moves only those and the first buffers,
# which it may shift by a few sites where a cell's padding needs them.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED" || $name in $pushed} {
        continue
    }
    if {[lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement
foreach name $pushed {
    set inst [$block findInst $name]
    lassign [dict get $cells $name] master x y
    lassign [$inst getLocation] now_x now_y
    utl::info FLW 977 [format "b0: %s moved %.3f um" $name [expr {(abs($now_x - $x) + abs($now_y - $y)) / double($units)}]]
}

set touched [eco_touched_nets $block $cells $connections]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::info FLW 992 "b0: [llength $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b0_ports.rpt
eco_detailed_route $block $::env(REPORTS_DIR)/b0_ports_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set changes [eco_changes $block $cells]
utl::info FLW 993 "b0: changes in this round, routed: [join [lmap {kind count} $changes {format "%s %d" $kind $count}] {, }]"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
