# lph_array release 2.1: fill, final database, netlist and timing of the ECO'd array

source flow/lph_array/settings.tcl
if {[info exists ::env(ARRAY_FUNC_SDC)]} {
    set func_sdc $::env(ARRAY_FUNC_SDC)
}
set out $build/final
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/eco/$design.odb

# Fill
# Plain fill only, as in release 1.0, because decap cells break the Metal1 spacing rule next to some cells.
filler_placement $fill_cells
global_connect
check_placement

# Final views, written ahead of extraction, which drops the router's patches
write_db $out/$design.odb.new
write_def $out/$design.def.new
set physical_only [get_lib_cells -quiet {sg13g2_fill_* sg13g2_antennanp}]
write_verilog -remove_cells $physical_only $out/$design.v.new

# Timing on extracted wires, both modes
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $shift_sdc
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$design.spef.new
read_spef $out/$design.spef.new
foreach scene {slow fast shift_slow shift_fast} {
    puts [format "%-10s setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}
report_tns -max -digits 3
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $out/setup_end.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $out/hold_end.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew capacitance fanout} > $out/setup.rpt
report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 10 -format end > $out/shift_hold_end.rpt
report_checks -path_delay max -scenes slow -from [get_ports {rst_n cfg_rst_n}] -group_path_count 6 -format end \
    > $out/reset_end.rpt
foreach corner {slow fast} {
    report_clock_latency -corner $corner -digits 3 > $out/latency_$corner.rpt
}

# The final views take their names only once the stage has finished
foreach name [list $design.v $design.spef $design.odb $design.def] {
    file rename -force $out/$name.new $out/$name
}
