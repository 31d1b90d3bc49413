# After the clock tree (ORFS POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1)

# Port budgets count from the mean clock arrival at the port registers, which
# exists only now, so the constraints are read again against the built tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper

set result [catch {detailed_placement} message]
if {$result != 0} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
    error "detailed placement failed after repair: $message"
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
