include = "signoff/lph_120.limits.toml"
design = "$grade/lph.json"

# The grade's build folder. The same file times another layout with -D grade=FOLDER: the run record
# "Release 1.1 at the grade's period" times the release 1.1 block so (-D grade=build/lph_eco1).
[vars]
grade = "build/lph_120"

# The grade is a full implementation of release 1.1's function at 8.333 ns: its netlist is synthesized
# from release 1.1's patched RTL with the grade's patches, and placement, clock tree and routing are new.
[files]
synth = "$grade/synth/lph.v"
def = "$grade/final/lph.def"
gds = "$grade/final/lph.gds"

# A drop-in for release 1.1: the outline, the pins and their order are release 1.1's.
[frozen]
start = "build/lph_eco1/final/lph.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 120 MHz grade replaces the release 1.1 macro by its views alone, so its die, core, pin shapes and pin order are release 1.1's"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Power on the sustained part of the workload at 8.333 ns, from the second line's first write into a
# line buffer to the last line's last write, rather than over the fill and set-up before it. The power
# run weighs each SRAM's read and write states by its enables' duty cycles taken one by one, while the
# enables move together, and so counts about 9% fewer accesses than the bench makes in that window; the
# rest is added to each SRAM here (run record "SRAM power of the block").
[power]
from_ns = 107290
to_ns = 167310
macro_mw.RM_IHPSG13_1P_1024x64_c2_bm_bist = 1.05

# The kit's extra rules run on one core and took 72 minutes on this die; a release leaves them out
# above 10,000 cells, and they passed on the routed block in the first two whole runs.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/lph_120_func.sdc"]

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
plusargs = ["+test=regs +period_ns=8.333", "+test=enable +period_ns=8.333", "+test=resets +period_ns=8.333", "+test=resets +verilator+rand+reset+2 +verilator+seed+11 +period_ns=8.333", "+test=reset_xfer +side=core +period_ns=8.333", "+test=reset_xfer +side=cfg +period_ns=8.333", "+test=reset_xfer +side=both +period_ns=8.333", "+test=core_reset_params +period_ns=8.333", "+test=sender_reset +period_ns=8.333", "+test=events +period_ns=8.333", "+test=chain +period_ns=8.333", "+test=bounds +period_ns=8.333"]
