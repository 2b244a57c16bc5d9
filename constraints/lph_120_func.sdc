# lph functional mode, 120 MHz grade (release 2.0)
#
# As constraints/lph_func.sdc, at the grade's period. The outside delays of the spine and chain ports
# belong to the chip's wiring and keep their nanoseconds, so every port's inside share is derived again
# (specification, section Speed grade: 120 MHz).

set clk_period 8.333
set cfg_period 40.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronisers and clock gates are in normal operation only with test_mode low.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports chain_e_*]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Pixel and code spine
set spine_inputs [get_ports {pix_valid pix_sol pix_data[*] code_ready}]
set spine_outputs [get_ports {pix_ready code_valid code_sol code_data[*] code_block[*] code_slot[*]}]
set_input_delay {*}$outside -max 3.75 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
# The array top has no registers, so its port budgets count from its clock port, and the block's
# insertion delay (2.05 ns at slow in release 1.x) and the array's trunk (0.78 ns) come before every output
# there. With the specification's 3.9 ns outside, the 0.26 ns uncertainty and 0.25 ns for the array's port
# buffers, an output must reach its pin 8.333 - 3.9 - 0.26 - 0.25 - 0.78 - 2.05 = 1.09 ns after its
# register's clock, or 0.89 ns if the trunk and the insertion take the full 5% late derate on top. The
# budget asks for 1.0 ns. Release 1.1's outputs took 1.03 ns, and the array top on its views at 8.333 ns
# still met the 3.9 ns with 0.22 ns to spare, so the array's own timing decides the rest.
set_output_delay {*}$outside -max 7.07 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Chain to the abutted neighbours
set chain_inputs [get_ports chain_w_*]
set chain_outputs [get_ports chain_e_*]
# A hop runs from a register in one copy to a register in the next, so the inside shares of a chain output
# and a chain input add up to one hop: 8.333 - 0.26 = 8.07 ns, less about 0.30 ns of derate on the two
# copies' unshared insertion. The input keeps release 1.x's 4.0 ns inside.
set_input_delay {*}$outside -max 4.07 $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
# The last block's chain outputs are the array's, with 3.1 ns outside, which leaves 1.89 ns after the
# register's clock by the same count. The budget asks for 1.8 ns, and a hop takes 5.8 ns of its 7.77.
set_output_delay {*}$outside -max 6.27 $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# Scan pins on the spine
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.75 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 7.07 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_err reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 20.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 20.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Resets
# Both resets assert asynchronously and are released through synchronisers in each domain. The bound of
# one clk period, the shorter destination period, keeps the release within a cycle of every synchroniser.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n cfg_rst_n}]
# The release is resynchronised in both domains, so no hold relation exists at the reset pins.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# The clocks are asynchronous and every crossing is captured behind a synchroniser, so a crossing into
# cfg_clk is bounded by one cfg_clk period.
set_max_delay -ignore_clock_latency $cfg_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# A crossing into clk is bounded by one clk period, for the same reason.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, because the synchroniser absorbs an early or late capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
