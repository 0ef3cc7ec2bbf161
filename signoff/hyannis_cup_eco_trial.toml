include = ["signoff/hyannis_cup.limits.toml", "signoff/hyannis_cup.common.toml", "signoff/hyannis_cup.bumps.toml"]
design = "design.json"

# The ECO stage proves the patched layout before it routes it, with layout = "patched".
[vars]
layout = "final"

# Each configuration states its own modes, since included files add up and none can override another.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The trial patch is function-neutral, so the netlist it is proved against is the release's own.
[files]
synth = "build/hyannis_cup/synth/hyannis_cup.v"
def = "build/hyannis_cup/eco/trial/$layout.def"
gds = "build/hyannis_cup/eco/trial/final.gds"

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
