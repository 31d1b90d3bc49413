# Slice view at FF as the B0 flow writes it, less the view SDC's output load
#   VIEW_HOLD_INPUTS=... sta -no_splash -exit scripts/probes/view_hold/write_view.tcl
set repository [file normalize [file join [file dirname [info script]] .. .. ..]]
source $repository/scripts/sta_session.tcl
set inputs $::env(VIEW_HOLD_INPUTS)
set out build/checks/view_hold
if {[info exists ::env(VIEW_HOLD_OUT)]} {
    set out $::env(VIEW_HOLD_OUT)
}

read_asap7_corner FF
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeregfile_32x46.lib
read_verilog $inputs/signoff_csb_slice_b0/layout/final.v
link_design csb_slice
read_spef $inputs/signoff_csb_slice_b0/parasitics/FF.spef

# The 10 fF on every output would be counted into each clock to output
# table, and the top adds its own load on top of it.
set file [open $inputs/slice_views_b0/csb_slice_fast.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_load .*$} $constraints "" constraints
set view $out/va_noload
file mkdir $view
set file [open $view/csb_slice_fast.sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $view/csb_slice_fast.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name csb_slice_fast -cell_name csb_slice $view/csb_slice_fast.lib
