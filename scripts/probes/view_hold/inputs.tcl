# Inputs and output folder of the view hold probes, and the slice alone at FF
set repository [file normalize [file join [file dirname [info script]] .. .. ..]]
source $repository/scripts/sta_session.tcl
set inputs $::env(VIEW_HOLD_INPUTS)
set out build/checks/view_hold
if {[info exists ::env(VIEW_HOLD_OUT)]} {
    set out $::env(VIEW_HOLD_OUT)
}

proc read_slice_fast {} {
    global inputs
    read_asap7_corner FF
    set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    read_liberty $libraries/fakeregfile_128x64.lib
    read_liberty $libraries/fakeregfile_32x46.lib
    read_verilog $inputs/signoff_csb_slice_b0/layout/final.v
    link_design csb_slice
    read_spef $inputs/signoff_csb_slice_b0/parasitics/FF.spef
}
