include = ["signoff/hyannis_cup.limits.toml", "signoff/hyannis_cup.common.toml"]
design = "design.json"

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
