# Endpoint ECO of the routed top, a trial outside the stage chain: slew and hold misses only, nothing resized
# Run 109 ran it with ORFS's run target on a copy of the routed top, after do-6_1_fill and final_extract.tcl,
# then do-6_final.sdc, do-6_report and do-gds, as flow/stage.mk's do-final would for flow/LEVEL/final_eco.tcl.
# It reads and writes 6_1_fill.odb. The wider trials of eco_closing.tcl in run 108 resized hundreds of cells and rerouted the place*
# port nets, and setup fell on routed parasitics. This one touches only the nets of the pins that miss.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc summary {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "eco: %-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
        [expr {$setup * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold * 1e12}]]
}

# parasitics of the routed wires, from final_extract.tcl's session, for each
# corner (ASAP7 has one set of RC rules, so one file serves both). Read once
# without -corner in the first trial, the worst hold read 5.1 ps; read for each
# corner in the second, 5.3 ps. The sign-off found -0.2 ps on that path either
# way, so the per-corner read did not close the gap; the port-path limit below
# stands in for it.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
summary before
foreach path_end [find_timing_paths -path_delay min -from [get_ports -filter "direction == input" place*] \
        -group_path_count 3 -endpoint_path_count 1] {
    puts [format "eco: hold %.1f ps from %s to %s" [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

# cells as routed, to find what the ECO adds or moves
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Slew: each net with a pin over the specification's 150 ps gets a strong
# buffer beside its driver, which then drives only that buffer's input. In the
# first trial, buffers half-way to each load left the driver's own wire and
# raised the driving flop's output from 176 to 187 ps.
set_max_transition 150 [current_design]
report_check_types -max_slew -violators -no_line_splits > $::env(REPORTS_DIR)/6_eco_slew_before.rpt
set stream [open $::env(REPORTS_DIR)/6_eco_slew_before.rpt]
set slow_nets {}
foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit slew]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "eco: no pin $name of the slew report"
    }
    set net [get_nets -of_objects $pin]
    if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
        dict set slow_nets [get_full_name $net] $slew
    }
}
close $stream
set count 0
dict for {name slew} $slow_nets {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "eco: net $name over the slew limit has no driving cell"
    }
    lassign [$driver getAvgXY] found x y
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins $loads \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    puts [format "eco: slew buffer eco_slew_%d beside the driver of %s (%s ps, %d loads)" $count $name $slew [llength $loads]]
    incr count
}

# Hold: a buffer at the D or SI pin of each endpoint under 3 ps whose setup
# has room for it, one a round, so that none lands on a net that other paths share.
set count 0
for {set round 0} {$round < 3} {incr round} {
    # The path ends go stale once the netlist changes, so the endpoints are
    # listed first.
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 9 -group_path_count 100 -endpoint_path_count 1] {
        lappend endpoints [list [get_full_name [$path_end pin]] [get_property $path_end slack] \
            [get_full_name [get_property $path_end startpoint]]]
    }
    foreach endpoint $endpoints {
        lassign $endpoint pin_name slack start
        # With both corners in one session, paths from an input port, whose
        # delay counts from the mean register's arrival, read better hold at FF
        # than the sign-off's one-corner sessions: this session's worst hold was
        # 5.3 ps where the sign-off found -0.2 ps on a place3_valid path (run
        # 109). Those endpoints are held to 9 ps, the others to 3 ps.
        set limit [expr {[llength [get_ports -quiet $start]] ? 9.0 : 3.0}]
        if {$slack >= $limit} {
            continue
        }
        # A buffer costs the endpoint's setup about 25 ps at SS.
        set pin [get_pins $pin_name]
        set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
        if {$setup < 30.0} {
            puts [format "eco: no hold buffer at %s (hold %.1f ps), whose setup slack is %.1f ps" $pin_name $slack $setup]
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        puts [format "eco: hold buffer eco_hold_%d at %s (%.1f ps)" $count $pin_name $slack]
        incr count
    }
}
summary repaired

# Only new cells move in legalization, each with a site free on either side.
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $routed [$inst getName]]} {
        lappend new_cells [$inst getName]
    }
}
if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
set kept {}
foreach inst [$block getInsts] {
    if {[dict exists $routed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
if {[llength $new_cells]} {
    set_placement_padding -instances [get_cells $new_cells] -left 0 -right 0
}
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement

# the nets of every new or moved cell lose their wires
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
puts "eco: [llength $touched] nets of new or moved cells rerouted"
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing stops on a pin without an access point (DRT-1231) that a
# new cell beside it blocks: the second trial of this script stopped so at
# spare_data[4] of the north skid 0, ten minutes in, and routing that
# instance's nets again after the stop left 136 markers and setup at -91.5 ps.
# New cells therefore keep one site free on each side (above), and a stop here
# ends the script.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

source $::env(PLATFORM_DIR)/setRC.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
