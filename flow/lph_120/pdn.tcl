# lph power grid

source flow/lph_120/settings.tcl
set out $build/pdn
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $build/floorplan/$design.odb

# Supply nets
# The SRAM's periphery (VDD!) and array (VDDARRAY!) supplies both run from the block's VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps through via stacks. The straps are the block's supply pins, and
# the chip reaches them from TopMetal2, which stays empty here.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_strap_width \
    -pitch $core_strap_pitch -offset $core_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAM supply pins run upright on Metal4 and VDD! covers only the lowest 38 um, so the Metal5 straps
# repeat every 30 um from 5 um up, which puts a VDD strap across VDD! and every strap across VSS! and VDDARRAY!.
define_pdn_grid -name sram -macro -cells $sram_master -orient {R0 MX} -voltage_domains CORE -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -spacing $sram_strap_spacing \
    -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Turned SRAM
# Its supply pins run east to west on Metal4, under the TopMetal1 straps, so via stacks join them where
# they cross.
define_pdn_grid -name sram_turned -macro -cells $sram_master -orient R270 -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/$design.odb
write_def $out/$design.def
