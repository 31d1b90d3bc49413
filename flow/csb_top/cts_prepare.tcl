# Top clock tree preparation (ORFS PRE_CTS_TCL)

# The platform estimates clock wires at 51 ohm/um. The tree is built and
# repaired with M5's figures (19 ohm/um), as in the slice.
set_wire_rc -clock -layer M5

# No ideal latency may stand in the placement constraints once the tree is
# built and balanced (cts.tcl).
foreach clock {clk ring_clk} {
    unset_clock_latency [get_clocks $clock]
    unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == csb_slice" *] -filter "name == $clock"]
}
