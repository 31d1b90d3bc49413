# Slice alone at FF: hold margin at each input, clock to output arrival at each output
#   VIEW_HOLD_INPUTS=... [VIEW_HOLD_DERATE=1] sta -no_splash -exit scripts/probes/view_hold/margins.tcl
source [file join [file dirname [info script]] inputs.tcl]
set derate [expr {[info exists ::env(VIEW_HOLD_DERATE)] && $::env(VIEW_HOLD_DERATE)}]
set kind [expr {$derate ? "derated" : "plain"}]

read_slice_fast

# The view's constraints with no output load and no uncertainty, and every
# input delay taken from the clock edge itself, so that a path's slack is the
# margin. The derated kind adds the slice's own derates back.
set file [open $inputs/slice_views_b0/csb_slice_fast.sdc]
set constraints [read $file]
close $file
regsub -all -line {^set_load .*$} $constraints {set_load 0 [all_outputs]} constraints
regsub -all -line {^set_clock_uncertainty .*$} $constraints {set_clock_uncertainty 0 [all_clocks]} constraints
regsub -all {\[at_mean_arrival (\w+)\]} $constraints {[list -clock \1]} constraints
if {$derate} {
    set file [open $repository/constraints/csb_slice.sdc]
    append constraints [join [regexp -all -inline -line {^set_timing_derate .*$} [read $file]] \n] \n
    close $file
}
file mkdir $out/margins
set sdc $out/margins/$kind.sdc
set file [open $sdc w]
puts -nonewline $file $constraints
close $file

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set stream [open $out/margins/$kind.txt w]

# input hold margins
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        set ends [find_timing_paths -path_delay min -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach end $ends {
            if {[get_property $end endpoint_clock] eq ""} continue
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set at [get_full_name [get_property $end endpoint]]
            }
        }
        if {$worst ne ""} {
            puts $stream [format "in %s %s %.3f %s" $name $edge [expr {-$worst}] $at]
        }
    }
}

# output arrivals
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    foreach side {min max} {
        foreach edge {rise fall} {
            set ends [find_timing_paths -path_delay $side -${edge}_to $port -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
                set point [lindex [get_property $end points] end]
                set from [get_full_name [get_property $end startpoint]]
                puts $stream [format "out %s %s %s %.3f %s" $name $side $edge [get_property $point arrival] $from]
            }
        }
    }
}
close $stream
