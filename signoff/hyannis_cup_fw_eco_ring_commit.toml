# Release 1.5, the full-width derivative, with the ring's commit rule mended in metal on its layout. The base
# layers are those of the derivative's frozen layout, and one spare gate carries the change.
include = ["signoff/hyannis_cup_fw.limits.toml", "signoff/hyannis_cup.common.toml"]
design = "build/hyannis_cup_fw/eco/ring_commit/design.json"

# Each configuration states its own modes, since included files add up and none can override another.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ECO stage proves the patched layout before it routes it, with layout = "patched".
[vars]
layout = "final"

# The fix changes the function, so its netlist is a synthesis of the patched RTL.
[files]
synth = "build/hyannis_cup_fw/eco/ring_commit/synth/hyannis_cup_fw.v"
def = "build/hyannis_cup_fw/eco/ring_commit/$layout.def"
gds = "build/hyannis_cup_fw/eco/ring_commit/final.gds"

# The chip feeds each rail through bumps 43.2 um apart, on every fourth M9 strap of the rail, as under the
# block. Each bump is given as one point where its strap crosses an M8 strap of the same rail.
[power]
mode = "func"
sources.VDD = [
    ["M9", 7.76, 29.36], ["M9", 7.76, 72.56], ["M9", 7.76, 115.76], ["M9", 7.76, 158.96],
    ["M9", 50.96, 29.36], ["M9", 50.96, 72.56], ["M9", 50.96, 115.76], ["M9", 50.96, 158.96],
    ["M9", 94.16, 29.36], ["M9", 94.16, 72.56], ["M9", 94.16, 115.76], ["M9", 94.16, 158.96],
    ["M9", 137.36, 29.36], ["M9", 137.36, 72.56], ["M9", 137.36, 115.76], ["M9", 137.36, 158.96],
    ["M9", 180.56, 29.36], ["M9", 180.56, 72.56], ["M9", 180.56, 115.76], ["M9", 180.56, 158.96],
    ["M9", 223.76, 29.36], ["M9", 223.76, 72.56], ["M9", 223.76, 115.76], ["M9", 223.76, 158.96],
    ["M9", 266.96, 29.36], ["M9", 266.96, 72.56], ["M9", 266.96, 115.76], ["M9", 266.96, 158.96],
    ["M9", 310.16, 29.36], ["M9", 310.16, 72.56], ["M9", 310.16, 115.76], ["M9", 310.16, 158.96],
]
sources.VSS = [
    ["M9", 4.16, 36.56], ["M9", 4.16, 79.76], ["M9", 4.16, 122.96], ["M9", 4.16, 166.16],
    ["M9", 47.36, 36.56], ["M9", 47.36, 79.76], ["M9", 47.36, 122.96], ["M9", 47.36, 166.16],
    ["M9", 90.56, 36.56], ["M9", 90.56, 79.76], ["M9", 90.56, 122.96], ["M9", 90.56, 166.16],
    ["M9", 133.76, 36.56], ["M9", 133.76, 79.76], ["M9", 133.76, 122.96], ["M9", 133.76, 166.16],
    ["M9", 176.96, 36.56], ["M9", 176.96, 79.76], ["M9", 176.96, 122.96], ["M9", 176.96, 166.16],
    ["M9", 220.16, 36.56], ["M9", 220.16, 79.76], ["M9", 220.16, 122.96], ["M9", 220.16, 166.16],
    ["M9", 263.36, 36.56], ["M9", 263.36, 79.76], ["M9", 263.36, 122.96], ["M9", 263.36, 166.16],
    ["M9", 306.56, 36.56], ["M9", 306.56, 79.76], ["M9", 306.56, 122.96], ["M9", 306.56, 166.16],
]

# hand-off views of the mended derivative, committed beside the fix and built again by make fw-ring-commit
[[rebuilt]]
committed = "eco/ring_commit/views_fw/hyannis_cup_fw.lef"
built = "build/hyannis_cup_fw/eco/ring_commit/views/hyannis_cup_fw.lef"

[[rebuilt]]
committed = "eco/ring_commit/views_fw/hyannis_cup_fw_*.lib"
built = "build/hyannis_cup_fw/eco/ring_commit/views/hyannis_cup_fw_*.lib"

[frozen]
start = "build/hyannis_cup_fw/flow/14_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9"]
reason = "a fix after tape-out may change only the metal and via layers, and the grid on M8 and M9 is not touched"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
