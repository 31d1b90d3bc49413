# The worst setup paths from the north inputs at SS, split by kind of stage, and the top's port nets over 100 ps
#   PROBE_ODB=top.odb PROBE_SPEF=SS.spef PROBE_VIEWS=slice_views_folder [PROBE_PATHS=5] \
#   openroad -exit -no_init -threads 4 scripts/probes/north_paths.tcl
source [file join [file dirname [info script]] .. sta_session.tcl]
read_asap7_corner SS
read_liberty $::env(PROBE_VIEWS)/csb_slice_slow.lib
read_db $::env(PROBE_ODB)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/csb_top.sdc
read_sdc eco/b0.sdc
read_sdc eco/csb_top_b0.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set count [expr {[info exists ::env(PROBE_PATHS)] ? $::env(PROBE_PATHS) : 5}]

# stage kinds
# The port net runs from the input delay to the first cell's input. Buffers
# are split into hold buffers, by name, and the rest. The clock offset is
# how far the capture register's clock, at its early derate, lies before the
# launch reference that the input delay counts from (the mean arrival), with
# the north edge's 722 ps taken off the path's first arrival.
proc stage_kind {cell} {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {(^|/)(route_|b0_[a-z_]*)?hold_?\d+$} $name]} {
        return hold
    }
    if {[regexp {^(BUF|HB)} $master]} {
        return buffer
    }
    return logic
}

puts [format "north_paths: %-18s %7s %7s %7s %7s %7s %7s %7s %s" endpoint_of slack port_net buffers hold logic wires clock_off cells]
set budget 722.0
set ends [find_timing_paths -from [get_ports place*] -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
foreach end $ends {
    set sums [dict create port_net 0.0 buffer 0.0 hold 0.0 logic 0.0 wires 0.0]
    set cells {}
    set previous ""
    set input_time ""
    set first_input 1
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous eq ""} {
            set input_time $arrival
            set previous $arrival
            continue
        }
        set delay [expr {$arrival - $previous}]
        if {[get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            dict set sums [stage_kind $cell] [expr {[dict get $sums [stage_kind $cell]] + $delay}]
            lappend cells "[get_property $cell ref_name]"
        } elseif {$first_input} {
            dict set sums port_net [expr {[dict get $sums port_net] + $delay}]
            set first_input 0
        } else {
            dict set sums wires [expr {[dict get $sums wires] + $delay}]
        }
        set previous $arrival
    }
    set start [get_property $end startpoint]
    set reference [expr {$input_time - $budget}]
    set capture [expr {[[$end target_clk_path] arrival] * 1e12}]
    set offset [expr {$reference - $capture}]
    puts [format "north_paths: %-18s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %s" [get_full_name $start] \
        [get_property $end slack] [dict get $sums port_net] [dict get $sums buffer] [dict get $sums hold] \
        [dict get $sums logic] [dict get $sums wires] $offset [join $cells " "]]
}

# port nets over 100 ps
foreach port [get_ports -filter "direction == input"] {
    set bterm [$block findBTerm [get_full_name $port]]
    set db_net [$bterm getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
        continue
    }
    set net [get_nets [$db_net getName]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= 100.0} {
        continue
    }
    set box [$bterm getBBox]
    set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set distance [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($units)}]
    puts [format "north_paths: port net %-18s %.1f ps, first load %s (%s) %.1f um from the pin" [get_full_name $port] \
        $worst [get_full_name $load] [get_property [get_cells -of_objects $load] ref_name] $distance]
    report_net -digits 2 [get_full_name $net]
    report_wire_length -net [get_full_name $net] -detailed_route -verbose
}
