# Slice abstract and timing view for the top, one corner a session
# Run through ORFS with the slice's configuration and WORK_HOME under build/top,
# once for each VIEW_CORNER (slow, typical, fast), with SLICE_ODB and SLICE_VIEWS.

# With several corners loaded, write_timing_model gives every view the slow
# corner's clock to output, which hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(SLICE_ODB)
source $::env(SET_RC_TCL)

# A routed database comes with its extracted parasitics beside it.
set spef [file rootname $::env(SLICE_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# The slice's own constraints without set_driving_cell, which write_timing_model
# would count into every arc of the view, and without set_timing_derate. The
# top derates the view's arcs with its own 5%, and a view written under the
# slice's derates came out 20 ps faster from clock to output, not slower.
file mkdir $::env(SLICE_VIEWS)
set file [open $::env(SDC_FILE)]
set constraints [read $file]
close $file
regsub -all -line {^\s*(set_driving_cell|set_timing_derate)\M.*$} $constraints "" constraints
set view_sdc $::env(SLICE_VIEWS)/csb_slice_$corner.sdc
set file [open $view_sdc w]
puts $file "# Written by flow/csb_top/slice_views.tcl from [file tail $::env(SDC_FILE)], without set_driving_cell and set_timing_derate"
puts -nonewline $file $constraints
close $file

set built [regexp {/[4-6]_[^/]*\.odb$} $::env(SLICE_ODB)]
set ::clock_tree_built $built
read_sdc $view_sdc
if {$built} {
    set_propagated_clock [all_clocks]
}
# The view carries the slice's own insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]

# what the view will carry
foreach clock {clk ring_clk} {
    puts [format "slice_views: %s mean register clock arrival %.1f ps at %s" \
        $clock [mean_clock_arrival $clock] $corner]
}
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

set view $::env(SLICE_VIEWS)/csb_slice_$corner.lib
write_timing_model -library_name csb_slice_$corner -cell_name csb_slice $view

# Before the tree each clock is one net to thousands of pins, and the view
# would carry that net's estimated delay (over a nanosecond through the clock
# gates) as the slice's insertion delay.
# A view from a placed database therefore leaves the clock tree arcs out.
if {!$built} {
    set file [open $view]
    set text [read $file]
    close $file
    set kept ""
    set start 0
    while {[regexp -indices -start $start {\n\s*timing\(\) \{} $text found]} {
        lassign $found from to
        set depth 1
        set end $to
        while {$depth > 0} {
            incr end
            switch -- [string index $text $end] {
                "\{" {incr depth}
                "\}" {incr depth -1}
            }
        }
        append kept [string range $text $start [expr {$from - 1}]]
        set group [string range $text $from $end]
        if {![regexp {timing_type : (min|max)_clock_tree_path;} $group]} {
            append kept $group
        }
        set start [expr {$end + 1}]
    }
    append kept [string range $text $start end]
    set file [open $view w]
    puts -nonewline $file $kept
    close $file
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/csb_slice.lef
}
