# Global routing capacity (ORFS PRE_GLOBAL_ROUTE_TCL)

# The ack pins and their registers crowd the north margin and the top of the
# centre channel, where the platform's 25% capacity reduction left 381
# overflowed gcells, mostly on M6 and by one or two tracks. Elsewhere the top
# uses under a quarter of its tracks, so the reduction is 15% here. The
# platform sets its figure at the floorplan, which would also steer the placer.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
source [file join [file dirname [info script]] route_port_buffers.tcl]
