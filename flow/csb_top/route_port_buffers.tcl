# Buffers at the ports (sourced by route_layers.tcl, ahead of global routing)
#
# The first sign-off of the routed top (runs/107) found ring_in_ready and
# scan_out[0..7] at 179 to 485 ps of slew: each was driven by a buffer that
# placement and timing repair had left beside its driver, 100 to 140 um from
# the port on the south edge, and repair_design at global routing left those
# port nets alone. Here each signal port whose cells lie more than 30 um away
# gets a buffer of its own right at the pin, so that the long wire becomes an
# inner net, which repair_design then buffers with global-routing parasitics.
# Clock ports are left to the tree.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set reach [expr {30 * $units}]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || $name in $clock_ports} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        continue
    }
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set far 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $port_x) + abs($y - $port_y) > $reach} {
            set far 1
        }
    }
    if {!$far} {
        continue
    }
    # the buffer sits inside the core, next to the pin
    set x [expr {min(max($port_x, [$core xMin]), [$core xMax] - 2 * $units)}]
    set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - $units)}]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$count]
    set inner [odb::dbNet_create $block port_buffer_net_$count]
    $inner setSigType SIGNAL
    # The port keeps its net, whose name the netlist's port takes.
    if {[$bterm getIoType] eq "OUTPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    } else {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 971 [format "ports: %s buffered at (%.1f, %.1f) um" $name [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr count
}
global_connect
utl::info FLW 972 "ports: $count port buffers"
set result [catch {detailed_placement} message]
if {$result != 0} {
    error "detailed placement failed after the port buffers: $message"
}
check_placement -verbose
