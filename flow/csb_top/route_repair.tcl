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
    # insert_buffer appends a number to the name; the root's new driver is the buffer.
    $north addInst [driver_of [[$north_root findITerm A] getNet]]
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

# The slices' timing views carry their setup checks without derates, where
# flat timing derates the slice's own data path late and its clock path early.
# On the routed top of run 110, flat timing read g_spine[0]'s cmpl_ready path
# into u_slice0 at -1.4 ps at SS, where the top's sign-off read +41.4 ps
# against the view (setup check 294.1 ps); a late check derate of 1.15 on the
# slices brought the view to -2.7 ps (runs/111). Repair here sees 1.20, a
# margin over that, on every slice setup check. Sign-off reads the committed
# SDC, and flat timing (checks/flat_timing.tcl) times these paths with the
# slices' own cells.
set_timing_derate -late -cell_check 1.20 [get_cells u_slice*]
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

# Last misses, each mended on its own pins, as the trials of a closing ECO on
# the routed top would have done (runs/109, where detailed routing of the ECO
# stopped at a pin without an access point).
# Slew: the sign-off of runs/109 found one net at 176 ps that this stage read
# at 160 ps, an SDFHx1 in the north fence driving two buffers outside it. Each
# net with a pin over 120 ps gets a BUFx6f beside its driver, in the driver's
# fence if it has one, which then drives all its loads.
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 120.0} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
            dict set slow_nets [get_full_name $net] 1
        }
    }
}
global_route -start_incremental
set count 0
foreach name [dict keys $slow_nets] {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    set buffer_name route_slew_$count
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins -of_objects [get_nets $name] -filter "direction == input"] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $buffer_name -net_name route_slew_net_$count
    set group [[$driver getInst] getGroup]
    if {$group ne "NULL"} {
        # insert_buffer appends a number to the name; the driver's only load is the buffer.
        foreach iterm [[$driver getNet] getITerms] {
            if {![$iterm isOutputSignal]} {
                $group addInst [$iterm getInst]
            }
        }
    }
    incr count
}
utl::info FLW 979 "route: $count nets over 120 ps get a buffer beside their driver"

# Hold from the input ports: the sign-off, one corner a session, read the
# place3_valid path 5.5 ps worse at FF than a flow session with both corners
# (runs/109), and the input-path endpoints lost about 16 ps from here to the
# sign-off of run 110. Flat timing counts the port budgets from the mean over
# every register, slices' included, and at FF the slices' registers are
# clocked 7.6 ps before the top's (runs/111), which took the place* hold paths
# from +2.1 ps at sign-off to -5.2 ps flat. Endpoints of input paths under
# 28 ps get a BUFx2 at their pin, in their fence, where setup has 20 ps to
# spare; up to three passes, for endpoints that one buffer leaves short. In
# run 111 a guard of 30 ps left 91 such endpoints unbuffered, among them the
# four that flat timing read under 0 (-3.0 ps at worst): this stage read their
# setup at 24.7 to 29.7 ps and the sign-off at 51.5 to 77.5 ps, and over all
# 91 the sign-off read setup 4.3 ps better at least (22.5 ps median) and hold
# 16.6 ps worse at most (6.0 ps median).
set count 0
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -global_routing
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -slack_max 28 -group_path_count 400 -endpoint_path_count 1] {
        lappend endpoints [list [get_full_name [$path_end pin]] [get_property $path_end slack]]
    }
    set added 0
    foreach endpoint $endpoints {
        lassign $endpoint pin_name slack
        set pin [get_pins $pin_name]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
        if {$setup < 20.0} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set buffer_name route_hold_$count
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $buffer_name -net_name route_hold_net_$count
        if {[$inst getGroup] ne "NULL"} {
            # insert_buffer appends a number to the name; the pin's new driver is the buffer.
            [$inst getGroup] addInst [driver_of [[sta::sta_to_db_pin $pin] getNet]]
        }
        incr count
        incr added
    }
    utl::info FLW 981 "route: hold pass $pass, [llength $endpoints] input-path endpoints under 28 ps, $added buffers"
    if {$added == 0} {
        break
    }
}
utl::info FLW 980 "route: $count hold buffers at input-path endpoints under 28 ps"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_last.rpt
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
