# Slice view at FF as the B0 flow writes it, less the view SDC's output load
#   VIEW_HOLD_INPUTS=... sta -no_splash -exit scripts/probes/view_hold/write_view.tcl
source [file join [file dirname [info script]] inputs.tcl]

read_slice_fast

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
