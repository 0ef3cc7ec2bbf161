include = "signoff/hyannis_cup.limits.toml"
design = "design.json"

[files]
synth = "build/hyannis_cup/synth/hyannis_cup.v"
def = "build/hyannis_cup/flow/14_final.def"
gds = "build/hyannis_cup/flow/14_final.gds"

# The chip feeds each rail through bumps about 43 um apart, which land on every other M9 strap of the block.
[power]
mode = "func"
sources.VDD = [
    ["M9", 7.36, 32.4], ["M9", 7.36, 75.6], ["M9", 7.36, 118.8],
    ["M9", 50.56, 32.4], ["M9", 50.56, 75.6], ["M9", 50.56, 118.8],
    ["M9", 93.76, 32.4], ["M9", 93.76, 75.6], ["M9", 93.76, 118.8],
    ["M9", 136.96, 32.4], ["M9", 136.96, 75.6], ["M9", 136.96, 118.8],
    ["M9", 180.16, 32.4], ["M9", 180.16, 75.6], ["M9", 180.16, 118.8],
    ["M9", 223.36, 32.4], ["M9", 223.36, 75.6], ["M9", 223.36, 118.8],
]
sources.VSS = [
    ["M9", 4.16, 32.4], ["M9", 4.16, 75.6], ["M9", 4.16, 118.8],
    ["M9", 47.36, 32.4], ["M9", 47.36, 75.6], ["M9", 47.36, 118.8],
    ["M9", 90.56, 32.4], ["M9", 90.56, 75.6], ["M9", 90.56, 118.8],
    ["M9", 133.76, 32.4], ["M9", 133.76, 75.6], ["M9", 133.76, 118.8],
    ["M9", 176.96, 32.4], ["M9", 176.96, 75.6], ["M9", 176.96, 118.8],
    ["M9", 220.16, 32.4], ["M9", 220.16, 75.6], ["M9", 220.16, 118.8],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
name = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func"]
reason = "reset pins, each sampled by the cup_sync of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift"]
reason = "in shift the second stage of each reset synchronizer is a scan flop, so the reset chain is broken by design"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_config.acknowledge", "u_config.status"]
reason = "handshake request and acknowledge levels and the status bits, each through a cup_sync of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding"]
reason = "the core reads the holding register only while the synchronized request is high and the acknowledge is low"

[[retimed]]
registers = ["u_tensor.*", "u_classifier.*"]
reason = "synthesis merges and recodes the sign and cross-product registers of the tensor and the boundary products of the classifier, so their next states have no one-to-one partner; the equivalence proof of the placed netlist against the RTL covers them, and the random runs cover what they feed"
