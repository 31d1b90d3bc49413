# Lyndon-CSB top sign-off configuration
include = "signoff/csb_top.limits.toml"
design = "designs/csb_top.json"
patience = 4

[vars]
views = "build/top/slice_views"

[files]
synth = "build/top/results/asap7/csb_top/base/1_2_yosys.v"
odb = "build/top/results/asap7/csb_top/base/6_final.odb"
gds = "build/top/results/asap7/csb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/csb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csb_top.sdc"]

# the hardened slice, from its own flow
[[macro]]
name = "csb_slice"
lef = "$views/csb_slice.lef"
gds = "build/slice/results/asap7/csb_slice/base/6_final.gds"
lib = { slow = "$views/csb_slice_slow.lib", typical = "$views/csb_slice_typical.lib", fast = "$views/csb_slice_fast.lib" }

# register files inside the slices, with our own models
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
