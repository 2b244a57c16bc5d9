include = "signoff/lph_array_120.limits.toml"
design = "$grade/lph_array.json"

# The specification's limits give the block's plan only. The array holds three blocks and a strip of
# port buffers, so its plan is three times the block's.
cells = 630000

# The grade's block and array folders. The run record "Release 1.1 at the grade's period" times the
# release 1.1 array so (-D grade=build/lph_eco1 -D array=build/lph_array_eco1).
[vars]
grade = "build/lph_120"
array = "build/lph_array_120"

# The grade is a drop-in: the array keeps its release netlist and layout, and only the block inside it is
# the grade's.
[files]
synth = "build/lph_array/synth/lph_array.v"
def = "$array/lph_array.def"
gds = "$array/lph_array.gds"

# The sign-off refuses a start that equals the final layout, which the array's DEF does by design, so the
# frozen check starts from the release netlist (ports, netlist, clock tree). That the DEF, and with it the
# placement, wiring, pins and outline, is the release's own is checked byte for byte by make grade-array-def.
[frozen]
start = "build/lph_array/final/lph_array.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "the 120 MHz grade changes the block alone, which the chip swaps by its views, so the array's own netlist and clock tree stay those of release 1.0"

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
