# lph hand-off views: the LEF abstract, or the Liberty model of one corner

source flow/lph_120/settings.tcl
set out $build/views
file mkdir $out
set view $::env(VIEW_CORNER)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
switch $view {
    abstract { set libs $slow_libs }
    slow { set libs $slow_libs }
    typ { set libs $typ_libs }
    fast { set libs $fast_libs }
    default { error "unknown view '$view'" }
}
foreach lib $libs {
    read_liberty $lib
}
read_db $build/final/$design.odb

# LEF abstract
# Every routing layer is blocked over the die except at the pins, and the supply pins are the TopMetal1
# straps.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    exit
}

# Constraints for the model
# The driving cells of the block's SDC name the slow library, and a model would count that driver into
# every arc, so the model is made from a copy without them. Only one corner is loaded in this session,
# because with several the model takes the slow corner's clock-to-output at every corner.
set sdc_in [open $func_sdc]
set sdc_out [open $out/${design}_model.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out

set ::clock_tree_built 1
read_sdc $out/${design}_model.sdc
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
