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
# Diodes at the inputs
# The block's abstract carries no diode for an input unless one happens to sit on the net inside, and
# the array's long wire to the grade's west chain input then broke the antenna rule at the array (ratio
# 386 against 200). Each input but the two clocks therefore gets a diode beside its pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL" || [$bterm getName] in {clk cfg_clk}} {
        continue
    }
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    set diode [odb::dbInst_create $block $diode_master port_diode[incr diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
}
puts "diodes beside $diodes inputs"

# Hold at the array's inputs
# The array keeps release 1.0's hold cells at its ports, sized for release 1.x's tree. The grade's tree
# reaches the input registers later at fast, and flat timing of the array found the west chain inputs
# 0.017 ns short, so the hold repair asks more of the clk inputs than the block's own constraints do,
# and the constraints are then put back. A delay cell behind each chain input did the same for hold but
# took the index increment 0.09 ns past its setup budget.
set array_input_hold 0.15
set array_inputs [get_ports {pix_valid pix_sol pix_data[*] code_ready chain_w_*}]
set_input_delay {*}[at_mean_arrival clk] -min -$array_input_hold $array_inputs
repair_timing -hold -hold_margin $eco_hold_margin
set_input_delay {*}[at_mean_arrival clk] -min 0.0 $array_inputs

# Slew and load after the timing repairs
# Buffers that the setup and hold repairs add come without the electrical margin.
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin

# Scan inputs
# Shift mode is timed at sign-off only. At fast its scan inputs reach the chains' first flops within
# about a nanosecond of the port, against an insertion delay of about the same, so each first flop's scan
# input gets a delay cell.
set scan_hold_pins {}
foreach port [get_ports scan_in*] {
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_hold_pins "[$inst getName]/SCD"
            }
        }
    }
}
set scan_hold 0
foreach pin $scan_hold_pins {
    insert_buffer -buffer_cell $scan_hold_cell -load_pins [get_pins $pin] \
        -buffer_name scan_hold[incr scan_hold] -net_name scan_hold_net$scan_hold
}
puts "delay cells before $scan_hold scan inputs"

detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
# Detours
# In the crowded east gap the router can take a net far round: one pocket lane's net of 47 um came out
# 3 mm long (0.69 pF, -2.2 ns). A net whose wire is over four times its pins' box and 300 um more loses
# its wires and is routed again from a new global route, up to twice.
proc detoured_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found_xy x y
            if {$found_xy} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found_xy x y
            if {$found_xy} {
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] < 2} {
            continue
        }
        set box [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[$wire getLength] > 4 * $box + 300 * $dbu} {
            lappend found $net
        }
    }
    return $found
}

# Detailed route of the open nets, then the detours again from new global routes, up to twice.
proc route_clear {out} {
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $out/route_drc.rpt
    for {set round 1} {$round <= 2} {incr round} {
        set detoured [detoured_nets]
        puts "detour round $round: [llength $detoured] nets"
        if {[llength $detoured] == 0} {
            break
        }
        global_route -start_incremental
        foreach net $detoured {
            odb::dbWire_destroy [$net getWire]
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
            -output_drc $out/route_drc.rpt
    }
    puts "detoured nets left: [llength [detoured_nets]]"
}

route_clear $out

# Slew and load on the routed wires
# The detailed routes can load a repair buffer beyond what its global route showed (326 fF against
# 300 fF at sign-off), so slew and load are repaired once more on the extracted wires, with the other
# cells held, and the touched nets are routed again.
extract_parasitics -ext_model_file $rc_rules
write_spef $out/${design}_electrical.spef
read_spef $out/${design}_electrical.spef
set standing {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend standing $inst
    }
}
global_route -start_incremental
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
detailed_placement
foreach inst $standing {
    $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental
route_clear $out
check_antennas -report_file $out/antenna.rpt

write_db $out/$design.odb
write_def $out/$design.def

extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_slack "after the ECO"
