# Routed parasitics for the closing ECO (flow/csb_top/final_eco.tcl), in a session of their own
# extract_parasitics drops the router's patches from the database in memory, and
# an ECO run after it in the same session diverged in detailed routing (runs/107:
# 422,000 markers at 40% of the first pass, where the same ECO on parasitics
# read from a file stood at 118 markers at 20%). Nothing is written back here.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_fill.spef
