include = "signoff/cup_fw_trial.limits.toml"
design = "build/fw_trial/design.json"

# The copy is the derivative with the ring's mend. Its LEF and Liberty are read as committed, its layout from its
# build. Until the views are committed, make passes -D fw_views=build/hyannis_cup_fw/eco/ring_commit/views.
[vars]
fw_views = "eco/ring_commit/views_fw"
fw_build = "build/hyannis_cup_fw/eco/ring_commit/views"

[files]
synth = "build/fw_trial/synth/cup_fw_trial.v"
def = "build/fw_trial/flow/13_final.def"
gds = "build/fw_trial/flow/13_final.gds"

# The chip's bumps stand 43.2 um apart in both directions on every fourth M9 strap of a rail, as under the
# derivative alone, so the pattern lands on the copy's own feed points and runs on through the margins. Each
# bump is one point on its strap. The lists are written by integration/scripts/trial_bumps.py from the
# derivative's own bumps and the trial's layout (make fw-trial-bumps), which also checks them.
[power]
mode = "func"
sources.VDD = [
    ["M9", 31.52, 42.32], ["M9", 74.72, 42.32], ["M9", 117.92, 42.32], ["M9", 161.12, 42.32], ["M9", 204.32, 42.32], ["M9", 247.52, 42.32], ["M9", 290.72, 42.32], ["M9", 333.92, 42.32],
    ["M9", 31.52, 85.52], ["M9", 74.72, 85.52], ["M9", 117.92, 85.52], ["M9", 161.12, 85.52], ["M9", 204.32, 85.52], ["M9", 247.52, 85.52], ["M9", 290.72, 85.52], ["M9", 333.92, 85.52],
    ["M9", 31.52, 128.72], ["M9", 74.72, 128.72], ["M9", 117.92, 128.72], ["M9", 161.12, 128.72], ["M9", 204.32, 128.72], ["M9", 247.52, 128.72], ["M9", 290.72, 128.72], ["M9", 333.92, 128.72],
    ["M9", 31.52, 171.92], ["M9", 74.72, 171.92], ["M9", 117.92, 171.92], ["M9", 161.12, 171.92], ["M9", 204.32, 171.92], ["M9", 247.52, 171.92], ["M9", 290.72, 171.92], ["M9", 333.92, 171.92],
    ["M9", 31.52, 215.12], ["M9", 74.72, 215.12], ["M9", 117.92, 215.12], ["M9", 161.12, 215.12], ["M9", 204.32, 215.12], ["M9", 247.52, 215.12], ["M9", 290.72, 215.12], ["M9", 333.92, 215.12],
]
sources.VSS = [
    ["M9", 27.92, 6.32], ["M9", 71.12, 6.32], ["M9", 114.32, 6.32], ["M9", 157.52, 6.32], ["M9", 200.72, 6.32], ["M9", 243.92, 6.32], ["M9", 287.12, 6.32], ["M9", 330.32, 6.32],
    ["M9", 27.92, 49.52], ["M9", 71.12, 49.52], ["M9", 114.32, 49.52], ["M9", 157.52, 49.52], ["M9", 200.72, 49.52], ["M9", 243.92, 49.52], ["M9", 287.12, 49.52], ["M9", 330.32, 49.52],
    ["M9", 27.92, 92.72], ["M9", 71.12, 92.72], ["M9", 114.32, 92.72], ["M9", 157.52, 92.72], ["M9", 200.72, 92.72], ["M9", 243.92, 92.72], ["M9", 287.12, 92.72], ["M9", 330.32, 92.72],
    ["M9", 27.92, 135.92], ["M9", 71.12, 135.92], ["M9", 114.32, 135.92], ["M9", 157.52, 135.92], ["M9", 200.72, 135.92], ["M9", 243.92, 135.92], ["M9", 287.12, 135.92], ["M9", 330.32, 135.92],
    ["M9", 27.92, 179.12], ["M9", 71.12, 179.12], ["M9", 114.32, 179.12], ["M9", 157.52, 179.12], ["M9", 200.72, 179.12], ["M9", 243.92, 179.12], ["M9", 287.12, 179.12], ["M9", 330.32, 179.12],
    ["M9", 27.92, 222.32], ["M9", 71.12, 222.32], ["M9", 114.32, 222.32], ["M9", 157.52, 222.32], ["M9", 200.72, 222.32], ["M9", 243.92, 222.32], ["M9", 287.12, 222.32], ["M9", 330.32, 222.32],
]

[[mode]]
name = "func"
sdc = ["integration/fw_trial/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["integration/fw_trial/constraints/shift.sdc"]

# chain 8 of the copy runs on ring_clk
[[timing.port]]
name = "scan_in[8]"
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

[[macro]]
name = "hyannis_cup_fw"
lef = "$fw_views/hyannis_cup_fw.lef"
gds = "$fw_build/hyannis_cup_fw.gds"
lib = { SS = "$fw_views/hyannis_cup_fw_slow.lib", TT = "$fw_views/hyannis_cup_fw_typical.lib", FF = "$fw_views/hyannis_cup_fw_fast.lib" }
report = "build/signoff/hyannis_cup_fw_eco_ring_commit/report.json"

[[macro]]
name = "fakeram7_256x256"
model = ["build/hyannis_cup_fw/source/rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/hyannis_cup_fw/source/rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched into chain 9 after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
to = ["u_cup.rst_n", "u_cup.rst_ring_n"]
modes = ["func"]
reason = "the copy takes both resets raw at its pins and samples each in the cup_reset of its own domain, which the derivative's own crossing entries cover"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset pin, sampled by the cup_reset of each slice"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift the second stage of each slice's reset synchronizer is a scan flop, so the reset chain is broken by design, as in the derivative"
