# Lyndon-CSB slice, A0 limits from the specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 26,000-cell estimate
cells = 52000

# slice share of the 2.5% IR budget; the top has the other 1.5%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

# signal-net transition
[timing]
max_slew_ns = 0.150

# uncertainty for every clock and mode: [hold, setup]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.005, 0.035]

# core clock, 900 MHz at SS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111

# register ring, asynchronous
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

# macro power for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 0.8

# slice outline at 52% starting utilization, frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 8816
