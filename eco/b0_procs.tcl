# Procedures shared by the B0 ECO scripts of the slice and the top

# instance name -> {master x y orientation}
proc eco_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# signal net name -> its sorted pins
proc eco_connections {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# Nets over the transition limit at the slow corner
proc eco_slew_nets {} {
    set file [file join $::env(OBJECTS_DIR) b0_slew.rpt]
    report_check_types -max_slew -violators -scenes slow -no_line_splits > $file
    set stream [open $file]
    set nets [dict create]
    foreach line [split [read $stream] "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
        if {$net eq ""} {
            error "b0: no net for $name of the slew report"
        }
        dict set nets [get_full_name $net] 1
    }
    close $stream
    return [dict keys $nets]
}

proc eco_summary {label} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 990 [format "b0: %-12s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d nets over the slew limit at SS" \
        $label $setup $tns $hold [llength [eco_slew_nets]]]
}

# Every other signal net is held, so the repair works on these nets and their drivers only.
# The database escapes the brackets of hierarchical names, which the timer's names do not.
proc eco_hold_other_nets {block names hold} {
    set wanted [dict create]
    foreach name $names {
        dict set wanted [[sta::sta_to_db_net [get_nets $name]] getName] 1
    }
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $wanted [$net getName]]} {
            $net setDoNotTouch $hold
        }
    }
}

# Nets that the repair left over the limit. Input ports are driven by the
# SDC's BUFx2, which reaches 100 ps on 20 to 40 um of wire at SS, and repair
# never buffers a port's own net: each gets a buffer right at its pin. Most
# others are scan flops' QN nets, which repair never sizes because the flow
# bars SDF* cells. Each such driver is sized up within its family until every
# pin of its net is under the limit, and a net still over gets a buffer at the
# centre of its loads.
proc eco_size_drivers {block names limit prefix} {
    set units [$block getDbUnitsPerMicron]
    set sized 0
    set buffered 0
    foreach name $names {
        set net [get_nets $name]
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL"} {
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction == input"]
        set ports [$db_net getBTerms]
        if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
            set box [[lindex $ports 0] getBBox]
            set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location $location \
                -buffer_name ${prefix}port_$buffered -net_name ${prefix}port_net_$buffered
            incr buffered
            continue
        }
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [llength $ports]} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(.*)x(\d+)(p\d+)?(f?)_ASAP7_75t_([A-Z]+)$} $master -> family drive fraction flag vt]} {
            continue
        }
        set options [dict create]
        foreach lib_cell [get_lib_cells */${family}x*_ASAP7_75t_$vt] {
            set option [get_property $lib_cell name]
            if {[regexp "^${family}x(\\d+)(f?)_ASAP7_75t_$vt\$" $option -> size] && $size > $drive} {
                dict set options $option $size
            }
        }
        set options [lsort -integer -index 1 [lmap {option size} $options {list $option $size}]]
        foreach option $options {
            replace_cell $cell [lindex $option 0]
            set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
            if {$worst <= $limit} {
                break
            }
        }
        if {[llength $options]} {
            incr sized
        }
        set worst [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
        if {$worst <= $limit} {
            continue
        }
        set xs {}
        set ys {}
        foreach load $loads {
            lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $units}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $units}]
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
            -buffer_name ${prefix}slew_$buffered -net_name ${prefix}slew_net_$buffered
        incr buffered
    }
    utl::info FLW 998 "b0: [llength $names] nets left over the slew limit, $sized drivers sized up, $buffered buffered"
}

# Cells that kept their master and place are locked, so the legalizer moves only new and resized ones.
proc eco_legalize {block start} {
    set kept {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Signal nets whose pins changed, and nets of every added, resized or moved cell
proc eco_touched_nets {block cells connections} {
    set touched [dict create]
    dict for {name pins} [eco_connections $block] {
        if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set touched [$net getName] 1
            }
        }
    }
    return [lmap name [dict keys $touched] {$block findNet $name}]
}

# Changes against the A0 cells; fill, decaps, taps and macros are left out
proc eco_counted {master_name} {
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL|fakeregfile|csb_slice$)} $master_name]}]
}

proc eco_changes {block cells} {
    set counts [dict create added 0 resized 0 moved 0 removed 0]
    set present [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![eco_counted $master]} {
            continue
        }
        set name [$inst getName]
        dict set present $name 1
        if {![dict exists $cells $name]} {
            dict incr counts added
            continue
        }
        lassign [dict get $cells $name] old_master x y orient
        if {$old_master ne $master} {
            dict incr counts resized
        } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            dict incr counts moved
        }
    }
    dict for {name entry} $cells {
        if {![dict exists $present $name] && [eco_counted [lindex $entry 0]]} {
            dict incr counts removed
        }
    }
    return $counts
}

# detailed routing with the flow's settings
# Routing an ECO on a routed level can stop at a pin without an access point
# (DRT-1231) on a net that was not touched, next to a cell that moved in. That
# net loses its wire too, and routing starts again, up to five times.
proc eco_detailed_route {block report} {
    set arguments [list -output_drc $report -verbose 1]
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
        lappend arguments -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    }
    if {[info exists ::env(OR_SEED)]} {
        lappend arguments -or_seed $::env(OR_SEED)
    }
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![regexp {DRT-1231} $message] || [llength $pins] == 0} {
            error $message
        }
        foreach {- pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL"} {
                set iterm [$block findITerm [string map {\\ ""} $pin_name]]
            }
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "b0: DRT-1231 on $pin_name, which is not in the database"
            }
            set net [$iterm getNet]
            utl::warn FLW 997 "b0: no access point at $pin_name, net [$net getName] loses its wire"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    error "b0: detailed routing stopped five times at pins without access points"
}

# signal and clock net name -> its wire, for a round that must reroute nothing
proc eco_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set wire [$net getWire]
        set route {}
        if {$wire ne "NULL"} {
            for {set i 0} {$i < [$wire length]} {incr i} {
                lappend route [$wire getOpcode $i] [$wire getData $i]
            }
        }
        dict set wires [$net getName] $route
    }
    return $wires
}

proc eco_wires_changed {block wires} {
    set changed {}
    dict for {name now} [eco_wires $block] {
        if {![dict exists $wires $name] || [dict get $wires $name] ne $now} {
            lappend changed $name
        }
    }
    return $changed
}

# Worst transition over a net's pins, 0 for a net without pins
proc eco_worst_pin_slew {net} {
    return [tcl::mathfunc::max 0.0 {*}[lmap pin [get_pins -of_objects $net] {get_property $pin slew_max}]]
}

# Whether an instance drives a clock net, which B0 keeps frozen
proc eco_drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
