# Skagit-LPH hard macro, 120 MHz grade after its core reset ECO: the specification's limits, as for the 120 MHz grade

kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# spine: pixel, code and scan pins on the south edge
[[timing.port]]
name = ["pix_*", "code_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# chain to the abutted neighbours
[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

# register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, resets and test controls
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# throughput of the sustained workload
[[goal]]
figure = "bench_line_cycles"
max = 1056

# outline, fixed at RTL freeze: 62% starting utilization of the frozen netlist's 1,280,865 um2 of
# cells in the core outside the ten SRAMs (2,639,461 um2), on a die twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 4845000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001
