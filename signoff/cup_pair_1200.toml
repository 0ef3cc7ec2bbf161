# The integration trial of the 1.2 GHz speed grade: two copies of the grade, read from its hand-off views, with the
# top's clock at 833 ps. The trial's limits are cup_pair's, unchanged.
include = "signoff/cup_pair.limits.toml"
design = "build/pair_1200/design.json"

[files]
synth = "build/pair_1200/synth/cup_pair.v"
def = "build/pair_1200/flow/13_final.def"
gds = "build/pair_1200/flow/13_final.gds"

# The chip's bumps stand 43.2 um apart in both directions on every fourth M9 strap of a rail, as under the
# block alone. The copies lie on a stripe pitch of four bump rows, so the pattern lands on each copy's own
# feed points and runs on through the channel and the margins. Each bump is one point on its strap.
[power]
mode = "func"
sources.VDD = [
    ["M9", 31.52, 42.32], ["M9", 74.72, 42.32], ["M9", 117.92, 42.32], ["M9", 161.12, 42.32], ["M9", 204.32, 42.32], ["M9", 247.52, 42.32],
    ["M9", 31.52, 85.52], ["M9", 74.72, 85.52], ["M9", 117.92, 85.52], ["M9", 161.12, 85.52], ["M9", 204.32, 85.52], ["M9", 247.52, 85.52],
    ["M9", 31.52, 128.72], ["M9", 74.72, 128.72], ["M9", 117.92, 128.72], ["M9", 161.12, 128.72], ["M9", 204.32, 128.72], ["M9", 247.52, 128.72],
    ["M9", 31.52, 171.92], ["M9", 74.72, 171.92], ["M9", 117.92, 171.92], ["M9", 161.12, 171.92], ["M9", 204.32, 171.92], ["M9", 247.52, 171.92],
    ["M9", 31.52, 215.12], ["M9", 74.72, 215.12], ["M9", 117.92, 215.12], ["M9", 161.12, 215.12], ["M9", 204.32, 215.12], ["M9", 247.52, 215.12],
    ["M9", 31.52, 258.32], ["M9", 74.72, 258.32], ["M9", 117.92, 258.32], ["M9", 161.12, 258.32], ["M9", 204.32, 258.32], ["M9", 247.52, 258.32],
    ["M9", 31.52, 301.52], ["M9", 74.72, 301.52], ["M9", 117.92, 301.52], ["M9", 161.12, 301.52], ["M9", 204.32, 301.52], ["M9", 247.52, 301.52],
    ["M9", 31.52, 344.72], ["M9", 74.72, 344.72], ["M9", 117.92, 344.72], ["M9", 161.12, 344.72], ["M9", 204.32, 344.72], ["M9", 247.52, 344.72],
]
sources.VSS = [
    ["M9", 27.92, 6.32], ["M9", 71.12, 6.32], ["M9", 114.32, 6.32], ["M9", 157.52, 6.32], ["M9", 200.72, 6.32], ["M9", 243.92, 6.32],
    ["M9", 27.92, 49.52], ["M9", 71.12, 49.52], ["M9", 114.32, 49.52], ["M9", 157.52, 49.52], ["M9", 200.72, 49.52], ["M9", 243.92, 49.52],
    ["M9", 27.92, 92.72], ["M9", 71.12, 92.72], ["M9", 114.32, 92.72], ["M9", 157.52, 92.72], ["M9", 200.72, 92.72], ["M9", 243.92, 92.72],
    ["M9", 27.92, 135.92], ["M9", 71.12, 135.92], ["M9", 114.32, 135.92], ["M9", 157.52, 135.92], ["M9", 200.72, 135.92], ["M9", 243.92, 135.92],
    ["M9", 27.92, 179.12], ["M9", 71.12, 179.12], ["M9", 114.32, 179.12], ["M9", 157.52, 179.12], ["M9", 200.72, 179.12], ["M9", 243.92, 179.12],
    ["M9", 27.92, 222.32], ["M9", 71.12, 222.32], ["M9", 114.32, 222.32], ["M9", 157.52, 222.32], ["M9", 200.72, 222.32], ["M9", 243.92, 222.32],
    ["M9", 27.92, 265.52], ["M9", 71.12, 265.52], ["M9", 114.32, 265.52], ["M9", 157.52, 265.52], ["M9", 200.72, 265.52], ["M9", 243.92, 265.52],
    ["M9", 27.92, 308.72], ["M9", 71.12, 308.72], ["M9", 114.32, 308.72], ["M9", 157.52, 308.72], ["M9", 200.72, 308.72], ["M9", 243.92, 308.72],
]

[[mode]]
name = "func"
sdc = ["integration/constraints/func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["integration/constraints/shift.sdc"]

# chain 8 of each copy runs on ring_clk
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_in[17]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_out[17]"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Both grades are the macro hyannis_cup, so the levels check is pointed at the block run of the grade with the
# ring's mend.
[[macro]]
name = "hyannis_cup"
lef = "eco/ring_commit/views_1200/hyannis_cup.lef"
gds = "build/hyannis_cup_1200/eco/ring_commit/views/hyannis_cup.gds"
lib = { SS = "eco/ring_commit/views_1200/hyannis_cup_slow.lib", TT = "eco/ring_commit/views_1200/hyannis_cup_typical.lib", FF = "eco/ring_commit/views_1200/hyannis_cup_fast.lib" }
report = "build/signoff/hyannis_cup_1200_eco_ring_commit/report.json"

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into chain 18 after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
to = ["u_stripe0.rst_n", "u_stripe1.rst_n", "u_stripe0.rst_ring_n", "u_stripe1.rst_ring_n"]
modes = ["func"]
reason = "the copies take both resets raw at their pins and sample each in the cup_reset of its own domain, which the block's own crossing entries cover"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset pin, sampled by the cup_reset of each slice"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift the second stage of each slice's reset synchronizer is a scan flop, so the reset chain is broken by design, as in the block"

# the grade's target, 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.833
