# Lyndon-CSB slice constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# runs with scan_en free, so shift paths get hold repair with the core clock.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "csb_slice.sdc: unknown mode $mode"
}

# clocks
set core_period 1111
set ring_period 10000
if {$mode eq "shift"} {
    set core_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# mode
if {$mode eq "func"} {
    # Functional mode: scan is off.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical Liberty only, so their delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile*]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 150 [current_design]

# core ports
set core_inputs [get_ports {
    verify_valid verify_data* place_valid place_data* open_valid open_data*
}]
set core_outputs [get_ports {
    verify_ready place_ready open_ready cmpl_valid cmpl_data* poison_valid poison_data*
}]
set core_budget 500
if {$mode eq "shift"} {
    set core_budget 4000
}
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# The output readys are not registered in the slice. They advance the FIFO's
# read pointer and enable the output registers, so they arrive earlier.
set ready_inputs [get_ports {cmpl_ready poison_ready}]
set ready_budget 400
if {$mode eq "shift"} {
    set ready_budget 4000
}
set_input_delay {*}$core_outside -max $ready_budget $ready_inputs
set_input_delay {*}$core_outside -min 0 $ready_inputs

# register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* ring_rst_out_n}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan, on the core clock at both chain ends
# Every chain starts and ends in the clk tree. Scan data moves only in shift,
# at 10 ns. The other modes keep these paths timed with a short budget, which
# the lockup latch at each chain end (open while clk is low) still meets.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set scan_budget 200
if {$mode eq "shift"} {
    set scan_budget 4000
}
set_input_delay {*}$core_outside -max $scan_budget $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# asynchronous resets
# rst_n and ring_rst_in_n assert asynchronously. They reach the reset
# synchronizers, and through their clear the boundary readys, which fall at
# once. Each is bounded by a period of the domain that it resets, so a ready
# output still meets its own budget. Hold has no meaning for these inputs.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $ring_period -ignore_clock_latency -from [get_ports ring_rst_in_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_in_n}]

# static input
# slice_id is tied at the top and never toggles, so it has no clock. Both
# domains read it. A ring period bounds its wires, and a constant has no hold.
set_max_delay $ring_period -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]

# clock domain crossings
# clk and ring_clk are asynchronous. Every crossing goes through a csb_sync
# or holds its data stable until a synchronized handshake qualifies it, so a
# one core period bound limits skew between bits, and hold does not apply.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same reasoning in the other direction.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
