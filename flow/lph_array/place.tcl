# lph_array port buffers and placement

source flow/lph_array/settings.tcl
set out $build/place
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/pdn/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# Port buffers
# Every switching port gets a buffer of its own, so that the blocks' port budgets see the same driver
# and load in the array as in their own sign-off. The clocks get theirs from the tree.
buffer_ports -inputs -outputs

# The scan enable and test mode are held by case analysis in both modes, which buffer_ports passes over.
# Each still spans all three blocks.
foreach name {scan_en test_mode} {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] \
        -buffer_name ${name}_input -net_name ${name}_buffered
}

# Top row
# The strip's TopMetal1 straps stop a spacing short of the blocks, so the Metal1 rail along the strip's
# top edge reaches the grid only at the side margins. Cells there lost half the supply (52% drop on VSS),
# so the top row stays empty.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_row_y [expr {[$core yMin] + round(($strip_rows - 1) * $row_height * $dbu)}]
set blockage [odb::dbBlockage_create $block [$core xMin] $top_row_y [$core xMax] \
    [expr {$top_row_y + round($row_height * $dbu)}]]

# Placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement
write_db $out/$design.odb
write_def $out/$design.def

# Timing at slow, clocks ideal
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $out/setup.rpt
