# Lyndon-CSB slice sign-off configuration, revision B0
include = "signoff/csb_slice.limits.toml"
design = "designs/csb_slice.json"

[vars]
a0 = "build/slice/results/asap7/csb_slice/base"
results = "build/slice/results/asap7/csb_slice/b0"

[files]
synth = "$a0/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csb_slice.sdc", "eco/b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csb_slice.sdc", "eco/b0.sdc"]

# fast-corner hold margin of the ECO
[[timing.clock]]
name = ["clk", "ring_clk"]
uncertainty_ns = [0.010, 0.035]

# B0 is a script on the routed A0 slice
[frozen]
start = "$a0/6_final.odb"
keep = ["clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the ECO may add, resize, Vt-swap and move cells only; clock tree, logic, pins and outline stay as A0 left them"

# at most 5% of A0's 26,407 instances (fill, decaps, taps and macros left out)
[[goal]]
figure = "b0_changes"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 1320

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain ends and where a chain changes clock tree"

# slice port budgets, from Slice port budgets
[[timing.port]]
name = ["cmpl_ready", "poison_ready"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["verify_*", "place_*", "open_*", "cmpl_*", "poison_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["verify_data[27]", "verify_data[26]", "verify_data[25]", "place_data[23]", "place_data[22]", "place_data[21]",
         "open_data[47]", "open_data[46]", "open_data[45]", "open_data[8]", "open_data[7]", "open_data[6]"]
reason = "conn[9:7] selects the slice at the top, and open flags 8 to 6 are ignored"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage", "u_core_reset.sync_rst_n"]
reason = "core reset, asserted asynchronously and released through csb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_in_n"]
to = ["u_ring_node.u_ring_reset_sync.first_stage", "u_ring_node.u_ring_reset_sync.sync_rst_n"]
reason = "ring reset from the previous hop, released through csb_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_flop", "u_ring_node.ack_flop", "u_ring_node.up_flop"]
reason = "four-phase request and acknowledge of the ring node, and the stretched core-up level, each through csb_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.slot_data", "u_ring_node.ring_out_data"]
to = ["u_ring_node.core_write_data", "u_ring_node.core_address", "u_ring_node.core_write"]
reason = "the held frame is taken into clk on the synchronized request, and the ring holds it until the answer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_data", "u_ring_node.answer_known"]
to = ["u_ring_node.slot_data", "u_ring_node.ring_out_data"]
reason = "the answer is written on clk before the acknowledge rises, and read on ring_clk after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "tied at the top and never changes"
