# lph_array layout settings, by stage

# Kit and design
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set views $::env(LPH_VIEWS)
set design lph_array
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set block_lef $views/lph.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $views/lph_slow.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $views/lph_fast.lib]
set func_sdc constraints/lph_array_func.sdc
set shift_sdc constraints/lph_array_shift.sdc
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# Floorplan
# The three blocks abut west to east along the north edge. The strip below them holds the port buffers,
# their antenna diodes and the shared clock, reset and test trunks. The side margins carry only the chain
# wires down into the strip, so they get no rows.
set block_master lph
set blocks {u_lph0 u_lph1 u_lph2}
set site CoreSite
set row_height 3.78
set site_width 0.48
set strip_rows 16
set side_margin 9.6
# The blocks stand a little above the last row, so that its upper rail stays clear of their Metal1
# blockage.
set block_gap 0.96

# Pins
set south_pin_layer Metal4
set side_pin_layer Metal3

# Power grid
# TopMetal2 straps run east to west over the whole array, one VDD and one VSS in every 60 um, and cross
# the blocks' TopMetal1 pins. They are wider than 5 um, so the 20 um between them keeps the wide-line
# spacing rule with room to spare.
set rail_width 0.44
set strip_strap_width 2.2
set strip_strap_pitch 75.6
set strip_strap_offset 13.6
set top_strap_width 10.0
set top_strap_spacing 20.0
set top_strap_pitch 60.0
set top_strap_offset 10.0
set margin_strap_spacing 1.64

# Placement
set signal_layers Metal2-Metal5
set place_density 0.45
set diode_master sg13g2_antennanp

# Clock trunks and repair
# The trunks run east and west on Metal5, the least resistive layer open to signals.
set trunk_buffer sg13g2_buf_16
set trunk_spacing 1650.0
set clock_layers Metal4-Metal5
set hold_margin 0.08

# Routing
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.3 Metal5 0.3}

# Finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
