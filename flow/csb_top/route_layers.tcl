# Global routing capacity (ORFS PRE_GLOBAL_ROUTE_TCL)

# The ack pins and their registers crowd the north margin and the top of the
# centre channel, where the platform's 25% capacity reduction left 381
# overflowed gcells, mostly on M6 and by one or two tracks. Elsewhere the top
# uses under a quarter of its tracks, so the reduction is 15% here. The
# platform sets its figure at the floorplan, which would also steer the placer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
source [file join [file dirname [info script]] route_port_buffers.tcl]

# The tree's inner nets run on M4 to M7 (20 ohm/um and less), as the tree was
# built and balanced with M5's figures (cts_prepare.tcl); on M2 and M3 the
# wire has 36 to 46 ohm/um. Leaf nets keep the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
