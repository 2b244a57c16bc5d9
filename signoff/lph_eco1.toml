include = "signoff/lph_eco1.limits.toml"
design = "build/lph_eco1/lph.json"

# The ECO's netlist is proved against the patched RTL's netlist, and the layout against the release.
[files]
synth = "build/lph_eco1/synth/lph.v"
def = "build/lph_eco1/final/lph.def"
gds = "build/lph_eco1/final/lph.gds"

[frozen]
start = "build/lph/final/lph.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The ECO stage removes the release cells that only fed the replaced cones, and adds 48 flops to the
# clock tree, on leaf buffers of the release tree or on new leaf buffers (eco1_*). The names are those
# that the ECO stage records in build/lph_eco1/eco/eco.rpt.
except = [
    "_28927_",
    "_28930_",
    "_28932_",
    "_28933_",
    "_28934_",
    "_28935_",
    "_28936_",
    "_28937_",
    "_28953_",
    "_28958_",
    "_28962_",
    "_28963_",
    "_28964_",
    "_28965_",
    "_28966_",
    "_28967_",
    "_28968_",
    "_28969_",
    "_28971_",
    "_28973_",
    "_28974_",
    "_28975_",
    "_28976_",
    "_28977_",
    "_28978_",
    "_28979_",
    "_28982_",
    "_28983_",
    "_28984_",
    "_28985_",
    "_28987_",
    "_28992_",
    "_28993_",
    "_28994_",
    "_28995_",
    "_28996_",
    "_28997_",
    "_28998_",
    "_28999_",
    "_29000_",
    "_29001_",
    "_29002_",
    "_29003_",
    "_29004_",
    "_29005_",
    "_29006_",
    "_29007_",
    "_29008_",
    "_29009_",
    "_29010_",
    "_29011_",
    "_29012_",
    "_29013_",
    "_29014_",
    "_29015_",
    "_29016_",
    "_29017_",
    "_29018_",
    "_29019_",
    "_29020_",
    "_29021_",
    "_29022_",
    "_29023_",
    "_29024_",
    "_29025_",
    "_29026_",
    "_29027_",
    "_29028_",
    "_29029_",
    "_29030_",
    "_29031_",
    "_29032_",
    "_29033_",
    "_29034_",
    "_29035_",
    "_29039_",
    "_29040_",
    "_29041_",
    "_29042_",
    "_29043_",
    "_29044_",
    "_29045_",
    "_29046_",
    "_29047_",
    "_29048_",
    "_29050_",
    "_29051_",
    "_29052_",
    "_29053_",
    "_29054_",
    "_29055_",
    "_29056_",
    "_29057_",
    "_29058_",
    "_29080_",
    "_29081_",
    "_29082_",
    "_29083_",
    "_32175_",
    "rebuffer15883",
    "rebuffer16071",
    "rebuffer16072",
    "rebuffer16073",
    "rebuffer16074",
    "rebuffer16779",
    "rebuffer16780",
    "u_cfg_regs.overflow_lines[0]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[10]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[11]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[12]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[13]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[14]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[15]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[1]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[2]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[3]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[4]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[5]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[6]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[7]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[8]$_DFFE_PP0P_",
    "u_cfg_regs.overflow_lines[9]$_DFFE_PP0P_",
    "u_core_ctrl.count_snapshot[32]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[33]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[34]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[35]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[36]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[37]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[38]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[39]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[40]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[41]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[42]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[43]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[44]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[45]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[46]$_DFFE_PP_",
    "u_core_ctrl.count_snapshot[47]$_DFFE_PP_",
    "u_core_ctrl.overflow_count[0]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[10]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[11]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[12]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[13]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[14]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[15]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[1]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[2]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[3]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[4]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[5]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[6]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[7]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[8]$_SDFF_PP0_",
    "u_core_ctrl.overflow_count[9]$_SDFF_PP0_",
    "eco1_*",
]
reason = "release 1.1 is a functional ECO on the routed release 1.0 block: the cells listed held only the logic that the patch replaced, and the added flops and the eco1_ leaf buffers are the only new sinks and cells of the clock tree"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Power on the sustained part of the workload at 8.771 ns, from the second line's first write into a
# line buffer to the last line's last write, rather than over the fill and set-up before it. The power
# run weighs each SRAM's read and write states by its enables' duty cycles taken one by one, while the
# enables move together, and so counts about 9% fewer accesses than the bench makes in that window; the
# rest is added to each SRAM here (run record "SRAM power of the block").
[power]
from_ns = 108100
to_ns = 171280
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 1.0

# The kit's extra rules run on one core and took 72 minutes on this die; a release leaves them out
# above 10,000 cells, and they passed on the routed block in the first two whole runs.
[decks]
extra_rules = false

# Size of the ECO, bounded from the patch's synthesized size (run record "Release 1.1, a functional ECO")
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 610

[[goal]]
figure = "cells_removed"
max = 185

[[goal]]
figure = "nets_rerouted"
max = 1285

[[mode]]
name = "func"
sdc = ["constraints/lph_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lph_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; functional mode holds the scan enable and test mode low"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 23, so the top byte of the write data is ignored as the register map states"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.release_n", "u_core_ctrl.u_reset_sync.meta"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the core's reset synchroniser; the register crossings take a second, fully synchronous copy"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_regs.u_reset_sync.meta", "u_cfg_regs.u_reset_sync.release_n"]
modes = ["func"]
reason = "the register-side reset asserts asynchronously and is released through its reset synchroniser"

# Toggles, levels and the other side's reset
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.param_req_toggle", "u_cfg_regs.coef_req_toggle", "u_cfg_regs.event_edge", "u_cfg_regs.count_edge", "u_core_ctrl.param_edge", "u_core_ctrl.coef_ack_toggle", "u_core_ctrl.event_toggle", "u_core_ctrl.count_toggle", "u_core_ctrl.fill_busy_level"]
reason = "toggle handshakes and the fill-busy level between the register side and the core, each into a synchroniser of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_ctrl.u_reset_sync.q", "u_cfg_regs.u_reset_sync.release_n"]
to = ["u_cfg_regs.u_core_reset_sync.meta", "u_core_ctrl.u_cfg_reset_sync.meta"]
reason = "each side sees the other side's reset through a synchroniser, so that a sender's reset never reads as a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["chain_w_index"]
to = ["u_cfg_regs.u_level_sync.meta"]
reason = "the instance index is the west neighbour's chain register, which changes only in the clk cycles around a core reset; it is read into INFO through a synchroniser, and INFO holds it valid only from the read with UPDATE_BUSY 0 after the release"

# Held payloads
[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.param_payload", "u_cfg_regs.coef_payload", "u_core_ctrl.coef_read_word", "u_core_ctrl.count_snapshot"]
reason = "payloads are held stable in their sending registers from before the toggle flips until it is acknowledged, and are loaded only on a flip seen through the toggle synchroniser"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the last flop of the cfg_clk scan chain drives scan_out[8], which carries data in scan shift only; which flop that is follows placement, so the source is left open and the sink names the scan outputs"

[[extra_bench]]
top = "lph_reset_tb"
files = ["build/lph_eco1/src/tb/lph_reset_tb.sv"]
plusargs = ["+test=regs", "+test=enable", "+test=resets", "+test=resets +verilator+rand+reset+2 +verilator+seed+11", "+test=reset_xfer +side=core", "+test=reset_xfer +side=cfg", "+test=reset_xfer +side=both", "+test=core_reset_params", "+test=sender_reset", "+test=events", "+test=chain", "+test=bounds"]
