# The timing session that net_slews.tcl and clock_slews.tcl share: SS libraries, PROBE_ODB with its extraction
# PROBE_SPEF, func mode with csb_slice.sdc then b0.sdc, propagated clocks. Sourced from the repository root.
source [file join [file dirname [info script]] .. .. sta_session.tcl]
read_asap7_corner SS
read_asap7_register_files
read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/csb_slice.sdc
read_sdc eco/b0.sdc
set_propagated_clock [all_clocks]
