# Figures of one flow stage for the run table, in the flow's environment:
#   make -f flow/stage.mk LEVEL=csb_slice do-run RUN_SCRIPT=$PWD/scripts/stage_figures.tcl FIGURES_STAGE=4_cts
# Both corners are loaded, as in the flow. Parasitics are estimated from placement, or from global routes once they exist.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FIGURES_STAGE)
load_design $stage.odb $stage.sdc

# Clocks are ideal until the tree is built.
if {![string match {[123]_*} $stage]} {
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set source "global routes"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement"
}

# instances by kind
set instances 0
set area 0.0
set hold_buffers 0
set hold_area 0.0
set clock_buffers 0
set clock_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isFiller] || [string match TAPCELL* $name] || [string match fakeregfile* $name]} {
        continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr instances
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
        set hold_area [expr {$hold_area + $cell_area}]
    } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        incr clock_buffers
        set clock_area [expr {$clock_area + $cell_area}]
    }
}

puts "figures: stage $stage, parasitics from $source"
puts "figures: instances $instances (taps, fill and macros aside), cell area [format %.1f $area] um2"
puts "figures: hold buffers $hold_buffers, [format %.1f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / $area}]]% of cell area"
puts "figures: clock buffers $clock_buffers, [format %.1f $clock_area] um2"

# slack per corner
proc worst_of {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "none"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}
proc negative_total {delay scene} {
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0] {
        set total [expr {$total + [get_property $path slack]}]
        incr count
    }
    return [list [format %.1f $total] $count]
}
lassign [negative_total max slow] setup_tns setup_count
lassign [negative_total min fast] hold_tns hold_count
puts "figures: setup at slow: WNS [worst_of max slow] ps, TNS $setup_tns ps, $setup_count endpoints"
puts "figures: hold at fast: WNS [worst_of min fast] ps, TNS $hold_tns ps, $hold_count endpoints"
puts "figures: setup at fast [worst_of max fast] ps, hold at slow [worst_of min slow] ps"

# transitions against the A0 limit and the B0 cap
proc slew_violators {scene} {
    set file [file join $::env(OBJECTS_DIR) slew_check.txt]
    report_check_types -max_slew -violators -scenes $scene -no_line_splits > $file
    set stream [open $file]
    set count [regexp -all {VIOLATED} [read $stream]]
    close $stream
    return $count
}
puts "figures: pins above 150 ps at slow: [slew_violators slow]"
set_max_transition 100 [current_design]
puts "figures: pins above 100 ps at slow: [slew_violators slow]"
set_max_transition 150 [current_design]

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_clock_latency -scenes slow
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format end
report_checks -path_delay max -scenes slow -sort_by_slack
report_checks -path_delay min -scenes fast -sort_by_slack -format full_clock_expanded
