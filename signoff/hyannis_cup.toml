include = ["signoff/hyannis_cup.limits.toml", "signoff/hyannis_cup.common.toml", "signoff/hyannis_cup.bumps.toml"]
design = "design.json"

# Each configuration states its own modes, since included files add up and none can override another.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/hyannis_cup/synth/hyannis_cup.v"
def = "build/hyannis_cup/flow/14_final.def"
gds = "build/hyannis_cup/flow/14_final.gds"

# hand-off views, committed and built again by make views
[[rebuilt]]
committed = "views/hyannis_cup.lef"
built = "build/hyannis_cup/flow/views/hyannis_cup.lef"

[[rebuilt]]
committed = "views/hyannis_cup_*.lib"
built = "build/hyannis_cup/flow/views/hyannis_cup_*.lib"
