# Parasitics of an ECO round's routed database, in a session of its own
# extract_parasitics drops the router's patches from the database in memory,
# so the round that reads them runs in another session.
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_NAME).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_NAME).spef
