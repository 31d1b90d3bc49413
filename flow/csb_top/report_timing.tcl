# Top timing at the slow corner alone, on a stage database
# Run through ORFS (make -f flow/stage.mk LEVEL=csb_top do-run RUN_SCRIPT=...) with
# TIMING_STAGE (3_place, say) and SIGNOFF_MODE (func or shift).

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_STAGE).odb
source $::env(SET_RC_TCL)
estimate_parasitics -placement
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
