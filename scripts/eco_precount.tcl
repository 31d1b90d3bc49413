# Counts what the B0 ECO will have to touch on a routed A0 level, in the flow's environment:
#   make -f flow/stage.mk LEVEL=csb_slice do-run RUN_SCRIPT=$PWD/scripts/eco_precount.tcl \
#       ECO_SPEF_SLOW=build/signoff/csb_slice/parasitics/SLOW.spef ECO_SPEF_FAST=build/signoff/csb_slice/parasitics/FAST.spef
# The flow's SDC leaves scan_en free, so one hold count covers the functional and the shift paths.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

# instances and the 5% budget
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match TAPCELL* [$master getName]]
            && ![string match fakeregfile* [$master getName]]} {
        incr instances
    }
}
set budget [expr {$instances * 5 / 100}]
puts "precount: $instances instances without fill, taps and macros, 5% budget $budget"

# Pins over a transition limit at the slow corner, and the nets that they are on
proc slew_nets {limit} {
    set_max_transition $limit [current_design]
    set file [file join $::env(OBJECTS_DIR) precount_slew.txt]
    report_check_types -max_slew -violators -scenes slow -no_line_splits > $file
    set stream [open $file]
    set nets [dict create]
    set pins 0
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        incr pins
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net ne ""} {
            dict set nets [get_full_name $net] 1
        }
    }
    close $stream
    return [list $pins [dict size $nets]]
}
lassign [slew_nets 150] pins_150 nets_150
lassign [slew_nets 100] pins_100 nets_100
set_max_transition 150 [current_design]
puts "precount: transition at SS above 150 ps: $pins_150 pins on $nets_150 nets"
puts "precount: transition at SS above 100 ps: $pins_100 pins on $nets_100 nets"
set between [expr {$nets_100 - $nets_150}]
puts "precount: nets between 100 and 150 ps: $between, [format %.1f [expr {100.0 * $between / $budget}]]% of the budget"

# Hold endpoints at the fast corner
proc hold_endpoints {slack} {
    set count 0
    set worst ""
    foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $slack -sort_by_slack] {
        if {$worst eq ""} {
            set worst [get_property $path slack]
        }
        incr count
    }
    return [list $count $worst]
}
lassign [hold_endpoints 10.0] under_10 worst_a0
puts "precount: hold endpoints under 10 ps of slack with 5 ps uncertainty: $under_10 (worst $worst_a0 ps)"
set_clock_uncertainty -hold 10 [all_clocks]
lassign [hold_endpoints 0.0] failing worst_b0
puts "precount: hold endpoints failing with 10 ps uncertainty: $failing (worst $worst_b0 ps),\
    [format %.1f [expr {100.0 * $failing / $budget}]]% of the budget"
puts "precount: slew nets and failing hold endpoints together:\
    [format %.1f [expr {100.0 * ($between + $failing) / $budget}]]% of the budget"
