# Setup repair on the legal placement (ORFS POST_DETAIL_PLACE_TCL)
# The stock flow first repairs setup after the clock tree. The commit loop
# misses at placement without it, and the tree should be built on a placement
# that already meets timing, so the repair runs here as well.
log_cmd estimate_parasitics -placement
repair_timing_helper -setup
log_cmd detailed_placement
utl::info FLW 940 "Placement violations after repair: [check_placement -verbose]."
log_cmd estimate_parasitics -placement
