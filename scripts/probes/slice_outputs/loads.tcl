# Sourced by flat_slews.tcl and view_slews.tcl once the design and its parasitics are loaded: the top's B0
# constraints in func, then the slew at SS of each top load of each net that a slice output drives. Loads inside a
# slice (the next slice of the ring) are left out, since the view session sees only the slice's pin and flat timing
# its cells.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/csb_top.sdc
read_sdc eco/b0.sdc
read_sdc eco/csb_top_b0.sdc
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
