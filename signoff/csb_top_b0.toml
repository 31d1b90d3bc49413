# Lyndon-CSB top sign-off configuration, revision B0
include = "signoff/csb_top.limits.toml"
design = "designs/csb_top.json"
patience = 4

[vars]
views = "build/top/slice_views_b0"
a0 = "build/top/results/asap7/csb_top/base"
results = "build/top/results/asap7/csb_top/b0"

[files]
synth = "$a0/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csb_top.sdc", "eco/b0.sdc", "eco/csb_top_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csb_top.sdc", "eco/b0.sdc", "eco/csb_top_b0.sdc"]

# the hardened slice, from its own B0 ECO
[[macro]]
name = "csb_slice"
lef = "$views/csb_slice.lef"
gds = "build/slice/results/asap7/csb_slice/b0/6_final.gds"
lib = { slow = "$views/csb_slice_slow.lib", typical = "$views/csb_slice_typical.lib", fast = "$views/csb_slice_fast.lib" }

# fast-corner hold margin of the ECO
[[timing.clock]]
name = ["clk", "ring_clk"]
uncertainty_ns = [0.010, 0.035]

# B0 is a script on the routed A0 top
[frozen]
start = "$a0/6_final.odb"
keep = ["clock_tree", "logic", "pins", "pin_order", "outline"]
reason = "the ECO may add, resize, Vt-swap and move cells only; clock tree, logic, pins and outline stay as A0 left them"

# at most 5% of A0's 25,710 instances (fill, decaps, taps and macros left out)
[[goal]]
figure = "b0_changes"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 1285

# register files inside the slices, with the project's models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top chain enters its slice and changes clock tree"

# scan ports in functional mode: the specification budgets them in shift only,
# so the SDC times them at the shift-mode share
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.sync_rst_n",
      "u_west_reset_sync.first_stage", "u_west_reset_sync.sync_rst_n",
      "u_north_reset_sync.first_stage", "u_north_reset_sync.sync_rst_n",
      "u_east_reset_sync.first_stage", "u_east_reset_sync.sync_rst_n"]
reason = "core reset, asserted asynchronously and released through csb_reset_sync, one copy for the core and one for each port edge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
reason = "the raw reset enters each slice, which releases it through its own csb_reset_sync; the slice's own sign-off checks that chain as a reset crossing, and the top's check stops at the macro pin"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_node.u_ring_reset_sync.first_stage", "u_ring_node.u_ring_reset_sync.sync_rst_n"]
reason = "ring reset, released through csb_reset_sync on ring_clk"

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
