# lph layout settings of the 120 MHz grade, by stage

# Kit and design
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set design lph
set sram_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $platform/lef/$sram_master.lef
set slow_libs [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/${sram_master}_slow_1p08V_125C.lib]
set typ_libs [list \
    $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform/lib/${sram_master}_typ_1p20V_25C.lib]
set fast_libs [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_rules $platform/IHP_rcx_patterns.rules
set func_sdc constraints/lph_120_func.sdc
set dont_use {
    sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# Floorplan
# The outline was fixed at RTL freeze: 1,280,865 um2 of cells at 62% of the core outside the ten SRAMs, on a
# die twice as wide as tall. Its core is 3,082.7 um wide, too narrow for a LUM row of four, so LUM3 is
# turned into the north-east corner and the lowest row is flipped against the south edge to face the lane
# band.
set die_width 3112.7
set die_height 1556.4
set core_margin 15.0
set site CoreSite
set target_utilization 62.0

# SRAM rows, west to east, the turned SRAM, and the wrapper instance behind each name
set lum_row {LUM0 LUM1 LUM2}
set turned_sram LUM3
set middle_row {LBA0 AGE0 LBA1}
set lowest_row {LBB0 AGE1 LBB1}
set sram_wrappers {
    LUM0 u_coef_banks.g_lum[0].u_sram
    LUM1 u_coef_banks.g_lum[1].u_sram
    LUM2 u_coef_banks.g_lum[2].u_sram
    LUM3 u_coef_banks.g_lum[3].u_sram
    AGE0 u_coef_banks.g_age[0].u_sram
    AGE1 u_coef_banks.g_age[1].u_sram
    LBA0 u_line_buffer.g_bank[0].g_half[0].u_sram
    LBA1 u_line_buffer.g_bank[0].g_half[1].u_sram
    LBB0 u_line_buffer.g_bank[1].g_half[0].u_sram
    LBB1 u_line_buffer.g_bank[1].g_half[1].u_sram
}
set sram_halo 10.0
set lum_gap 20.0
set north_channel 40.0
set turned_channel 40.0
# The lanes whose whole logic is fenced into the pocket between LUM2 and LUM3
set pocket_lanes {12 13}
# South pins keep out of the SRAM halos, so that each wire runs straight north in its gap.
set pin_inset 10.0

# Tracks on the cells' grid
set track_x_pitch 0.48
set track_y_pitch 0.42

# Pins
set south_pin_layer Metal4
set side_pin_layer Metal3
set chain_pin_pitch 1.68

# Scan
set plain_flop sg13g2_dfrbp_1
set scan_flop sg13g2_sdfrbp_1
set scan_flop_sizes {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set scan_clk_chains 8
set scan_cfg_chain 8
set scan_band 40.0

# Power grid
set rail_width 0.44
set core_strap_width 2.2
set core_strap_pitch 75.6
set core_strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_spacing 4.0
set sram_strap_pitch 30.0
set sram_strap_offset 5.0

# Placement
set signal_layers Metal2-Metal5
set place_density 0.80
# Share of the north channel, west of the pocket, that placement may fill
set north_channel_density 30
# No layer holds back capacity in the global route, because the buses through the SRAM gaps need nearly
# every vertical track there.
set route_adjustments {Metal2 0 Metal3 0 Metal4 0 Metal5 0}

# Core reset tree, from the bypass at the synchroniser down to the flops
set reset_root_cell sg13g2_buf_16
set reset_branch_cell sg13g2_buf_8
set reset_leaf_cell sg13g2_buf_4

# Clock tree
# The kit's Liberty allows a fanout of 8, clock nets included. The SRAM branch cells set the SRAM clock lead.
set clock_root_cell sg13g2_buf_16
set clock_cells {sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8
set sram_branch_root sg13g2_buf_8
set sram_branch_half sg13g2_buf_16
set sram_branch_leaf sg13g2_buf_8
set sram_branch_delay sg13g2_buf_4

# Timing repair after the tree
# Setup is repaired with a margin on the paths between registers, because the flow's extraction reads long
# broadcast nets up to 0.27 ns faster than sign-off does.
set hold_margin 0.1
set cts_setup_margin 0.3

# Routing
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# ECO on the routed database
# The flow extracts with the nominal RC, while sign-off times the slow corner with 12% more capacitance.
# On the first routed block that took 0.62 ns from the coefficient read-back path, whose weak gates drive
# long wires, so the ECO keeps a setup margin.
set eco_setup_margin 0.7
# Sign-off extracts the fast corner with 12% less capacitance than the flow, and a scan path between the
# pocket lanes missed hold there by 0.047 ns with a margin of 0.05 ns.
set eco_hold_margin 0.1
# Slew and capacitance keep 15% in hand for the 12% more capacitance of sign-off's slow extraction.
set eco_electrical_margin 15
# Delay cell before the first flop of each scan chain
set scan_hold_cell sg13g2_dlygate4sd3_1

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
