# lph fill cells, final database, netlist, parasitics and timing

source flow/lph_120/settings.tcl
set out $build/final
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
read_db $build/eco/$design.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Fill
# Plain fill cells only, because the kit's decap cells break M1.b next to some routed wires.
filler_placement $fill_cells
global_connect
check_placement

# Final layout
# The DEF is written before extraction, which drops the router's patches.
write_db $out/$design.odb
write_def $out/$design.def
write_verilog -remove_cells [get_lib_cells $fill_cells] $out/$design.v

# Parasitics and timing
extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only -digits 3
    report_clock_latency -scenes $corner -digits 3
}
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# SRAM read paths at slow
set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_master"]
report_checks -path_delay max -scenes slow -from $sram_cells -group_path_count 10 \
    -fields {slew capacitance fanout} > $out/sram_read.rpt
report_checks -path_delay max -scenes slow -from $sram_cells -endpoint_path_count 1 -group_path_count 1000 \
    -format end > $out/sram_read_end.rpt
write_sdc $out/$design.sdc
