# Release 1.4, the 1.2 GHz grade, with the ring's commit rule mended in metal on the grade's layout. The base
# layers are those of the grade's frozen layout, and one spare gate carries the change.
include = ["signoff/hyannis_cup.limits.toml", "signoff/hyannis_cup.common.toml", "signoff/hyannis_cup.bumps.toml"]
design = "build/hyannis_cup_1200/eco/ring_commit/design.json"

# The functional constraints are the block's with the core clock's period set to 833 ps before they are read.
# Scan shift stays at 200 MHz. func_sdc = "constraints/func.sdc" (-D) gives the base's constraints, on which the
# goal on the period below must fail.
# The ECO stage proves the patched layout before it routes it, with layout = "patched".
[vars]
func_sdc = "constraints/func_1200.sdc"
layout = "final"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The fix changes the function, so its netlist is a synthesis of the patched RTL.
[files]
synth = "build/hyannis_cup_1200/eco/ring_commit/synth/hyannis_cup.v"
def = "build/hyannis_cup_1200/eco/ring_commit/$layout.def"
gds = "build/hyannis_cup_1200/eco/ring_commit/final.gds"

# hand-off views of the mended grade, committed beside the fix and built again by make grade-ring-commit
[[rebuilt]]
committed = "eco/ring_commit/views_1200/hyannis_cup.lef"
built = "build/hyannis_cup_1200/eco/ring_commit/views/hyannis_cup.lef"

[[rebuilt]]
committed = "eco/ring_commit/views_1200/hyannis_cup_*.lib"
built = "build/hyannis_cup_1200/eco/ring_commit/views/hyannis_cup_*.lib"

# The grade's own run holds its pins, pin order, outline and grid to release 1.2's, and a fix after tape-out may
# change only the metal and via layers.
[frozen]
start = "build/hyannis_cup_1200/flow/14_final.def"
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

# the grade's target, 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.833
