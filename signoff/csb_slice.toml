# Lyndon-CSB slice sign-off configuration
include = "signoff/csb_slice.limits.toml"
design = "designs/csb_slice.json"

[files]
synth = "build/slice/results/asap7/csb_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/csb_slice/base/3_place.odb"

[[mode]]
name = "func"
sdc = ["constraints/csb_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csb_slice.sdc"]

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

# slice port budgets, from doc/slice_budgets.rst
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
