# The kit's density rules on the filled release 1.1 lph layout. The whole run leaves them out because
# TopMetal2 density belongs to the array top and fails on the block (signoff/pending). Run by make
# eco-density.
include = "signoff/lph_eco1.limits.toml"
name = "lph_eco1_density"
design = "build/lph_eco1/lph.json"

[files]
synth = "build/lph_eco1/synth/lph.v"
def = "build/lph_eco1/final/lph.def"
gds = "build/lph_eco1/final/lph.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[decks]
extra_rules = false
density = true

[[mode]]
name = "func"
sdc = ["constraints/lph_func.sdc"]
