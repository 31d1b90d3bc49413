# B0 ECO of the routed A0 top, against the slice's B0 views

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] b0_procs.tcl]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The fill goes, and incremental routing starts, ahead of the estimates: a
# change to the database after them left the estimator inconsistent for
# repair (EST-0104).
remove_fillers
global_route -start_incremental

# Routed parasitics, one file a corner: A0's sign-off in the first round, the
# first round's own extraction in the second. They are read over placement
# estimates, so that repair estimates every net that it changes again. Read
# alone, a net that repair splits kept its routed parasitics, and the new nets
# had none: the slice's first round read setup 16.6 ps and hold 8.9 ps better
# than its extraction (runs/301).
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# The flow's mode leaves scan_en free, so one hold repair covers func and shift.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach overlay $::env(ECO_OVERLAY) {
    read_sdc $overlay
}
set_propagated_clock [all_clocks]
eco_summary "start"

set cells [eco_snapshot $block]
set connections [eco_connections $block]

# The last round (ECO_LAST=1) repairs setup to a 15 ps margin. Unlike the
# slice's, it keeps every move and the 100 ps selection: taking the nets over
# 98 ps put buffers on 94 port and spine nets, and sizing alone then left
# setup at -9.8 ps in the session (runs/304).
set last [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]
set setup_options {-setup_margin 10 -skip_buffer_removal}
if {$last} {
    set setup_options {-setup_margin 15 -skip_buffer_removal}
}

# transition at SS on the long top nets, repeaters along each route
set slow_nets [eco_slew_nets]
utl::info FLW 994 "b0: [llength $slow_nets] nets over the slew limit at SS"
eco_hold_other_nets $block $slow_nets 1
repair_design -slew_margin 20 -cap_margin 10
eco_hold_other_nets $block $slow_nets 0
eco_size_drivers $block [eco_slew_nets] 95 $::env(ECO_PREFIX)

# nets driven by a slice
# The slices' views give their output drivers' slews up to 30% better than
# flat timing does (A0 at SS: 59 such nets over 100 ps flat, 29 by the views,
# measured on run 112 in an OpenSTA session whose script was not committed),
# mostly on cmpl_data, so these nets are repaired to 75 ps here.
set boundary_nets {}
foreach pin [get_pins u_slice*/*] {
    set net [get_nets -quiet -of_objects $pin]
    if {[get_property $pin direction] ne "output" || $net eq ""
            || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] && [tcl::mathfunc::max {*}[lmap load $loads {get_property $load slew_max}]] > 75.0} {
        lappend boundary_nets [get_full_name $net]
    }
}
utl::info FLW 989 "b0: [llength $boundary_nets] nets driven by a slice over 75 ps at SS"
eco_hold_other_nets $block $boundary_nets 1
set_max_transition 75 [current_design]
repair_design -slew_margin 0 -cap_margin 10
set_max_transition 100 [current_design]
eco_hold_other_nets $block $boundary_nets 0
eco_summary "slew"
foreach name [eco_slew_nets] {
    utl::info FLW 995 "b0: still over the slew limit: $name"
}

# setup at SS, judged before hold
repair_timing -setup {*}$setup_options
eco_summary "setup"

# hold at FF, 10 ps uncertainty
# Flat timing counts the input budgets from the mean over every register, and
# at FF the slices' registers are clocked 7.6 ps before the top's (runs/111),
# so input paths read that much worse flat than here.
repair_timing -hold -hold_margin 10 -skip_buffer_removal
eco_summary "hold"

repair_timing -setup {*}$setup_options
eco_summary "setup again"

# Setup and hold repair left 6 nets over the limit in run 303's second round.
# A buffer put in at the centre of a net's loads here once took 22.7 ps of
# setup from a path that had 10.3 ps, so setup is repaired once more.
eco_size_drivers $block [eco_slew_nets] 95 $::env(ECO_PREFIX)last_
eco_summary "slew again"
repair_timing -setup {*}$setup_options
eco_summary "setup last"

# The legalizer keeps cells of no group out of the port fences. A new cell
# that repair put inside a fence, such as a buffer at an input pin or a
# repeater near one, joins that fence and stays where repair timed it.
# Without this, the legalizer moved the port buffers 17 to 32 um from their
# pins, out of the fences, and the top's sign-off read setup -57.2 ps on
# place1_data[19] and 149 ps of transition at the place1_data ports (runs/302).
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
        continue
    }
    foreach box [$region getBoundaries] {
        lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set fenced 0
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
        lassign $fence group x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            $group addInst $inst
            incr fenced
            break
        }
    }
}
utl::info FLW 987 "b0: $fenced new cells inside a port fence joined it"

# A new buffer outside the fences whose loads all lie in one fence joins it,
# at the centre of its loads.
set joined 0
foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || [$inst getGroup] ne "NULL"
            || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst getFirstOutput] getNet]
    if {[llength [$net getBTerms]]} {
        continue
    }
    set group ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set load_group [[$iterm getInst] getGroup]
        if {$load_group eq "NULL" || ($group ne "" && [$load_group getName] ne [$group getName])} {
            set group ""
            break
        }
        set group $load_group
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {$group eq ""} {
        continue
    }
    $group addInst $inst
    incr joined
    if {[string match *port_* [$inst getName]]} {
        continue
    }
    $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}
utl::info FLW 996 "b0: $joined new buffers joined the port fences"
set changes [eco_changes $block $cells]
utl::info FLW 991 "b0: changes in this round: [join [lmap {kind count} $changes {format "%s %d" $kind $count}] {, }]"

# A round that changes nothing leaves the wires as they are.
if {[tcl::mathop::+ {*}[dict values $changes]]} {
    eco_legalize $block $cells

    set touched [eco_touched_nets $block $cells $connections]
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 992 "b0: [llength $touched] nets rerouted"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_b0.rpt
    eco_detailed_route $block $::env(REPORTS_DIR)/b0_route_drc.rpt
} else {
    global_route -end_incremental
    utl::info FLW 988 "b0: nothing to change in this round"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set changes [eco_changes $block $cells]
utl::info FLW 993 "b0: changes in this round, routed: [join [lmap {kind count} $changes {format "%s %d" $kind $count}] {, }]"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
