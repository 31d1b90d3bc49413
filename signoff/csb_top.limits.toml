# Lyndon-CSB top, A0 limits from the specification

kind = "block"
kit = "asap7"

# planned size ceiling for the top's own cells, twice the 12,000-cell estimate
cells = 24000

# top share of the 2.5% IR budget; the slices have the other 1.0%
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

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

# verify results, west
[[timing.port]]
name = ["verify*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# message open, west
[[timing.port]]
name = ["open_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# placement acks, north, far DMA
[[timing.port]]
name = ["place*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# completions and poison notices, east
[[timing.port]]
name = ["cmpl*", "poison_*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# register ring, south
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift, south
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# outside drivers and loads, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# one slice at 400 Gb/s of minimum-size packets
[[goal]]
figure = "bench_slice_gbps"
min = 400

# last event of a message to its completion, uncontended
[[goal]]
figure = "bench_completion_latency_cycles"
max = 14

# top outline: two rows of four slices on the spine, frozen at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 130910
