# Sourced by flat_slews.tcl and view_slews.tcl once the design is timed: the slew at SS of each top load of each net
# that a slice output drives. Loads inside a slice (the next slice of the ring) are left out, since the view session
# sees only the slice's pin and flat timing its cells.
foreach pin [get_pins u_slice*/*] {
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[string match u_slice* $name]} {
            continue
        }
        puts [format "SLEW %s %s %.2f" [get_full_name $pin] $name [get_property $load slew_max]]
    }
}
