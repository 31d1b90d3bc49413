# Flat timing at SS of every top net that a slice output drives: the transition at each of its top loads, read with
# both netlists and both extractions (func, csb_top.sdc then eco/b0.sdc and eco/csb_top_b0.sdc). One line a load:
#   SLEW PIN LOAD PS
# usage, from the repository root:
#   PROBE_TOP=build/signoff/csb_top_b0 PROBE_SLICE=build/signoff/csb_slice_b0 sta -no_splash -exit \
#       scripts/probes/slice_outputs/flat_slews.tcl > flat.txt
# Each folder holds layout/final.v and parasitics/SS.spef, as a sign-off run leaves them.
source [file join [file dirname [info script]] .. .. sta_session.tcl]
read_asap7_corner SS
read_asap7_register_files
read_verilog $::env(PROBE_SLICE)/layout/final.v
read_verilog $::env(PROBE_TOP)/layout/final.v
link_design csb_top
read_spef $::env(PROBE_TOP)/parasitics/SS.spef
for {set k 0} {$k < 8} {incr k} {
    read_spef -path u_slice$k $::env(PROBE_SLICE)/parasitics/SS.spef
}
source [file join [file dirname [info script]] loads.tcl]
