# Top at FF in func, worst hold path per slice boundary class, slices flat or as a view
#   VIEW_HOLD_INPUTS=... VIEW_HOLD_VIEW=b0|flat|va_noload|vb_min|ve_full sta -no_splash -exit scripts/probes/view_hold/top_hold.tcl
source [file join [file dirname [info script]] inputs.tcl]
set view b0
if {[info exists ::env(VIEW_HOLD_VIEW)]} {
    set view $::env(VIEW_HOLD_VIEW)
}
set flat [expr {$view eq "flat"}]

# design
read_asap7_corner FF
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$flat} {
    read_liberty $libraries/fakeregfile_128x64.lib
    read_liberty $libraries/fakeregfile_32x46.lib
    read_verilog $inputs/signoff_csb_slice_b0/layout/final.v
} elseif {$view eq "b0"} {
    read_liberty $inputs/slice_views_b0/csb_slice_fast.lib
} else {
    read_liberty $out/$view/csb_slice_fast.lib
}
read_verilog $inputs/signoff_csb_top_b0/layout/final.v
link_design csb_top
read_spef $inputs/signoff_csb_top_b0/parasitics/FF.spef
if {$flat} {
    foreach slice [get_cells -filter "ref_name == csb_slice" u_slice*] {
        read_spef -path [get_full_name $slice] $inputs/signoff_csb_slice_b0/parasitics/FF.spef
    }
}

# constraints as the top's B0 sign-off
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 1
foreach file {constraints/csb_top.sdc eco/b0.sdc eco/csb_top_b0.sdc} {
    source $repository/$file
}
if {$flat} {
    # The slice's SRAM derate, which the top's constraints leave out because
    # the SRAMs sit inside the slices.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]
}

# boundary classes at the slices' pins
set classes {
    verify_in {verify_valid verify_data*}
    place_in {place_valid place_data*}
    open_in {open_valid open_data*}
    ready_in {cmpl_ready poison_ready}
    ready_out {verify_ready place_ready open_ready}
    cmpl_out {cmpl_valid cmpl_data*}
    poison_out {poison_valid poison_data*}
    ring_in {ring_in_valid ring_in_data* ring_out_ready}
    ring_out {ring_in_ready ring_out_valid ring_out_data* ring_rst_out_n}
    scan_in {scan_en scan_in*}
    scan_out {scan_out*}
}
file mkdir $out
set stream [open $out/hold_$view.txt w]
foreach {name patterns} $classes {
    set pins [get_pins [lmap pattern $patterns {string cat u_slice*/ $pattern}]]

    # A view's input pin is an endpoint, and a flat slice's is not.
    set option [expr {$flat || [string match *_out $name] ? "-through" : "-to"}]
    puts "CLASS $name"
    report_checks -path_delay min $option $pins -format full_clock_expanded -digits 2 -fields {slew cap input_pins}
    set ends [find_timing_paths -path_delay min $option $pins -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
        puts $stream [format "%s %.2f %s %s" $name [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
}
close $stream
