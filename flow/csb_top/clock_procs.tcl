# Procedures of the top's clock tree and repair scripts (cts.tcl, route_repair.tcl)
# Both are sourced by ORFS inside a procedure, so the block is the global ::block.

# the instance that drives a net, or "" for a net driven from a port
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}


# Buffers into the port fences
# The legalizer keeps cells that belong to no group out of the port registers'
# fences, so the tree's leaf buffers and the repair buffers of those registers
# stood below the north fence and drove up to 30 um of wire into it (a 54 ps
# leaf at FF, against 23 ps elsewhere). A buffer whose loads all lie in one
# fence joins it, at the centre of its loads.
proc join_fences {pattern} {
    set joined 0
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]] || [$inst getGroup] ne "NULL"} {
            continue
        }
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set group ""
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load_group [[$iterm getInst] getGroup]
            if {$load_group eq "NULL" || ($group ne "" && [$load_group getName] ne [$group getName])} {
                set group ""
                break
            }
            set group $load_group
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        if {$group eq ""} {
            continue
        }
        $group addInst $inst
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        $inst setLocation $x $y
        incr joined
    }
    return $joined
}

# The north port registers' mean clock arrival less the mean over all
# registers, slow corner, in ps; LABEL names the stage in the log.
proc north_offset {{label cts}} {
    set top_mean [mean_clock_arrival clk slow]
    set total 0.0
    set count 0
    foreach net [$::block getNets] {
        if {![regexp {^clknet_north_[0-9]+$} [$net getName]]} {
            continue
        }
        foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
            set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]
            set total [expr {$total + [sta::time_sta_ui $arrival]}]
            incr count
        }
    }
    set offset [expr {$total / $count - $top_mean}]
    utl::info FLW 973 [format "%s: north port registers %+.1f ps against the mean at slow (%d registers)" \
        $label $offset $count]
    return $offset
}
