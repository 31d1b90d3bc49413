# Failing hold endpoints at FF by class, from one level's sign-off run, func and shift
#   HOLD_LEVEL=csb_top HOLD_SIGNOFF=build/signoff/csb_top HOLD_VIEWS=build/top/slice_views \
#       HOLD_SDC="constraints/csb_top.sdc eco/b0.sdc" openroad -no_init -exit scripts/hold_classes.tcl
# The SDC list is read in order, so an overlay after the level's SDC sets the ECO's 10 ps.

proc fail {text} {
    puts "hold_classes: FAIL: $text"
    exit 1
}

foreach name {HOLD_LEVEL HOLD_SIGNOFF HOLD_SDC} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set level $::env(HOLD_LEVEL)
set signoff $::env(HOLD_SIGNOFF)
set files [list $signoff/layout/final.odb $signoff/parasitics/FF.spef {*}$::env(HOLD_SDC)]
if {$level eq "csb_top"} {
    lappend files $::env(HOLD_VIEWS)/csb_slice_fast.lib
}
foreach file $files {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

# fast corner only
set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $libraries/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $libraries/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeregfile_32x46.lib
if {$level eq "csb_top"} {
    read_liberty $::env(HOLD_VIEWS)/csb_slice_fast.lib
}
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/FF.spef
set ::clock_tree_built 1

# A ring hop starts or ends in the ring node or at a ring port; a scan path ends
# at a scan input or a scan port; an SRAM output starts at a register file.
proc hold_class {path_end} {
    set from [get_full_name [get_property $path_end startpoint]]
    set to [get_full_name [get_property $path_end endpoint]]
    if {[string match *ring* $from] || [string match *ring* $to]} {
        return ring_hop
    }
    if {[regexp {/SI$} $to] || [string match scan_* $from] || [string match scan_* $to]} {
        return scan_path
    }
    set start [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$start ne "" && [string match fakeregfile* [get_property $start ref_name]]} {
        return sram_output
    }
    if {[llength [get_ports -quiet $from]]} {
        return input_port
    }
    return other
}

set classes {ring_hop scan_path sram_output input_port other}
# In shift, OpenSTA passes no edge through an ASAP7 clock gate whose SE is held
# at 1, so each gate's SE is held at 0 instead, as in checks/flat_timing.tcl.
set gates [lmap gate [get_cells -filter "ref_name =~ ICG*" *] {format %s/SE [get_full_name $gate]}]
suppress_msg 1521
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    if {$mode eq "shift" && [llength $gates]} {
        set_case_analysis 0 [get_pins $gates]
    }
    foreach file $::env(HOLD_SDC) {
        read_sdc $file
    }
    set counts [dict create]
    foreach class $classes {
        dict set counts $class 0
    }
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        dict incr counts [hold_class $path_end]
    }
    puts [format "hold_classes: %s %s FF: %s failing; worst hold %.1f ps" $level $mode \
        [join [lmap class $classes {format "%s %d" $class [dict get $counts $class]}] ", "] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
