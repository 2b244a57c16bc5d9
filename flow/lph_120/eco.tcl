# lph timing ECO on the routed database

source flow/lph_120/settings.tcl
set out $build/eco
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
read_db $build/route/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

proc report_slack {label} {
    puts "$label"
    report_worst_slack -max -digits 3
    report_tns -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -min -digits 3
}

# Timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $out/${design}_routed.spef
read_spef $out/${design}_routed.spef
report_slack "routed"
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_before.rpt

# Repair
# Cells that stand are locked, so legalization moves only the cells that the repair adds or resizes, and
# the router rebuilds only the nets that these touch.
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
global_route -start_incremental
set_opt_config {*}$::env(PNR_REPAIR_OPTIONS)
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin

# The outputs stand at their budget since the tree, and counted as short of the margin they would stop
# the repair before it reaches the paths between registers.
set_false_path -setup -to [all_outputs]
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
unset_path_exceptions -setup -to [all_outputs]
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $out/route_drc.rpt
check_antennas -report_file $out/antenna.rpt

write_db $out/$design.odb
write_def $out/$design.def

extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_slack "after the ECO"
