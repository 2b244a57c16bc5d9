# lph_array functional mode, 120 MHz grade (release 2.0): as constraints/lph_array_func.sdc at the
# grade's period; the outside delays are the specification's, unchanged.

set clk_period 8.333
set cfg_period 40.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so every reset inside the macros passes its synchroniser.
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
set spine_inputs [get_ports {pix_valid[*] pix_sol[*] pix_data[*] code_ready[*]}]
set spine_outputs [get_ports {pix_ready[*] code_valid[*] code_sol[*] code_data[*] code_block[*] code_slot[*]}]
set_input_delay {*}$outside -max 3.5 $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max 3.9 $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Chain to the neighbours of the array
set chain_inputs [get_ports chain_w_*]
set chain_outputs [get_ports chain_e_*]
set_input_delay {*}$outside -max 3.1 $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_output_delay {*}$outside -max 3.1 $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# Scan pins on the spine
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 3.5 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 3.9 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

# Register ports of the three instances
set register_inputs [get_ports {reg_req[*] reg_we[*] reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack[*] reg_err[*] reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 20.0 $register_inputs
set_input_delay {*}$cfg_outside -min 0.0 $register_inputs
set_output_delay {*}$cfg_outside -max 20.0 $register_outputs
set_output_delay {*}$cfg_outside -min 0.0 $register_outputs

# Resets
# Both resets reach every macro through a port buffer only and are released by synchronisers inside the
# macros, in both domains. One clk period, the shorter destination period, bounds the trip to the macro pins.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n cfg_rst_n}]
# The release is resynchronised inside the macros, so no hold relation exists at the reset pins.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Crossings between clk and cfg_clk
# The macros' timing views carry arcs from clk ports into cfg_clk registers (the chain index read back in
# INFO) and from the cfg_clk scan chain to its output, so port paths cross between the asynchronous
# clocks here too. Each is bounded by one destination period, as inside the block.
set_max_delay -ignore_clock_latency $cfg_period -from [get_clocks clk] -to [get_clocks cfg_clk]
# A crossing into clk is bounded by one clk period, for the same reason.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks cfg_clk] -to [get_clocks clk]
# Hold has no meaning between asynchronous clocks, because a synchroniser absorbs an early capture.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# Likewise in the other direction.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
