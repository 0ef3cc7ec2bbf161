# Release 1.2 with the ring's commit rule mended in metal: a commit is taken only while ring_pending reads low.
# The base layers are those of the frozen layout, and one spare gate carries the change.
include = ["signoff/hyannis_cup.limits.toml", "signoff/hyannis_cup.common.toml", "signoff/hyannis_cup.bumps.toml"]
design = "build/hyannis_cup/eco/ring_commit/design.json"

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
synth = "build/hyannis_cup/eco/ring_commit/synth/hyannis_cup.v"
def = "build/hyannis_cup/eco/ring_commit/$layout.def"
gds = "build/hyannis_cup/eco/ring_commit/final.gds"

# hand-off views of the mended release, committed beside the fix and built again by make eco-views
[[rebuilt]]
committed = "eco/ring_commit/views/hyannis_cup.lef"
built = "build/hyannis_cup/eco/ring_commit/views/hyannis_cup.lef"

[[rebuilt]]
committed = "eco/ring_commit/views/hyannis_cup_*.lib"
built = "build/hyannis_cup/eco/ring_commit/views/hyannis_cup_*.lib"

[frozen]
start = "build/hyannis_cup/flow/14_final.def"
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
