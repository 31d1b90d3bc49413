# Worst slack per interface at the top's ports and at the slices' pins, from a top-level sign-off run
#   sta -no_splash -exit scripts/port_slack.tcl    (or openroad -no_init -exit scripts/port_slack.tcl)
# PORT_SLACK_REVISION is A0 (default) or B0. PORT_SLACK_SIGNOFF and PORT_SLACK_VIEWS name another sign-off run folder
# or slice view folder, and PORT_SLACK_OUT the output folder.
# With PORT_SLACK_FLAT=1 (sta only) the slices are read flat, from the slice's sign-off run (PORT_SLACK_SLICE_SIGNOFF)
# with its parasitics under each instance, in place of the views; scripts/boundary_classes.py compares the two tables.

set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set revision [setting PORT_SLACK_REVISION A0]
switch -- $revision {
    A0 {
        set signoff build/signoff/csb_top
        set slice_signoff build/signoff/csb_slice
        set views build/top/slice_views
        set sdc_files {constraints/csb_top.sdc}
    }
    B0 {
        set signoff build/signoff/csb_top_b0
        set slice_signoff build/signoff/csb_slice_b0
        set views build/top/slice_views_b0
        set sdc_files {constraints/csb_top.sdc eco/b0.sdc eco/csb_top_b0.sdc}
    }
    default {
        puts "port_slack: FAIL: unknown revision $revision (A0 or B0)"
        exit 1
    }
}
set signoff [setting PORT_SLACK_SIGNOFF $signoff]
set views [setting PORT_SLACK_VIEWS $views]
set slice_signoff [setting PORT_SLACK_SLICE_SIGNOFF $slice_signoff]
set flat [setting PORT_SLACK_FLAT 0]
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]
set program [expr {$in_openroad ? "openroad" : "sta"}]
if {$flat && $in_openroad} {
    puts "port_slack: FAIL: PORT_SLACK_FLAT runs in sta"
    exit 1
}
if {$flat} {
    set program flat
}
set out [setting PORT_SLACK_OUT build/checks/port_slack/$revision-$program]
set design $signoff/layout/[expr {$in_openroad ? "final.odb" : "final.v"}]

# interfaces at the top's ports, by the port groups of constraints/csb_top.sdc
set interfaces {
    verify {verify*}
    open {open_*}
    place {place*}
    cmpl {cmpl*}
    poison {poison_*}
    ring {ring_in_* ring_out_*}
    scan {scan_en scan_in* scan_out*}
}

# the slices' port groups of constraints/csb_slice.sdc, at the pins of all eight,
# where the top spends its part of each slice path
set slice_groups {
    verify in {verify_valid verify_data*}
    place in {place_valid place_data*}
    open in {open_valid open_data*}
    ready in {cmpl_ready poison_ready}
    ready out {verify_ready place_ready open_ready}
    cmpl out {cmpl_valid cmpl_data*}
    poison out {poison_valid poison_data*}
    ring in {ring_in_valid ring_in_data* ring_out_ready}
    ring out {ring_in_ready ring_out_valid ring_out_data* ring_rst_out_n}
    scan in {scan_en scan_in*}
    scan out {scan_out*}
}

# what each mode measures, at the top's ports and at the slices' pins
set measured {
    func {top {verify open place cmpl poison ring} slices {verify place open ready cmpl poison ring}}
    shift {top {ring scan} slices {ring scan}}
}
set corners {slow SS fast FF}

# one mode and corner
if {[info exists ::env(PORT_SLACK_SESSION)]} {
    lassign [split $::env(PORT_SLACK_SESSION) /] mode corner
    set tag [dict get $corners $corner]
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    read_asap7_corner $tag
    if {$flat} {
        read_liberty $libraries/fakeregfile_128x64.lib
        read_liberty $libraries/fakeregfile_32x46.lib
        read_verilog $slice_signoff/layout/final.v
    } else {
        read_liberty $views/csb_slice_$corner.lib
    }

    # The SDC's mean clock arrival leaves macros out only where it can see
    # OpenROAD's database. In sta the eight slices' clk pins count as registers,
    # which moved the mean 0.5 ps and the register it picks on the A0 top, and
    # the figures up to 0.8 ps from the sign-off's. Run in openroad, the script
    # reads the sign-off's database instead and gives the sign-off's figures.
    if {$in_openroad} {
        read_db $design
    } else {
        read_verilog $design
        link_design csb_top
    }
    read_spef $signoff/parasitics/$tag.spef
    if {$flat} {
        foreach slice [get_cells -filter "ref_name == csb_slice" u_slice*] {
            read_spef -path [get_full_name $slice] $slice_signoff/parasitics/$tag.spef
        }
    }

    # OpenSTA passes no edge through an ASAP7 clock gate whose SE is held at 1,
    # so in shift the gated registers would go untimed. Flat, the slices' gates
    # get SE held at 0 instead, which passes the clock as shift does (as
    # checks/flat_timing.tcl); the top has none of its own.
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    if {$mode eq "shift" && $flat} {
        suppress_msg 1521
        set_case_analysis 0 [get_pins [lmap gate $gates {string cat [get_full_name $gate] /SE}]]
    } elseif {$mode eq "shift" && [llength $gates]} {
        error "[llength $gates] clock gates in the top, whose registers this script can't time in shift"
    }

    # as the sign-off's timing sessions set them
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $tag
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    foreach file $sdc_files {
        source $file
    }
    # The slice's SDC derates the typical-only register files by 10%, and its views carry that.
    if {$flat} {
        set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
        set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]
    }

    set side [dict get {slow max fast min} $corner]
    foreach name [dict get $measured $mode top] {
        foreach direction {in out} {
            set ports [get_ports -filter "direction == [dict get {in input out output} $direction]" \
                [dict get $interfaces $name]]
            worst_slack "$mode $corner top $name $direction" $side [dict get {in -from out -to} $direction] $ports
        }
    }
    # A slice output starts no path of its own, since the view's clock pin launches it.
    foreach {name direction patterns} $slice_groups {
        if {$name ni [dict get $measured $mode slices]} continue
        set pins [get_pins [lmap pattern $patterns {string cat u_slice*/ $pattern}]]
        set option [expr {$flat ? "-through" : [dict get {in -to out -through} $direction]}]
        worst_slack "$mode $corner slices $name $direction" $side $option $pins
        # the slew at the loads of the nets that the slices drive
        if {$direction eq "out" && $corner eq "slow"} {
            set worst 0.0
            set at none
            foreach pin $pins {
                foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
                    set slew [get_property $load slew_max]
                    if {$slew > $worst} {
                        set worst $slew
                        set at [get_full_name $load]
                    }
                }
            }
            puts [format "SLEW %s %s %.1f %s" $mode $name $worst $at]
        }
    }
    exit 0
}

# every mode and corner
set failures {}
set missing {}
set inputs [list $design $signoff/parasitics/SS.spef $signoff/parasitics/FF.spef]
if {$flat} {
    lappend inputs $slice_signoff/layout/final.v $slice_signoff/parasitics/SS.spef $slice_signoff/parasitics/FF.spef
} else {
    lappend inputs $views/csb_slice_slow.lib $views/csb_slice_fast.lib
}
foreach file [concat $inputs $sdc_files] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    lappend missing "FLOW_HOME (the ASAP7 libraries)"
}
if {[llength $missing]} {
    foreach file $missing {
        puts "port_slack: FAIL: missing $file"
    }
    exit 1
}
file mkdir $out
file delete $out/port_slack.txt
set options {-no_splash -exit}
if {$in_openroad} {
    set options {-no_init -no_splash -threads 3 -exit}
}
set slices [expr {$flat ? "flat from $slice_signoff" : "views $views"}]
puts "port_slack: $revision, $program on $design, slices $slices, constraints [join $sdc_files {, }]"

# the rows that each session must give
set rows {}
foreach mode {func shift} {
    foreach name [dict get $measured $mode top] {
        lappend rows [list $mode top $name in] [list $mode top $name out]
    }
    foreach {name direction patterns} $slice_groups {
        if {$name in [dict get $measured $mode slices]} {
            lappend rows [list $mode slices $name $direction]
        }
    }
}

set results {}
set slews {}
foreach mode {func shift} {
    foreach corner {slow fast} {
        set ::env(PORT_SLACK_SESSION) $mode/$corner
        set log $out/$mode.$corner.log
        if {[catch {exec [expr {$in_openroad ? "openroad" : "sta"}] {*}$options $script > $log 2>@1} message]} {
            lappend failures "$mode $corner: $program stopped, see $log"
            continue
        }
        foreach line [lsearch -all -inline -regexp [split [exec cat $log] \n] {^SLEW }] {
            lappend slews [lrange $line 1 end]
        }
        foreach line [lsearch -all -inline -regexp [split [exec cat $log] \n] {^SLACK }] {
            lassign $line - - - at name direction slack from to
            set pin [expr {$direction eq "in" ? $from : $to}]
            if {$at eq "slices"} {
                set pin "$from to $to"
            }
            if {$slack eq "none"} {
                set pin "no timed path"
            }
            dict set results [list $mode $at $name $direction] $corner [list $slack $pin]
        }
    }
}
unset ::env(PORT_SLACK_SESSION)

# the table
set table [list [format "%-5s %-6s %-7s %-4s %12s %12s  %s" mode at group dir "setup SS ps" "hold FF ps" \
    "worst setup path; worst hold path"]]
foreach row $rows {
    lassign $row mode at name direction
    set line [format "%-5s %-6s %-7s %-4s" $mode $at $name $direction]
    set pins {}
    foreach corner {slow fast} {
        if {![dict exists $results $row $corner]} {
            append line [format " %12s" missing]
            lappend failures "$at $name $direction, $mode at $corner: no result"
            continue
        }
        lassign [dict get $results $row $corner] slack pin
        if {![string is double -strict $slack]} {
            append line [format " %12s" $slack]
            lappend failures "$at $name $direction, $mode at $corner: $pin"
            continue
        }
        append line [format " %+12.1f" $slack]
        lappend pins $pin
        if {$slack < 0} {
            lappend failures "$at $name $direction, $mode at $corner: slack $slack ps, $pin"
        }
    }
    lappend table "$line  [join $pins {; }]"
}
set file [open $out/port_slack.txt w]
puts $file "# $revision: $program on $design, slices $slices, with [join $sdc_files {, }]"
foreach line $table {
    puts "port_slack: $line"
    puts $file $line
}
foreach slew $slews {
    lassign $slew mode name worst at
    set line [format "%-5s %-6s %-7s %-4s %12.1f %12s  %s" $mode slew $name out $worst - $at]
    puts "port_slack: $line"
    puts $file $line
}
close $file

if {[llength $failures]} {
    foreach failure $failures {
        puts "port_slack: FAIL: $failure"
    }
    exit 1
}
puts "port_slack: PASS"
