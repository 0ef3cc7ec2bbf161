# The chip feeds each rail through bumps about 43 um apart, which land on every fourth M9 strap of the rail.
# Each bump is given as one point where its strap crosses an M8 strap of the same rail.
[power]
mode = "func"
sources.VDD = [
    ["M9", 7.76, 29.36], ["M9", 7.76, 72.56], ["M9", 7.76, 115.76],
    ["M9", 50.96, 29.36], ["M9", 50.96, 72.56], ["M9", 50.96, 115.76],
    ["M9", 94.16, 29.36], ["M9", 94.16, 72.56], ["M9", 94.16, 115.76],
    ["M9", 137.36, 29.36], ["M9", 137.36, 72.56], ["M9", 137.36, 115.76],
    ["M9", 180.56, 29.36], ["M9", 180.56, 72.56], ["M9", 180.56, 115.76],
    ["M9", 223.76, 29.36], ["M9", 223.76, 72.56], ["M9", 223.76, 115.76],
]
sources.VSS = [
    ["M9", 4.16, 36.56], ["M9", 4.16, 79.76], ["M9", 4.16, 122.96],
    ["M9", 47.36, 36.56], ["M9", 47.36, 79.76], ["M9", 47.36, 122.96],
    ["M9", 90.56, 36.56], ["M9", 90.56, 79.76], ["M9", 90.56, 122.96],
    ["M9", 133.76, 36.56], ["M9", 133.76, 79.76], ["M9", 133.76, 122.96],
    ["M9", 176.96, 36.56], ["M9", 176.96, 79.76], ["M9", 176.96, 122.96],
    ["M9", 220.16, 36.56], ["M9", 220.16, 79.76], ["M9", 220.16, 122.96],
]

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
