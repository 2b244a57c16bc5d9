# The kit's density rules on the filled lph layout of release 2.1. The whole run leaves them out,
# as for releases 1.1 and 2.0, because TopMetal2 density belongs to the array top. Run by make grade-eco-density.
include = "signoff/lph_120_eco1.limits.toml"
name = "lph_120_eco1_density"
design = "build/lph_120/lph.json"

[files]
synth = "build/lph_120/synth/lph.v"
def = "build/lph_120_eco1/final/lph.def"
gds = "build/lph_120_eco1/final/lph.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[decks]
extra_rules = false
density = true

[[mode]]
name = "func"
sdc = ["constraints/lph_120_func.sdc"]
