# B0 ECO of the routed A0 slice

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

# transition at SS
# The repair finds its nets by the routed parasitics. With a 15% margin it
# took every net over 85 ps, 1,463 of them, and added 2,052 buffers, beyond
# the 5% budget alone. Only the nets over 100 ps are therefore repaired, with
# the others held, and the margin applies to the buffer trees that it builds.
# Repairing to 95 ps in the second round instead touched 305 nets on
# placement estimates and cost 15 ps of setup and 4 ps of hold at sign-off
# (runs/302), so the later rounds mend only what extraction shows.
# The last round (ECO_LAST=1) repairs setup by sizing alone, and to a 15 ps
# margin: in the third round, 16 changes timed at +11.8 ps of setup came out
# at -12.6 ps on extraction (runs/304). Sizing a driver by replace_cell ahead
# of repair_timing stops it with EST-0104, so the transition step stays
# repair_design's.
set last [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]
set setup_options {-setup_margin 10 -skip_buffer_removal}
# The sign-off's extraction read 7 pins at 100.2 to 101.0 ps that the third
# round's own read under 100 (runs/304), so the last round takes the nets
# over 98 ps.
if {$last} {
    set setup_options {-setup_margin 15 -skip_buffer_removal -skip_buffering -skip_gate_cloning}
    set_max_transition 98 [current_design]
}
set slow_nets [eco_slew_nets]
utl::info FLW 994 "b0: [llength $slow_nets] nets over the slew limit at SS"
eco_hold_other_nets $block $slow_nets 1
repair_design -slew_margin 20 -cap_margin 10
eco_hold_other_nets $block $slow_nets 0
eco_size_drivers $block [eco_slew_nets] 95 $::env(ECO_PREFIX)
set_max_transition 100 [current_design]
eco_summary "slew"
foreach name [eco_slew_nets] {
    utl::info FLW 995 "b0: still over the slew limit: $name"
}

# setup at SS
# Buffer removal would merge nets whose routes stay as A0 left them.
repair_timing -setup {*}$setup_options
eco_summary "setup"

# hold at FF, 10 ps uncertainty
# Flat timing reads hold inside a slice 4 to 6 ps worse than the slice alone,
# so the repair works to 6 ps past the overlay's uncertainty.
repair_timing -hold -hold_margin 6 -skip_buffer_removal
eco_summary "hold"

repair_timing -setup {*}$setup_options
eco_summary "setup again"

# Setup and hold repair can load a net past the limit again, and a buffer
# put in for that can take setup, which is repaired once more.
eco_size_drivers $block [eco_slew_nets] 95 $::env(ECO_PREFIX)last_
eco_summary "slew again"
repair_timing -setup {*}$setup_options
eco_summary "setup last"
set changes [eco_changes $block $cells]
utl::info FLW 991 "b0: changes in this round: [join [lmap {kind count} $changes {format "%s %d" $kind $count}] {, }]"

# A round that changes nothing leaves the wires as they are.
if {[tcl::mathop::+ {*}[dict values $changes]]} {
    eco_legalize $block $cells

    # Only the nets whose pins changed or moved lose their wires.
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
