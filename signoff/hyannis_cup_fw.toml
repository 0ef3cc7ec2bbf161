# Release 1.5, the full-width derivative: one copy carries a whole 8K picture at 60 Hz, with a line buffer of
# sixteen SRAMs and the 175-bit chain, laid out in an outline of its own. The limits are the block's with the
# derivative's outline.
include = ["signoff/hyannis_cup_fw.limits.toml", "signoff/hyannis_cup.common.toml"]
design = "build/hyannis_cup_fw/design.json"

# Each configuration states its own modes, since included files add up and none can override another.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/hyannis_cup_fw/synth/hyannis_cup_fw.v"
def = "build/hyannis_cup_fw/flow/14_final.def"
gds = "build/hyannis_cup_fw/flow/14_final.gds"
