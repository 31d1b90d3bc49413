# After the clock tree (ORFS POST_CTS_TCL, with SKIP_CTS_REPAIR_TIMING = 1)

# ORFS sources this file inside a procedure, so the names that the procedures
# below share are global.
set ::block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]

# slice insertion delay
# The slow view's clock tree paths give each slice's own latency from its clock
# pin to its registers, midway between the shortest and the longest.
set file [open $::env(SLICE_VIEWS)/csb_slice_slow.lib]
set view [read $file]
close $file
foreach clock {clk ring_clk} {
    set start [string first "pin(\"$clock\")" $view]
    regexp -start $start {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $view -> shortest
    regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $view -> longest
    set ::slice_insertion($clock) [expr {($shortest + $longest) / 2.0}]
    utl::info FLW 961 [format "cts: slice %s insertion delay %.1f to %.1f ps at slow" $clock $shortest $longest]
}

# Nets from a clock pin up to its port, through tree buffers and inverters
proc clock_nets_above {iterm} {
    set nets {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets $net
        if {[llength [$net getBTerms]]} {
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    return $nets
}

# clk arrival at the slices' registers less that at the top's, slow corner
proc clock_offset {clock label} {
    # The mean runs a full timing update, which the pin arrivals need.
    set top_mean [mean_clock_arrival $clock slow]
    set total 0.0
    set count 0
    foreach inst [get_cells -hierarchical -filter "ref_name == csb_slice" *] {
        set pin [get_pins -of_objects $inst -filter "name == $clock"]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock slow]
        set total [expr {$total + [sta::time_sta_ui $arrival]}]
        incr count
    }
    set slice_mean [expr {$total / $count + $::slice_insertion($clock)}]
    utl::info FLW 960 [format "cts %s: %s at the slices' registers %.1f ps, at the top's %.1f ps (top %+.1f ps)" \
        $label $clock $slice_mean $top_mean [expr {$top_mean - $slice_mean}]]
    return [expr {$slice_mean - $top_mean}]
}

# clk arrival at each slice's registers less that at the top's, slow corner
proc slice_offsets {clock} {
    set top_mean [mean_clock_arrival $clock slow]
    set offsets {}
    foreach inst [get_cells -hierarchical -filter "ref_name == csb_slice" *] {
        set pin [get_pins -of_objects $inst -filter "name == $clock"]
        set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock slow]
        dict set offsets [get_full_name $inst] \
            [expr {$top_mean - [sta::time_sta_ui $arrival] - $::slice_insertion($clock)}]
    }
    return $offsets
}

# Nets that clock only top registers, each the highest such net on its branch
proc register_tree_roots {clock} {
    set shared {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq "csb_slice"} {
            foreach net [clock_nets_above [$inst findITerm $clock]] {
                dict set shared [$net getName] 1
            }
        }
    }
    set roots {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
            continue
        }
        set nets [clock_nets_above [$inst findITerm CLK]]
        set top [lindex $nets end]
        if {[llength [$top getBTerms]] == 0 || [[lindex [$top getBTerms] 0] getName] ne $clock} {
            continue
        }
        set root ""
        foreach net $nets {
            if {[dict exists $shared [$net getName]]} {
                break
            }
            set root $net
        }
        if {$root ne ""} {
            dict set roots [$root getName] 1
        }
    }
    return [dict keys $roots]
}

# The tree's leaf buffers of the port registers join the fences (clock_procs.tcl).
set joined [join_fences clkbuf_leaf_*]

# North port registers on a branch of their own
# Even with their leaves inside the fence the north port registers were
# clocked 2 to 28 ps after the mean at FF, and the hold buffers that this put
# on the place* inputs cost about 100 ps of setup at SS. Moving single leaves
# up the tree only spread them further (-26 to +33 ps). They get their own
# branch instead, at the depth of their old leaves: a BUFx12 in the fence fed
# from the net three buffers above them, and a BUFx12 for each group of at most 16 within 20 um.
proc cts_groups {loads span} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width + $height <= $span && [llength $loads] <= 16) || [llength $loads] < 4} {
        return [list $loads]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cts_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
        [cts_groups [lrange $sorted $half end] $span]]
}

set north [$::block findGroup north_ports]
set sinks {}
set feeds {}
foreach inst [$north getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set nets [clock_nets_above $clock_pin]
    set port [lindex [[lindex $nets end] getBTerms] 0]
    if {$port eq "" || [$port getName] ne "clk" || [llength $nets] < 5} {
        continue
    }
    lassign [$clock_pin getAvgXY] found x y
    lappend sinks [list $clock_pin $x $y]
    dict incr feeds [[lindex $nets 3] getName]
}
set feed_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $feeds] 0]
set feed [$::block findNet $feed_name]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set units [$::block getDbUnitsPerMicron]

set xs [lmap sink $sinks {lindex $sink 1}]
set ys [lmap sink $sinks {lindex $sink 2}]
set root [odb::dbInst_create $::block $buffer_master clkbuf_north_root]
set root_net [odb::dbNet_create $::block clknet_north_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $feed
[$root findITerm Y] connect $root_net
$root setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
    [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
$root setPlacementStatus PLACED
$north addInst $root

set old_leaves {}
set leaves 0
foreach sink_group [cts_groups $sinks [expr {round(20.0 * $units)}]] {
    set leaf [odb::dbInst_create $::block $buffer_master clkbuf_north_$leaves]
    set leaf_net [odb::dbNet_create $::block clknet_north_$leaves]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    set x 0
    set y 0
    foreach sink $sink_group {
        set clock_pin [lindex $sink 0]
        dict set old_leaves [[$clock_pin getNet] getName] 1
        $clock_pin disconnect
        $clock_pin connect $leaf_net
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    $leaf setLocation [expr {$x / [llength $sink_group]}] [expr {$y / [llength $sink_group]}]
    $leaf setPlacementStatus PLACED
    $north addInst $leaf
    incr leaves
}

# Tree buffers left without loads go, up the tree
set removed 0
set nets [lmap name [dict keys $old_leaves] {$::block findNet $name}]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        if {[llength [$net getITerms]] != 1} {
            continue
        }
        set buffer [driver_of $net]
        if {$buffer eq "" || ![string match clkbuf_* [$buffer getName]]} {
            continue
        }
        set input_net [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        lappend next $input_net
        incr removed
    }
    set nets $next
}
utl::info FLW 968 [format "cts: %d north port registers on %d leaves under %s from %s, %d tree buffers removed" \
    [llength $sinks] $leaves [$root getName] $feed_name $removed]
set result [catch {detailed_placement} message]
if {$result != 0} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
    error "detailed placement failed with the leaves in the fences: $message"
}
utl::info FLW 966 "cts: $joined leaf buffers moved into the port fences"

# Long clock wires
# The routed top of runs/107 had 208 to 257 ps of slew on the clock port
# ring_clk, which ran from the south edge to the root buffer at the centre, and
# on tree nets that ran 150 um from a tree buffer to the slices' clock pins.
# The wire from each clock port to its root is buffered every 50 um, and each
# load of a tree net that lies more than 60 um from its driver gets a buffer
# half-way, before the balancing below measures the tree.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 50
set split 0
foreach net [$::block getNets] {
    # the tree builder's nets, which it does not mark as clock nets
    if {![string match clknet_* [$net getName]] || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
    }
    lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
    set units [$::block getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= 60 * $units} {
            continue
        }
        set load ""
        foreach pin [get_pins -of_objects [get_nets -quiet [$net getName]]] {
            if {[sta::sta_to_db_pin $pin] eq $iterm} {
                set load $pin
            }
        }
        if {$load eq ""} {
            error "cts: no timing pin for a load of [$net getName]"
        }
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load \
            -location [list [expr {($x + $driver_x) / 2.0 / $units}] [expr {($y + $driver_y) / 2.0 / $units}]] \
            -buffer_name clksplit_$split -net_name clknet_split_$split
        incr split
    }
}
utl::info FLW 969 "cts: $split buffers half-way on clock wires over 60 um"
set result [catch {detailed_placement} message]
if {$result != 0} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
    error "detailed placement failed after the clock wire buffers: $message"
}

# Port budgets count from the mean clock arrival at the port registers, which
# exists only now, so the constraints are read again against the built tree.
# The delay buffers below move every top register alike, so the reference
# register that the SDC picks here stays at the mean.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# Balancing the top's registers to the slices' own
# The tree builder balances the slices' clock pins, with their insertion delay,
# against the top's registers only coarsely. Delay buffers ahead of each
# register-only branch move the top's registers to the slices' mean arrival,
# so that paths across the slice boundary see both ends clocked together.
set delay_master BUFx4_ASAP7_75t_L
set inserted 0
foreach clock {clk ring_clk} {
    set offset [clock_offset $clock built]
    set step 0
    while {$offset > 6.0 && $step < 40} {
        foreach name [register_tree_roots $clock] {
            set net [$::block findNet $name]
            set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
            set first [[lindex [$net getITerms] 0] getInst]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    set first [$iterm getInst]
                }
            }
            lassign [$first getLocation] x y
            set units [$::block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $delay_master -load_pins $loads \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name clkdelay_${clock}_$inserted -net_name clknet_delay_${clock}_$inserted
            incr inserted
        }
        estimate_parasitics -placement
        set offset [clock_offset $clock "delay $step"]
        incr step
    }
}
utl::info FLW 962 "cts: $inserted delay buffers ahead of the top's register branches"

# The macro tree reaches the slices up to 70 ps apart, so each slice that is
# still early against the top's registers gets delay buffers at its own pin.
set inserted 0
foreach clock {clk ring_clk} {
    for {set step 0} {$step < 10} {incr step} {
        set late 0
        dict for {name offset} [slice_offsets $clock] {
            if {$offset < 12.0} {
                continue
            }
            set iterm [[$::block findInst $name] findITerm $clock]
            lassign [$iterm getAvgXY] found x y
            # half-way from the pin's driver, so that neither wire is long
            set driver [driver_of [$iterm getNet]]
            if {$driver ne ""} {
                lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
                set x [expr {($x + $driver_x) / 2}]
                set y [expr {($y + $driver_y) / 2}]
            }
            set units [$::block getDbUnitsPerMicron]
            insert_buffer -buffer_cell $delay_master -load_pins [get_pins -of_objects [get_cells $name] -filter "name == $clock"] \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name clkdelay_slice_${clock}_$inserted -net_name clknet_delay_slice_${clock}_$inserted
            incr inserted
            incr late
        }
        if {$late == 0} {
            break
        }
        estimate_parasitics -placement
    }
    dict for {name offset} [slice_offsets $clock] {
        utl::info FLW 964 [format "cts: %s %s %+.1f ps against the top's registers" $name $clock [expr {-$offset}]]
    }
}
utl::info FLW 965 "cts: $inserted delay buffers at the slices' clock pins"

# The north branch at the mean
# Built at the depth of the old leaves, the north branch still clocked the
# north port registers 83 ps before the mean arrival at SS in runs/107, which
# cost the place* inputs as much setup. Delay buffers ahead of its root move
# the branch to within 10 ps of the mean.
set north_root [$::block findInst clkbuf_north_root]
set inserted 0
while {[north_offset] < -10.0 && $inserted < 8} {
    set root_pin [get_pins clkbuf_north_root/A]
    lassign [$north_root getLocation] x y
    set units [$::block getDbUnitsPerMicron]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $root_pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name clkdelay_north_$inserted -net_name clknet_delay_north_$inserted
    incr inserted
    estimate_parasitics -placement
}
utl::info FLW 974 "cts: $inserted delay buffers ahead of the north branch"

estimate_parasitics -placement
clock_offset clk repair
clock_offset ring_clk repair

repair_timing_helper

# Hold buffers of the port registers, three times for chains. Setup repair's
# repeaters stay where they are, since moving a long wire's chain to its loads
# leaves the wire undriven.
set joined [expr {[join_fences hold*] + [join_fences hold*] + [join_fences hold*]}]
utl::info FLW 967 "cts: $joined hold buffers moved into the port fences"

set result [catch {detailed_placement} message]
if {$result != 0} {
    orfs_write_db $::env(RESULTS_DIR)/4_1_error.odb
    error "detailed placement failed after repair: $message"
}
check_placement -verbose
estimate_parasitics -placement
clock_offset clk repaired
clock_offset ring_clk repaired
report_worst_slack -max
report_worst_slack -min
report_tns
