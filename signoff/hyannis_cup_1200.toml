# The 1.2 GHz speed grade of release 1.4: release 1.2's RTL laid out again with clk at 833 ps in func, in release
# 1.2's die, core, macro places, pins and M8/M9 grid. The specification's limits are the block's, unchanged.
include = ["signoff/hyannis_cup.limits.toml", "signoff/hyannis_cup.common.toml", "signoff/hyannis_cup.bumps.toml"]
design = "build/hyannis_cup_1200/design.json"

# The functional constraints are the block's with the core clock's period set to 833 ps before they are read.
# Scan shift stays at 200 MHz. func_sdc = "constraints/func.sdc" (-D) gives the base's constraints, on which the
# goal on the period below must fail.
[vars]
func_sdc = "constraints/func_1200.sdc"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/hyannis_cup_1200/synth/hyannis_cup.v"
def = "build/hyannis_cup_1200/flow/14_final.def"
gds = "build/hyannis_cup_1200/flow/14_final.gds"

# hand-off views of the grade, committed and built again by make grade-views
[[rebuilt]]
committed = "views/hyannis_cup_1200/hyannis_cup.lef"
built = "build/hyannis_cup_1200/flow/views/hyannis_cup.lef"

[[rebuilt]]
committed = "views/hyannis_cup_1200/hyannis_cup_*.lib"
built = "build/hyannis_cup_1200/flow/views/hyannis_cup_*.lib"

# A chip takes either grade in the same slot and on the same bumps.
[frozen]
start = "build/hyannis_cup/flow/14_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the grade is a drop-in for release 1.2: the same ports, pin shapes, pin order, die and core, and the same grid on M8 and M9"

# the grade's target, 1.2 GHz
[[goal]]
figure = "period_ns"
max = 0.833
