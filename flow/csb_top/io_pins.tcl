# Top port sides, by port name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spine and centre channels, from where the slices stand
set spine_bottom -1e9
set spine_top 1e9
set north_channel {}
set south_channel {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "csb_slice"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu)}]
        lappend north_channel [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    } else {
        set spine_bottom [expr {max($spine_bottom, double([$box yMax]) / $dbu)}]
        lappend south_channel [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
    }
}

# The centre channel lies between the second and third slice of a row.
proc centre_of {edges} {
    set edges [lsort -real $edges]
    return [expr {([lindex $edges 3] + [lindex $edges 4]) / 2}]
}
set north_centre [centre_of $north_channel]
set south_centre [centre_of $south_channel]

# Ingress and merges sit at the spine's ends, so their ports stay level with it.
set spine [format "%.2f-%.2f" $spine_bottom $spine_top]
set_io_pin_constraint -region left:$spine -pin_names [get_ports {verify* open_*}]
set_io_pin_constraint -region right:$spine -pin_names [get_ports {cmpl* poison_*}]

# The acks come down the centre channel, so their pins straddle its mouth,
# over the region that floorplan.tcl holds their registers in.
set north_span [format "%.2f-%.2f" [expr {$north_centre - 15}] [expr {$north_centre + 15}]]
set_io_pin_constraint -region top:$north_span -pin_names [get_ports place*]

# Ring, scan, clocks and resets enter through the south centre channel, under
# the clock root and the ring node at the spine centre.
set south_span [format "%.2f-%.2f" [expr {$south_centre - 30}] [expr {$south_centre + 30}]]
set_io_pin_constraint -region bottom:$south_span \
    -pin_names [get_ports {ring_in_* ring_out_* scan_* clk ring_clk rst_n ring_rst_n}]
