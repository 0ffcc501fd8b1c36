# XPIC block, density record
# This configuration only feeds make density-record, which runs its drc check on
# the filled GDS with the kit's density deck. It never decides the block's verdict.
# The extra rules hold the fill's own width and space rules, which the block's
# release leaves out, so they run here too.
include = "signoff/xpic.limits.toml"
design = "design.json"
patience = 2

# make density-record gives the grade's build folder with -D build=.
[vars]
build = "build/xpic"
layout = "$build/layout"

[files]
synth = "$build/synth/xpic.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xpic_func.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[decks]
extra_rules = true
density = true
