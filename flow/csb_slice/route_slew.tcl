# Slice slew repair after the timing repair (ORFS POST_GLOBAL_ROUTE_TCL)

# The flow repairs slews ahead of setup and hold, and the buffers and sizes that
# those add are not checked again. One 11-load net left at 140 ps here reached
# 153 ps once routed, so slews are repaired once more on the final global
# routes.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew.rpt
estimate_parasitics -global_routing
