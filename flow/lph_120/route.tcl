# lph global route, antenna repair and detailed route

source flow/lph_120/settings.tcl
set out $build/route
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

# Global route
# Signals and clocks stay on Metal2 to Metal5, under the TopMetal1 straps. Overflow stops the flow here.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $out/$design.guide -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Repair on global routes
# The estimate from the routes is pessimistic for long nets, so only failing ends are repaired here.
set_opt_config {*}$::env(PNR_REPAIR_OPTIONS)
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -guide_file $out/$design.guide

# Antennas
# Diodes go in on the global routes, where they still cost no detailed routing.
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
write_db $out/${design}_global.odb

# Detailed route
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $out/route_drc.rpt
check_antennas -report_file $out/antenna.rpt
write_db $out/$design.odb
write_def $out/$design.def
