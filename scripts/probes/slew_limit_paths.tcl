# Probe: does OpenSTA keep a clock pin's transition limit apart from a data pin's?
# The specification caps signal nets at 100 ps after the ECO and freezes the
# clock trees, which A0 built to 150 ps. This probe times two flops behind one
# clock buffer (117 ps at the clock pins) and an inverter (162 to 168 ps on
# data), with the design limit at 150 and the clocks' -data_path at 100 and
# -clock_path at 150. If the clock pins are reported against 100, OpenSTA
# gives every pin the least of the limits, and the B0 overlay can't hold
# signal nets to 100 without holding the frozen clock nets to 100 as well.
# usage: sta -no_splash -exit scripts/probes/slew_limit_paths.tcl   (libraries from $FLOW_HOME's asap7)
set dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set work [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] slew_limit_probe]
file mkdir $work
foreach name {SEQ_RVT INVBUF_RVT} {
    set found [glob [file join $dir asap7sc7p5t_${name}_SS_nldm_2*.lib*]]
    set lib [file join $work $name.lib]
    if {[string match *.gz $found]} {
        exec gzip -dc $found > $lib
    } else {
        file copy -force $found $lib
    }
    read_liberty $lib
}
set file [open [file join $work probe.v] w]
puts $file {module probe (input clk, input d, output q);
  wire cbuf, qn, n1;
  BUFx2_ASAP7_75t_R cb (.A(clk), .Y(cbuf));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(cbuf), .D(d), .QN(qn));
  INVx1_ASAP7_75t_R i1 (.A(qn), .Y(n1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(cbuf), .D(n1), .QN(q));
endmodule}
close $file
read_verilog [file join $work probe.v]
link_design probe
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 100 -clock clk [get_ports d]
set_output_delay 100 -clock clk [get_ports q]
set_load 15 [get_nets cbuf]
set_load 10 [get_nets {qn n1}]
set_max_transition 150 [current_design]
set_max_transition -data_path 100 [all_clocks]
set_max_transition -clock_path 150 [all_clocks]
with_output_to_variable report {report_check_types -max_slew -violators}
puts $report
foreach pin {r1/CLK r1/QN} {
    if {![regexp -line "^$pin\\s+(\\S+)\\s+(\\S+)" $report -> limit slew]} {
        error "probe: $pin is not in the slew report"
    }
    puts [format "probe: %s (%s) held to %s ps at %s ps" $pin \
        [expr {[get_property [get_pins $pin] is_clock] ? "clock pin" : "data pin"}] $limit $slew]
}
