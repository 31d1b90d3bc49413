# Top timing at one corner, on a stage database
# Run through ORFS (make -f flow/stage.mk LEVEL=csb_top do-run RUN_SCRIPT=...) with
# TIMING_STAGE (3_place, say), SIGNOFF_MODE (func or shift) and, optionally,
# TIMING_CORNER (slow by default, or fast).

set corner slow
if {[info exists ::env(TIMING_CORNER)]} {
    set corner $::env(TIMING_CORNER)
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(SET_RC_TCL)

# Routed stages are extracted, earlier ones estimated from placement.
if {[string match {5_[2-9]*} $::env(TIMING_STAGE)] || [string match {5_route} $::env(TIMING_STAGE)]
        || [string match {6_*} $::env(TIMING_STAGE)]} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built [string match {[4-6]_*} $::env(TIMING_STAGE)]
read_sdc $::env(TOP_SDC)

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}

# placement acks, both ways
report_checks -path_delay max -from [get_ports place*] -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay max -to [get_ports place*] -format full_clock_expanded -fields {fanout cap slew}

# every port group
foreach group {verify* open_* place* cmpl* poison_* ring_*} {
    set inputs [get_ports -quiet -filter "direction == input" $group]
    set outputs [get_ports -quiet -filter "direction == output" $group]
    if {[llength $inputs]} {
        puts "worst input slack $group: [get_property [lindex [find_timing_paths -from $inputs] 0] slack]"
    }
    if {[llength $outputs]} {
        puts "worst output slack $group: [get_property [lindex [find_timing_paths -to $outputs] 0] slack]"
    }
}
report_check_types -max_slew -max_capacitance -violators
report_design_area

# clock arrival at the port registers against the mean of every clk register
if {$::clock_tree_built} {
    set period [get_property [get_clocks clk] period]
    set window [expr {max(0.05 * $period, 30.0)}]
    set mean [mean_clock_arrival clk]
    set latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        dict set latency [get_full_name [$pin instance]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    set values [dict values $latency]
    puts [format "clock: clk %s mean %.1f ps, min %.1f, max %.1f over %d registers, window %.1f ps (30 ps: strict)" \
        $corner $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values] $window]
    foreach group {verify* open_* place* cmpl* poison_*} {
        foreach direction {input output} {
            set ports [get_ports -quiet -filter "direction == $direction" $group]
            if {![llength $ports]} continue
            set pins {}
            if {$direction eq "input"} {
                foreach path [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1] {
                    lappend pins [get_property $path endpoint]
                }
            } else {
                foreach path [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 8] {
                    lappend pins [get_property $path startpoint]
                }
            }
            set times {}
            foreach pin $pins {
                set name [get_full_name [$pin instance]]
                if {[dict exists $latency $name]} {
                    dict set times $name [dict get $latency $name]
                }
            }
            if {![dict size $times]} continue
            set values [dict values $times]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set outside 0
            set outside_strict 0
            foreach value $values {
                if {abs($value - $mean) > $window} { incr outside }
                if {abs($value - $mean) > 30.0} { incr outside_strict }
            }
            puts [format "clock: port registers %s %s: %d, latency %.1f to %.1f ps (mean %.1f), off the mean %+.1f to %+.1f, outside window %d, outside 30 ps %d" \
                $group $direction [llength $values] $low $high \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$low - $mean}] [expr {$high - $mean}] \
                $outside $outside_strict]
        }
    }

    # slice clock pins and the views' insertion delay
    foreach inst [get_cells -hierarchical -filter "ref_name == csb_slice" *] {
        set pin [get_pins -of_objects $inst -filter "name == clk"]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
        puts [format "clock: slice %s clk pin %.1f ps" [get_full_name $inst] \
            [sta::time_sta_ui [lindex [dict values $arrival] 0]]]
    }

    # hold at the ports
    foreach group {verify* open_* place* cmpl* poison_*} {
        set inputs [get_ports -quiet -filter "direction == input" $group]
        set outputs [get_ports -quiet -filter "direction == output" $group]
        if {[llength $inputs]} {
            puts "worst input hold slack $group: [get_property [lindex [find_timing_paths -path_delay min -from $inputs] 0] slack]"
        }
        if {[llength $outputs]} {
            puts "worst output hold slack $group: [get_property [lindex [find_timing_paths -path_delay min -to $outputs] 0] slack]"
        }
    }
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
}
