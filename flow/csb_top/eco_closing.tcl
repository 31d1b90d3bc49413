# Closing ECO of the routed top (A0), between the flow's fill copy and its final report
# A trial outside the stage chain: runs/108 ran it with ORFS's run target on a copy of the routed top, after
# do-6_1_fill and final_extract.tcl, then do-6_final.sdc, do-6_report and do-gds. It reads and writes 6_1_fill.odb. The first sign-off of the routed top (runs/107) found slew on long
# port and slice-pin nets, clock nets routed on the thin layers, setup on the place* inputs and one hold endpoint.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extract_parasitics drops the router's patches from the database, so the
# routed figures before the ECO come from final_extract.tcl's parasitics of the
# same wires, and the extraction after it runs once the database is written.
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    read_spef $spef
}

proc summary {label} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set tns [sta::total_negative_slack_cmd max]
    puts [format "eco: %-7s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
        [expr {$setup * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
}

# slew limit of the specification; the flow's estimates left it on long routed nets
set slew_limit 150
set_max_transition $slew_limit [current_design]

# routed figures before the ECO
read_spef $::env(RESULTS_DIR)/6_1_fill.spef
summary before
report_check_types -max_slew -violators -no_line_splits > $::env(REPORTS_DIR)/6_eco_slew_before.rpt

# clock nets with a pin over the limit at the slow corner
set clock_nets {}
set stream [open $::env(REPORTS_DIR)/6_eco_slew_before.rpt]
foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend clock_nets $net
    }
}
close $stream
set clock_nets [lsort -unique $clock_nets]
foreach net $clock_nets {
    puts "eco: clock net [$net getName] over the limit, rerouted"
}

# North port registers outside the north branch
# At global routing in run 108, place_taken[0..3] hung on leaves of the main
# tree 104 ps after the mean arrival at FF, while the north skid registers
# that the same place*_valid inputs reach were clocked 54 ps before it at SS.
# Hold repair put its buffers on the shared input nets, and those cost the
# skid paths their setup (-52.5 ps). Every register that a place* input
# reaches and that lies within 40 um of a leaf of the north branch moves onto
# the nearest such leaf.
set north_leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^clkbuf_north_[0-9]+$} [$inst getName]]} {
        lappend north_leaves $inst
    }
}
set port_registers {}
foreach path_end [find_timing_paths -from [get_ports -filter "direction == input" place*] -path_delay max \
        -group_path_count 5000 -endpoint_path_count 1] {
    if {[catch {get_cells -of_objects [$path_end pin]} cell] || $cell eq ""} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] ne "NULL"} {
        lappend port_registers $inst
    }
}
set moved 0
foreach inst [lsort -unique $port_registers] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"
            || [string match clknet_north_* [[$clock_pin getNet] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 40000
    foreach leaf $north_leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        continue
    }
    set old_net [$clock_pin getNet]
    set leaf_net [[$best findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    lappend clock_nets $old_net $leaf_net
    puts "eco: [$inst getName] CLK from [$old_net getName] to [$leaf_net getName]"
    incr moved
}
puts "eco: $moved port registers moved onto the north branch"

# Hold buffers right behind a place* input port delay every path from it. With
# place_taken on the north branch they are no longer needed there, and the
# endpoints that still need hold get buffers of their own below. The buffers
# go before incremental routing starts, which remove_buffers does not take
# (GRT-0703); the port nets they leave are rerouted whole.
set port_nets {}
set port_holds {}
foreach port [get_ports -filter "direction == input" place*] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend port_holds [$inst getName]
            lappend port_nets $net
        }
    }
}
if {[llength $port_holds]} {
    puts "eco: [llength $port_holds] hold buffers behind place* inputs removed"
    remove_buffers {*}$port_holds
}

remove_fillers
global_route -start_incremental

# cells as routed, to find what the repairs add, resize or move
set routed [dict create]
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The lockup latch of chain 5 was stitched onto a leaf 100 um away: give it the nearest leaf of the register tree.
foreach latch [get_cells -quiet scan_lockup_top_*] {
    set inst [sta::sta_to_db_inst $latch]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] latch_x latch_y
    set best ""
    set best_distance 1e12
    foreach leaf [$block getInsts] {
        if {![string match clkbuf_leaf_*_clk_regs [$leaf getName]]} {
            continue
        }
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $latch_x) + abs($y - $latch_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set leaf_net [[$best findITerm Y] getNet]
    set old_net [$clock_pin getNet]
    if {$leaf_net ne $old_net} {
        set driver [[$old_net getFirstOutput] getInst]
        lassign [$driver getLocation] driver_x driver_y
        set old_distance [expr {abs($driver_x - $latch_x) + abs($driver_y - $latch_y)}]
        if {$old_distance > 2 * $best_distance && $old_distance > 40000} {
            puts "eco: [$inst getName] CLK from [$old_net getName] to [$leaf_net getName]"
            $clock_pin disconnect
            $clock_pin connect $leaf_net
            lappend clock_nets $old_net $leaf_net
        }
    }
}

# slew and capacitance, then setup and hold. The margins cover the routing
# still to come and the sign-off's view: on the routed top of runs/107 the
# sign-off read setup 24 ps worse than the flow's final report (-62.7 against
# -38.9 ps) and hold 12 ps worse.
repair_design -slew_margin 10 -cap_margin 10
# Upsizing was left out after a trial in run 108: 794 cells grown in the north
# margin rerouted 42 port nets through detours of up to 80 fF, and setup fell to
# -1.5 ns.
repair_timing -setup -setup_margin 25 -sequence "unbuffer,swap"

# Hold: a buffer at the D pin of each endpoint under 8 ps, one a round, so that
# none lands on a net that other paths share.
set count 0
for {set round 0} {$round < 4} {incr round} {
    foreach path_end [find_timing_paths -path_delay min -slack_max 8 -group_path_count 500 -endpoint_path_count 1] {
        set pin [$path_end pin]
        set pin_name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold_$count -net_name eco_hold_net_$count
        puts [format "eco: hold buffer eco_hold_%d at %s (%.1f ps)" $count $pin_name [expr {[$path_end slack] * 1e12}]]
        incr count
    }
}
summary repaired

# Only new and resized cells move in legalization.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
check_placement

# nets of every new, resized or moved cell lose their wires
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
puts "eco: [llength $touched] nets of new, resized or moved cells rerouted"

# Rerouted nets keep the flow's layer range. A clock range in set_routing_layers binds every leaf net too.
foreach net [lsort -unique [concat $touched $clock_nets $port_nets]] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

source $::env(PLATFORM_DIR)/setRC.tcl
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# routed figures after the ECO
extract 6_1_eco_after
summary after
report_check_types -max_slew -violators -no_line_splits > $::env(REPORTS_DIR)/6_eco_slew_after.rpt
