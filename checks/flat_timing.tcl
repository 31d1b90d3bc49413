# Flat timing of the top and its eight slices in OpenSTA, every mode at the slow and the fast corner
#   sta -no_splash -exit checks/flat_timing.tcl
# Netlists and parasitics default to the sign-off run folders build/signoff/csb_top and build/signoff/csb_slice
# (layout/final.v, parasitics/SS.spef and FF.spef). FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_PARASITICS and
# FLAT_SLICE_PARASITICS (folders holding SS.spef and FF.spef) name others. FLAT_OVERLAY lists SDC files that are read
# after the top's, in order (an ECO's tighter limits). Each mode and corner is timed in a session of its own, which
# this script starts on itself.

set script [file normalize [info script]]
set modes {func shift}
set corners {slow fast}
set slices 8
set out build/checks/flat_timing
if {[info exists ::env(FLAT_OUT)]} {
    set out $::env(FLAT_OUT)
}

proc setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

set top_netlist [setting FLAT_TOP_NETLIST build/signoff/csb_top/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST build/signoff/csb_slice/layout/final.v]
set top_parasitics [setting FLAT_TOP_PARASITICS build/signoff/csb_top/parasitics]
set slice_parasitics [setting FLAT_SLICE_PARASITICS build/signoff/csb_slice/parasitics]
set sdc constraints/csb_top.sdc
set overlays [setting FLAT_OVERLAY ""]

# one mode and corner
if {[info exists ::env(FLAT_SESSION)]} {
    lassign [split $::env(FLAT_SESSION) /] mode corner
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set corner_tag [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
        read_liberty $libraries/asap7sc7p5t_AO_${vt}_${corner_tag}_nldm_211120.lib.gz
        read_liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz
        read_liberty $libraries/asap7sc7p5t_OA_${vt}_${corner_tag}_nldm_211120.lib.gz
        read_liberty $libraries/asap7sc7p5t_SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz
        read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_${corner_tag}_nldm_220123.lib
    }
    # The register files ship a typical view only; it stands in at both corners.
    read_liberty $libraries/fakeregfile_128x64.lib
    read_liberty $libraries/fakeregfile_32x46.lib

    read_verilog $slice_netlist
    read_verilog $top_netlist
    link_design csb_top

    set missing {}
    set spef $top_parasitics/$corner_tag.spef
    if {[file exists $spef]} {
        read_spef $spef
    } else {
        lappend missing $spef
    }
    set spef $slice_parasitics/$corner_tag.spef
    if {[file exists $spef]} {
        for {set k 0} {$k < $slices} {incr k} {
            read_spef -path u_slice$k $spef
        }
    } else {
        lappend missing $spef
    }

    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    # In shift, scan_en holds every clock gate's SE at 1, and OpenSTA passes no
    # rising edge through an ASAP7 ICG whose SE or ENA is held at 1 ('signoff
    # help closing', asap7), so the gated registers would go untimed and out of
    # the mean that the port budgets count from (18,593 of 46,129 registers
    # counted on the routed top of run 110). SE held at 0 instead leaves each
    # gate passing the clock as it does in shift; OpenSTA warns (STA 1521) that
    # the value differs from the propagated one, once a gate.
    set gates {}
    if {$mode eq "shift"} {
        foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
            lappend gates [get_full_name $gate]/SE
        }
        suppress_msg 1521
        set_case_analysis 0 [get_pins $gates]
    }
    puts "flat_timing: $mode: [llength $gates] clock gates with SE held at 0"
    source $sdc
    foreach overlay $overlays {
        source $overlay
    }
    # csb_slice.sdc derates the typical-only register files by 10%; the top's SDC leaves them to it.
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]

    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/$mode.$corner.setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
        > $out/$mode.$corner.hold.rpt
    # the registers that the port budgets count from
    foreach clock {clk ring_clk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set top 0
        dict for {pin corners} $pins {
            if {![string match u_slice* [get_full_name $pin]]} {
                incr top
            }
        }
        puts [format "flat_timing: %s: %d registers (%d of the top's own), mean arrival %.1f ps" $clock \
            [dict size $pins] $top [expr {[lindex [dict values $means] 0] * 1e12}]]
    }
    set setup_wns [sta::worst_slack_cmd max]
    set hold_wns [sta::worst_slack_cmd min]
    set setup_tns [sta::total_negative_slack_cmd max]
    set hold_tns [sta::total_negative_slack_cmd min]

    # slew against the SDC's and Liberty's limits, the tighter one binding at each pin
    # An ECO's tighter limit is the specification's for signal nets. Its clock
    # trees are frozen, so clock pins keep the limit of FLAT_CLOCK_SLEW (ps).
    report_check_types -max_slew -violators -no_line_splits > $out/$mode.$corner.slew.rpt
    set slew_limit [sta::max_slew_check_limit]
    set clock_limit [setting FLAT_CLOCK_SLEW $slew_limit]
    set slew_pins 0
    set slew_worst 0.0
    set clock_pins 0
    set stream [open $out/$mode.$corner.slew.rpt]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit slew]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin ne "" && [sta::is_clock $pin]} {
            if {$slew > $clock_limit} {
                incr clock_pins
            }
            continue
        }
        incr slew_pins
        set slew_worst [expr {max($slew_worst, $slew)}]
    }
    close $stream

    # Slacks are kept in seconds inside OpenSTA, while the slew limit and its slack come back in the SDC's unit (ps).
    puts [format "FLAT %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f\
        slew_pins %d slew_worst_ps %.1f slew_limit_ps %.1f clock_slew_pins %d missing %s" \
        $mode $corner [expr {$setup_wns * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold_wns * 1e12}] \
        [expr {$hold_tns * 1e12}] $slew_pins $slew_worst $slew_limit $clock_pins \
        [expr {[llength $missing] ? [join $missing ,] : "none"}]]
    exit 0
}

# every mode and corner
file mkdir $out
set failures {}
foreach file [list $top_netlist $slice_netlist $sdc {*}$overlays] {
    if {![file exists $file]} {
        puts "flat_timing: FAIL: missing $file"
        exit 1
    }
}
puts "flat_timing: top $top_netlist, slice $slice_netlist"
puts "flat_timing: constraints $sdc[join [lmap overlay $overlays {format ", then %s" $overlay}] {}]"
puts [format "flat_timing: %-6s %-5s %10s %12s %10s %12s %9s %10s" mode corner "setup WNS" "setup TNS" "hold WNS" \
    "hold TNS" "slew over" "worst slew"]
foreach mode $modes {
    foreach corner $corners {
        set ::env(FLAT_SESSION) $mode/$corner
        set log $out/$mode.$corner.log
        if {[catch {exec sta -no_splash -exit $script > $log 2>@1} message]} {
            lappend failures "$mode $corner: sta stopped, see $log"
            continue
        }
        set line [lsearch -inline -regexp [split [exec cat $log] \n] {^FLAT }]
        if {$line eq ""} {
            lappend failures "$mode $corner: no result in $log"
            continue
        }
        lassign $line - - - - setup_wns - setup_tns - hold_wns - hold_tns - slew_pins - slew_worst - slew_limit - clock_pins - missing
        puts [format "flat_timing: %-6s %-5s %8.1f ps %10.1f ps %8.1f ps %10.1f ps %9d %7.1f ps" $mode $corner \
            $setup_wns $setup_tns $hold_wns $hold_tns $slew_pins $slew_worst]
        if {$missing ne "none"} {
            lappend failures "$mode $corner: parasitics missing ($missing), figures are without wires"
        }
        if {$setup_wns < 0} {
            lappend failures "$mode $corner: setup WNS $setup_wns ps"
        }
        if {$hold_wns < 0} {
            lappend failures "$mode $corner: hold WNS $hold_wns ps"
        }
        if {$slew_limit >= 1e30} {
            lappend failures "$mode $corner: no slew limit was set"
        } elseif {$slew_pins > 0} {
            lappend failures "$mode $corner: $slew_pins signal pins over their slew limit, worst $slew_worst ps against\
                $slew_limit ps (see $out/$mode.$corner.slew.rpt)"
        }
        if {$clock_pins > 0} {
            lappend failures "$mode $corner: $clock_pins clock pins over the clock slew limit"
        }
    }
}
unset ::env(FLAT_SESSION)

if {[llength $failures]} {
    foreach failure $failures {
        puts "flat_timing: FAIL: $failure"
    }
    exit 1
}
puts "flat_timing: PASS"
