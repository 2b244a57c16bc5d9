# DRC of release 2.1's lph layout with the kit's extra rules, which the whole run leaves out above
# 10,000 cells. The layout is copied first (make grade-eco-drc-extra), so that a rebuild cannot change it
# under the run, which takes about two hours on one core.
include = "signoff/lph_120_eco1.limits.toml"
name = "lph_120_eco1"
design = "build/lph_120/lph.json"

[files]
synth = "build/lph_120/synth/lph.v"
def = "build/drc_extra_120_eco1/lph.def"
gds = "build/drc_extra_120_eco1/lph.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/lph_120_func.sdc"]
