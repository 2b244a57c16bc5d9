include = "signoff/lph_array_120_eco1.limits.toml"
design = "build/lph_120/lph_array.json"

# The specification's limits give the block's plan only. The array holds three blocks and a strip of
# port buffers, so its plan is three times the block's.
cells = 630000

# Release 2.1's block and array folders; the design description is the grade's.
[vars]
grade = "build/lph_120_eco1"
array = "build/lph_array_120_eco1"

# Release 2.1 is an ECO on the routed release 1.0 array with the 2.1 block inside: sg13g2_buf_8
# repeaters (repeat21_*) cut the reset and test nets along the strip, and only the cut nets and the
# repeaters' own nets are routed. Sign-off writes the final netlist from the DEF, so the equivalence
# check proves the repaired array against the release array's synthesized netlist.
[files]
synth = "build/lph_array/synth/lph_array.v"
def = "$array/lph_array.def"
gds = "$array/lph_array.gds"

# The repeaters are added cells, which the placement and clock tree comparisons do not count as changes,
# and an except name that matches no change fails the check, so none is listed.
[frozen]
start = "build/lph_array/final/lph_array.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 2.1 only adds repeaters on free sites of the strip, so every release cell keeps its place and the pins, outline and clock trunks stay those of release 1.0"

# Size of the ECO, from the ECO stage's record: 70 repeaters added, no cell removed, and 84 nets routed
# (14 release nets rewired, 70 new), with none let go beside violations
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 70

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 84

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "lph"
lef = "$grade/views/lph.lef"
gds = "$grade/final/lph.gds"
lib = { slow = "$grade/views/lph_slow.lib", typical = "$grade/views/lph_typ.lib", fast = "$grade/views/lph_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lph_array_120_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lph_array_shift.sdc"]

# Crossings at the blocks' pins
# The blocks are macros here, so their synchronisers are checked at the block's own level.
[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
reason = "both resets go straight to the blocks' reset pins, and each block releases them through its own reset synchronisers"

[[crossing]]
scheme = "static"
from = ["u_lph0.chain_e_index", "u_lph1.chain_e_index"]
reason = "each block's instance index is its west neighbour's chain register, which changes only in the clk cycles around a core reset; each block reads it into cfg_clk through a synchroniser, and its INFO holds it valid only from the read with UPDATE_BUSY 0 after the release"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in[8], [17] and [26] feed the cfg_clk scan chains, which read them in scan shift only, while the functional constraints time every scan input against clk"

[[crossing]]
scheme = "other"
from = ["u_lph0.scan_out[8]", "u_lph1.scan_out[8]", "u_lph2.scan_out[8]"]
reason = "the last flop of each block's cfg_clk scan chain drives scan_out, which carries data in scan shift only"
