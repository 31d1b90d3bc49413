# Top repairs on the global routes (ORFS POST_GLOBAL_ROUTE_TCL, with SKIP_INCREMENTAL_REPAIR = 1)
#
# In run 108 the clock tree step placed the north branch 25 ps after the mean
# register arrival with placement parasitics, and at the end of global routing
# its skid registers were clocked 54 ps before the mean at SS. Hold repair put
# its buffers on the shared place*_valid nets, and the skid paths lost their
# setup. Here the branch is moved to the mean on global-routing parasitics
# first, and the flow's repairs follow: slew and capacitance, setup and hold,
# and slew once more, since the buffers and sizes of timing repair were not
# checked again in run 108 (27 slew pins at the end of its global routing).

set ::block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]
set units [$::block getDbUnitsPerMicron]

# Port budgets count from the mean arrival on this tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing

# The north branch at the mean, on global-routing parasitics
set north [$::block findGroup north_ports]
set north_root [$::block findInst clkbuf_north_root]
set inserted 0
set offset [north_offset "route, before"]
while {$offset < -8.0 && $inserted < 8} {
    global_route -start_incremental
    lassign [$north_root getLocation] x y
    set name clkdelay_north_route_$inserted
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins clkbuf_north_root/A] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name clknet_delay_north_route_$inserted
    $north addInst [$::block findInst $name]
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_north_delay.rpt
    estimate_parasitics -global_routing
    incr inserted
    set offset [north_offset "route, delay $inserted"]
}
if {$offset > 15.0} {
    utl::warn FLW 975 [format "route: north port registers %+.1f ps after the mean, and no delay is taken out" $offset]
}
utl::info FLW 976 "route: $inserted delay buffers ahead of the north branch"
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing

# the flow's repairs, as ORFS runs them at global routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# No buffer removal: in the first trial of this script, setup repair removed
# 32 buffers, the long wires left behind broke the slew limit, and the slew
# repair below rebuilt them as slower chains (u_slice0/cmpl_ready from -13.6 to
# -95.2 ps on global-routing parasitics).
estimate_parasitics -global_routing
repair_timing_helper -skip_buffer_removal
# The port registers' hold buffers join their fences, three times for chains.
set joined [expr {[join_fences hold*] + [join_fences hold*] + [join_fences hold*]}]
utl::info FLW 977 "route: $joined hold buffers moved into the port fences"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# slews once more, behind the buffers and sizes of timing repair
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt

# setup once more, behind the slew repair's buffers, without new hold buffers
estimate_parasitics -global_routing
repair_timing_helper -setup -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup.rpt
estimate_parasitics -global_routing

# what the stage hands to detailed routing
north_offset "route, repaired"
set port_holds 0
foreach port [get_ports -filter "direction == input" place*] {
    set net [[$::block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        if {[string match hold* [[$iterm getInst] getName]]} {
            incr port_holds
        }
    }
}
utl::info FLW 978 "route: $port_holds hold buffers right behind place* inputs"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
