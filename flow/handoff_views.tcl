# Hand-off views of one level, one corner or one mode a session (scripts/handoff.sh sets the HANDOFF_* variables)

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

# libraries of the corner
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
if {$level eq "csb_slice"} {
    # The register files ship a typical view only; it stands in at every corner.
    read_liberty $libraries/fakeregfile_128x64.lib
    read_liberty $libraries/fakeregfile_32x46.lib
} else {
    read_liberty $::env(HANDOFF_SLICE_VIEWS)/csb_slice_$corner.lib
}

# routed database and the sign-off's parasitics of the corner
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# constraints of one mode, as the sign-off reads them
if {$::env(HANDOFF_WRITE) eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    set ::env(SIGNOFF_MODE) $mode
    foreach sdc $::env(HANDOFF_SDC) {
        source $sdc
    }
    foreach clock {clk ring_clk} {
        puts [format "handoff_views: %s %s mean register clock arrival %.1f ps at %s" \
            $mode $clock [mean_clock_arrival $clock] $corner]
    }
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    write_sdc -no_timestamp -digits 4 $out/${level}_$mode.sdc
    exit 0
}

# Timing views are written from the constraints without set_driving_cell, which
# write_timing_model would count into every arc, and without set_timing_derate,
# so that the user of a view derates its arcs once, with its own derates. The
# mode is left unset as for the slice's views, so scan_en stays free and every
# port keeps its arcs.
set constraints ""
foreach sdc $::env(HANDOFF_SDC) {
    set file [open $sdc]
    append constraints "\n# from [file tail $sdc]\n" [read $file]
    close $file
}
regsub -all -line {^\s*(set_driving_cell|set_timing_derate)\M.*$} $constraints "" constraints
set view_sdc $::env(HANDOFF_LOGS)/${level}_view_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
unset -nocomplain ::env(SIGNOFF_MODE)
source $view_sdc

# The view carries the level's own insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]
foreach clock {clk ring_clk} {
    puts [format "handoff_views: %s mean register clock arrival %.1f ps at %s" \
        $clock [mean_clock_arrival $clock] $corner]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
