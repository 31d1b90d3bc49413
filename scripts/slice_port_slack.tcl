# Worst setup and hold slack per port group of the slice, from a slice sign-off run
#   openroad -no_init -no_splash -threads 3 -exit scripts/slice_port_slack.tcl    (or sta -no_splash -exit ...)
# SLICE_PORT_SLACK_REVISION is A0 (default) or B0, and SLICE_PORT_SLACK_SIGNOFF names another sign-off run folder.

set script [file normalize [info script]]
source [file join [file dirname $script] sta_session.tcl]

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set revision [setting SLICE_PORT_SLACK_REVISION A0]
switch -- $revision {
    A0 {
        set signoff build/signoff/csb_slice
        set sdc_files {constraints/csb_slice.sdc}
    }
    B0 {
        set signoff build/signoff/csb_slice_b0
        set sdc_files {constraints/csb_slice.sdc eco/b0.sdc}
    }
    default {
        puts "slice_port_slack: FAIL: unknown revision $revision (A0 or B0)"
        exit 1
    }
}
set signoff [setting SLICE_PORT_SLACK_SIGNOFF $signoff]
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]
set program [expr {$in_openroad ? "openroad" : "sta"}]
set design $signoff/layout/[expr {$in_openroad ? "final.odb" : "final.v"}]

# port groups of constraints/csb_slice.sdc
set groups {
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

# one mode and corner
if {[info exists ::env(SLICE_PORT_SLACK_SESSION)]} {
    lassign [split $::env(SLICE_PORT_SLACK_SESSION) /] mode corner
    set tag [dict get {slow SS fast FF} $corner]
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    read_asap7_corner $tag
    # The register files ship a typical view only, which stands in at both corners.
    read_liberty $libraries/fakeregfile_128x64.lib
    read_liberty $libraries/fakeregfile_32x46.lib

    # In sta the SDC's mean clock arrival counts the five register files' clock
    # pins as registers, which picks another register at FF on the A0 slice and
    # moves hold by up to 0.1 ps. Run in openroad for the sign-off's figures.
    if {$in_openroad} {
        read_db $design
    } else {
        read_verilog $design
        link_design csb_slice
    }
    read_spef $signoff/parasitics/$tag.spef

    # OpenSTA passes no rising edge through an ASAP7 clock gate whose SE is
    # held at 1, so in shift the gated registers would go untimed and out of
    # the mean clock arrival. SE held at 0 instead passes the clock as shift
    # does (as checks/flat_timing.tcl), with STA 1521 once a gate. The gate's
    # slower closed-gate fall arc then stays enabled too, so a falling edge
    # through a gate (the lockup latches) comes out about 0.4 ps later at SS
    # than in the sign-off, which edits the open-gate arc's condition out of
    # its Liberty instead.
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
    if {$mode eq "shift" && [llength $gates]} {
        suppress_msg 1521
        set_case_analysis 0 [get_pins [lmap gate $gates {string cat [get_full_name $gate] /SE}]]
    }
    puts "slice_port_slack: $mode $corner: [llength $gates] clock gates"

    # as the sign-off's timing sessions set them
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $tag
    set ::env(SIGNOFF_ROLE) $corner
    set ::clock_tree_built 1
    foreach file $sdc_files {
        source $file
    }

    set side [dict get {slow max fast min} $corner]
    foreach {name direction patterns} $groups {
        set ports [get_ports $patterns]
        worst_slack "$mode $corner $name $direction" $side [dict get {in -from out -to} $direction] $ports
    }
    exit 0
}

# every mode and corner
set missing {}
foreach file [list $design $signoff/parasitics/SS.spef $signoff/parasitics/FF.spef {*}$sdc_files] {
    if {![file exists $file]} {
        lappend missing $file
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    lappend missing "FLOW_HOME (the ASAP7 libraries)"
}
if {[llength $missing]} {
    foreach file $missing {
        puts "slice_port_slack: FAIL: missing $file"
    }
    exit 1
}
set out build/checks/slice_port_slack/$revision
file mkdir $out
file delete $out/slice_port_slack.txt
set options {-no_splash -exit}
if {$in_openroad} {
    set options {-no_init -no_splash -threads 3 -exit}
}
puts "slice_port_slack: $revision, $program on $design, constraints [join $sdc_files {, }]"

set failures {}
set stopped {}
set results {}
set columns {func slow func fast shift slow shift fast}
foreach {mode corner} $columns {
    set ::env(SLICE_PORT_SLACK_SESSION) $mode/$corner
    set log $out/$mode.$corner.log
    if {[catch {exec $program {*}$options $script > $log 2>@1}]} {
        lappend failures "$mode $corner: $program stopped, see $log"
        lappend stopped [list $mode $corner]
        continue
    }
    # Split on spaces, since a pin name may hold a backslash or brace.
    foreach line [lsearch -all -inline -regexp [split [exec cat $log] \n] {^SLACK }] {
        set fields [split $line " "]
        if {[llength $fields] != 8} {
            lappend failures "$mode $corner: unreadable line in $log: $line"
            continue
        }
        lassign $fields - - - name direction slack from to
        dict set results [list $name $direction] [list $mode $corner] [list $slack "$from to $to"]
    }
}
unset ::env(SLICE_PORT_SLACK_SESSION)

# the table
set table [list [format "%-7s %-4s %12s %12s %12s %12s  %s" group dir "func setup" "func hold" "shift setup" \
    "shift hold" "worst paths, in column order"]]
foreach {name direction patterns} $groups {
    set row [list $name $direction]
    set line [format "%-7s %-4s" $name $direction]
    set paths {}
    foreach {mode corner} $columns {
        set check "[dict get {slow setup fast hold} $corner] in $mode"
        if {![dict exists $results $row [list $mode $corner]]} {
            append line [format " %12s" missing]
            lappend paths -
            if {[list $mode $corner] ni $stopped} {
                lappend failures "$name $direction, $check: no result"
            }
            continue
        }
        lassign [dict get $results $row [list $mode $corner]] slack path
        if {![string is double -strict $slack]} {
            append line [format " %12s" $slack]
            lappend paths -
            lappend failures "$name $direction, $check: no timed path"
            continue
        }
        append line [format " %+12.1f" $slack]
        lappend paths $path
        if {$slack < 0} {
            lappend failures "$name $direction, $check: slack $slack ps, $path"
        }
    }
    lappend table "$line  [join $paths {; }]"
}
set file [open $out/slice_port_slack.txt w]
puts $file "# $revision: $program on $design, with [join $sdc_files {, }]; setup at SS, hold at FF, in ps"
foreach line $table {
    puts "slice_port_slack: $line"
    puts $file $line
}
close $file

if {[llength $failures]} {
    foreach failure $failures {
        puts "slice_port_slack: FAIL: $failure"
    }
    exit 1
}
puts "slice_port_slack: PASS"
