# The same nets as flat_slews.tcl, read as the top's sign-off reads them: the top's routed database with its
# extraction, and each slice as its SS timing view (func, the same constraints). One line a load:
#   SLEW PIN LOAD PS
# usage, from the repository root:
#   PROBE_ODB=build/top/results/asap7/csb_top/b0/6_final.odb PROBE_SPEF=build/signoff/csb_top_b0/parasitics/SS.spef \
#       PROBE_VIEW=build/top/slice_views_b0/csb_slice_slow.lib openroad -no_splash -no_init -exit \
#       scripts/probes/slice_outputs/view_slews.tcl > view.txt
source [file join [file dirname [info script]] .. .. sta_session.tcl]
read_asap7_corner SS
read_asap7_register_files
read_liberty $::env(PROBE_VIEW)
read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)
source [file join [file dirname [info script]] loads.tcl]
