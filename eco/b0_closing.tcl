# B0 closing round of one level: Vt swaps on the sign-off's extraction
#
# Every earlier round timed the nets that it changed on placement estimates and
# then rerouted them, and the sign-off's extraction read them up to 8% slower
# (runs/301 to 304). This round changes masters only, each to its Vt twin of
# the same size and pin shapes, so no cell moves and no wire changes, and the
# parasitics that it times on stay the sign-off's.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] b0_procs.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# SLVT masters, which A0 never loaded
set slvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[$db findLib [file rootname [file tail $slvt_lef]]] eq "NULL"} {
    read_lef -library $slvt_lef
}

# The slice's abstract in the top's database is A0's, and B0's adds the SLVT
# implant obstructions of the slice's closing round. The database takes the
# obstructions of the view that the top is signed off against.
set slice [$db findMaster csb_slice]
if {$slice ne "NULL" && [info exists ::env(SLICE_VIEWS)]} {
    set view_db [odb::dbDatabase_create]
    odb::read_lef $view_db $::env(TECH_LEF)
    odb::read_lef $view_db $::env(SLICE_VIEWS)/csb_slice.lef
    set held [lmap box [$slice getObstructions] {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set added 0
    foreach box [[$view_db findMaster csb_slice] getObstructions] {
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$shape ni $held} {
            odb::dbBox_create $slice [[ord::get_db_tech] findLayer [lindex $shape 0]] {*}[lrange $shape 1 end]
            incr added
        }
    }
    utl::info FLW 959 "b0: $added obstructions of the slice's B0 view added to its master"
}

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The flow's mode leaves scan_en free, so each hold check covers func and shift.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach overlay $::env(ECO_OVERLAY) {
    read_sdc $overlay
}
set_propagated_clock [all_clocks]

set slew_limit 100.0
set slew_target $::env(ECO_SLEW_TARGET)
set setup_target $::env(ECO_SETUP_TARGET)
set hold_floor $::env(ECO_HOLD_FLOOR)
set cells [eco_snapshot $block]
set wires [eco_wires $block]
eco_summary "start"

# Vt twins
# A twin must have the master's size, site, pins and obstructions but for its
# implant layers; a master without such a twin is never swapped.
proc footprint {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {![regexp {VT[NP]$} $layer]} {
            lappend obstructions [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [list [$master getWidth] [$master getHeight] [[$master getSite] getName] [lsort $pins] [lsort $obstructions]]
}

proc faster_twin {master} {
    global db
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
        return ""
    }
    set twin [$db findMaster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]]
    if {$twin eq "NULL" || [footprint $twin] ne [footprint $master]} {
        return ""
    }
    return $twin
}

# Standard cells whose outputs are off the clock network. A flop may change
# Vt, since its clock pin and place stay as they are.
proc swappable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        return 0
    }
    if {[eco_drives_clock $inst]} {
        return 0
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        if {[llength [get_property $pin clocks]]} {
            return 0
        }
    }
    return 1
}

proc hold_slack {inst} {
    set slacks {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < 1e20} {
            lappend slacks $slack
        }
    }
    return [tcl::mathfunc::min 1e30 {*}$slacks]
}

# Nets into the cell, whose slews its twin's input pins load
proc input_nets {inst} {
    set nets {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    return $nets
}

# One swap to the faster twin, kept only if the cell's hold slack stays at the
# floor (or no worse than it was), the nets into it stay under the slew limit,
# and CHECK, a command and its arguments, returns true after the swap.
set swaps {}
proc try_swap {inst reason check} {
    global hold_floor slew_limit swaps
    set master [$inst getMaster]
    set twin [faster_twin $master]
    if {$twin eq ""} {
        return 0
    }
    set hold_before [hold_slack $inst]
    set inputs [input_nets $inst]
    set input_slews [lmap net $inputs {eco_worst_pin_slew $net}]
    replace_cell [get_cells [$inst getName]] [$twin getName]
    set hold_after [hold_slack $inst]
    set kept [expr {$hold_after >= min($hold_floor, $hold_before)}]
    foreach net $inputs before $input_slews {
        if {[eco_worst_pin_slew $net] > max($slew_limit, $before)} {
            set kept 0
        }
    }
    if {$kept && [llength $check] && ![{*}$check]} {
        set kept 0
    }
    if {!$kept} {
        replace_cell [get_cells [$inst getName]] [$master getName]
        return 0
    }
    lappend swaps [list [$inst getName] [$master getName] [$twin getName] $reason \
        [format %.1f $hold_before] [format %.1f $hold_after]]
    return 1
}

# transition at SS
# Each signal net over the target gets its driver swapped, to LVT and then to
# SLVT, until every pin of the net is under the target.
set slew_nets {}
foreach name [eco_slew_nets] {
    set net [get_nets $name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL" && [eco_worst_pin_slew $net] > $slew_target} {
        lappend slew_nets $net
    }
}
set_max_transition $slew_target [current_design]
foreach name [eco_slew_nets] {
    set net [get_nets $name]
    if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL" && $net ni $slew_nets} {
        lappend slew_nets $net
    }
}
set_max_transition $slew_limit [current_design]
utl::info FLW 980 "b0: [llength $slew_nets] signal nets over $slew_target ps at SS"
set changed_nets {}
foreach net $slew_nets {
    set before [eco_worst_pin_slew $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        utl::warn FLW 981 "b0: [get_full_name $net] has no single driving cell, left at [format %.1f $before] ps"
        continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![swappable $inst]} {
        utl::warn FLW 981 "b0: [get_full_name $net] is driven by [$inst getName] ([[$inst getMaster] getName]), which is not swapped, left at [format %.1f $before] ps"
        continue
    }
    while {[eco_worst_pin_slew $net] > $slew_target} {
        if {![try_swap $inst "slew [get_full_name $net]" {}]} {
            break
        }
    }
    set after [eco_worst_pin_slew $net]
    lappend changed_nets [get_full_name $net]
    utl::info FLW 982 [format "b0: %s %.1f -> %.1f ps, driver %s %s" [get_full_name $net] $before $after \
        [$inst getName] [[$inst getMaster] getName]]
}
eco_summary "slew"

# setup at SS
# The worst path to each endpoint under the target gives up its slowest stage
# first: that cell goes to its faster twin, and the endpoint is timed again.
# A swap that does not help its endpoint is undone.
proc endpoint_gains {pin slack} {
    return [expr {[get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack] > $slack}]
}
set tried [dict create]
set stuck [dict create]
for {set step 0} {$step < 2000} {incr step} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $end endpoint]]
        if {![dict exists $stuck $endpoint]} {
            lappend ends $end
        }
    }
    if {![llength $ends]} {
        break
    }
    set end [lindex [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $ends] 0]
    set endpoint [get_property $end endpoint]
    set slack [get_property $end slack]
    set stages {}
    set previous ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            lappend stages [list [get_full_name $cell] [expr {$arrival - $previous}]]
        }
        set previous $arrival
    }
    set done 0
    foreach stage [lsort -real -decreasing -index 1 $stages] {
        lassign $stage name delay
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![swappable $inst] || [dict exists $tried $name/[[$inst getMaster] getName]]} {
            continue
        }
        dict set tried $name/[[$inst getMaster] getName] 1
        if {[try_swap $inst "setup [get_full_name $endpoint]" [list endpoint_gains $endpoint $slack]]} {
            set done 1
            break
        }
    }
    if {!$done} {
        dict set stuck [get_full_name $endpoint] $slack
        utl::warn FLW 983 [format "b0: %s left at %.1f ps, no stage to swap" [get_full_name $endpoint] $slack]
    }
}
eco_summary "setup"

# The swaps, and the worst slew of every net that a swapped cell drives or
# loads, which the check after the sign-off's extraction compares.
set report [open $::env(REPORTS_DIR)/b0_closing_swaps.txt w]
puts $report "# instance old_master new_master hold_before_ps hold_after_ps reason"
foreach swap $swaps {
    lassign $swap name old new reason before after
    puts $report "$name $old $new $before $after $reason"
}
close $report
set nets [dict create]
foreach swap $swaps {
    foreach pin [get_pins -of_objects [get_cells [lindex $swap 0]]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
            dict set nets [get_full_name $net] [format %.2f [eco_worst_pin_slew $net]]
        }
    }
}
set report [open $::env(REPORTS_DIR)/b0_closing_nets.txt w]
puts $report "# net worst_pin_slew_ps_at_SS"
dict for {name slew} $nets {
    puts $report "$name $slew"
}
close $report
utl::info FLW 984 "b0: [llength $swaps] Vt swaps, [dict size $nets] nets beside them"

# Nothing may have moved or lost its wires.
set changes [eco_changes $block $cells]
if {[dict get $changes added] || [dict get $changes moved] || [dict get $changes removed]} {
    utl::error FLW 985 "b0: the closing round may only swap masters, but it made $changes"
}
set rerouted [eco_wires_changed $block $wires]
if {[llength $rerouted]} {
    utl::error FLW 986 "b0: [llength $rerouted] nets lost or changed their wires, first [lindex $rerouted 0]"
}
utl::info FLW 993 "b0: changes in this round: [join [lmap {kind count} $changes {format "%s %d" $kind $count}] {, }], no wire changed"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
