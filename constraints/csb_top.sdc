# Lyndon-CSB top constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and
# runs with scan_en free, so shift paths get hold repair with the core clock.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
    error "csb_top.sdc: unknown mode $mode"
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
# The slices' timing views are written without derates, so this 5% covers
# their arcs too. The SRAMs, the only typical-only views, sit inside the
# slices, and the slice's outputs are registered.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads, clock ports included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]
set_max_transition 150 [current_design]

# core ports
# Budgets are the time used outside the block, from the mean clock arrival at
# the port registers; both directions of a stream share its budget.
proc port_budget {outside budget patterns} {
    set inputs [get_ports -filter "direction == input" $patterns]
    set outputs [get_ports -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}
set core_outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    port_budget $core_outside 4000 {verify* open_* place* cmpl* poison_*}
} else {
    port_budget $core_outside 445 verify*
    port_budget $core_outside 500 open_*
    port_budget $core_outside 722 place*
    port_budget $core_outside 555 {cmpl* poison_*}
}

# register ring
set ring_outside [at_mean_arrival ring_clk]
port_budget $ring_outside 4000 {ring_in_* ring_out_*}

# scan
# A chain starts on the top's clk flops and ends on its ring_clk flops.
if {$mode eq "flow"} {
    port_budget $core_outside 400 {scan_en scan_in* scan_out*}
    # scan_en is held by case analysis in both signed-off modes, so its own
    # paths are never timed there. The flow bounds them by the 10 ns shift
    # period, on both clocks, instead of repairing a die-wide fanout to the
    # core clock.
    set_max_delay 10000 -from [get_ports scan_en]
} elseif {$mode eq "func"} {
    port_budget $core_outside 400 {scan_en scan_in*}
    port_budget $ring_outside 4000 scan_out*
} else {
    port_budget $core_outside 4000 {scan_en scan_in*}
    port_budget $ring_outside 4000 scan_out*
}

# asynchronous resets
# rst_n and ring_rst_n assert asynchronously. They reach the reset synchronizers
# here and in each slice, which release them two edges later, so the bound only
# keeps the wires short, and hold has no meaning for an unclocked input.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# clock domain crossings
# clk and ring_clk are asynchronous. Every crossing goes through a csb_sync
# or holds its data stable until a synchronized handshake qualifies it, so a
# one core period bound limits skew between bits, and hold does not apply.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same reasoning in the other direction.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
