# lph_array power grid

source flow/lph_array/settings.tcl
set out $build/pdn
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_db $build/floorplan/$design.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strip and top straps
# The strip's Metal1 rails reach the TopMetal2 straps through short TopMetal1 straps. The TopMetal2
# straps are the array's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
# The blocks cover TopMetal1 in full, so the strip's straps end below them. A VDD and VSS pair of
# TopMetal1 straps in each side margin joins the strip to the straps over the blocks. The strip's own
# straps stop a full pitch short of the east margin, because one that lands next to the margin pair
# pushes a margin strap out of the strip and leaves the strip's VSS rails on their own.
set block [ord::get_db_block]
set core_width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
set margin_pair [expr {2 * $strip_strap_width + $margin_strap_spacing}]
set strip_straps [expr {int(floor(($core_width - $side_margin - $strip_strap_offset - $strip_strap_pitch) \
    / $strip_strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strip_strap_width \
    -pitch $strip_strap_pitch -offset $strip_strap_offset -number_of_straps $strip_straps
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -spacing $top_strap_spacing \
    -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $strip_strap_width -spacing $margin_strap_spacing \
    -pitch [expr {$core_width - $side_margin}] -offset [expr {($side_margin - $margin_pair) / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Blocks
# Their supply pins are TopMetal1 straps, so the top straps only need vias where they cross them.
define_pdn_grid -name blocks -macro -cells $block_master -voltage_domains CORE
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/$design.odb
write_def $out/$design.def
