# lph_array hold repair, antenna diodes and routing

source flow/lph_array/settings.tcl
set out $build/route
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
read_db $build/cts/$design.odb

# Both modes
# The cfg_clk scan inputs are crossings without a hold check in functional mode, and only the shift
# constraints give them one. Hold repair therefore sees the shift scenes beside the functional ones, and
# pads each input for whichever mode needs more without spending functional setup.
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_sdc -mode shift $shift_sdc
set_mode shift
set_propagated_clock [all_clocks]
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode func
set scenes {slow fast shift_slow shift_fast}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers {Metal5 Metal4}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold
# Every block input needs hold delay for the clock latency in front of and inside its block. Repair
# waits for global routes, because placement estimates put the trunks' latency 0.3 ns off and the
# padding would then cost the inputs their setup at the slow corner. One call stops at its buffer cap,
# so it runs until the worst end stops improving.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
set hold_slack [worst_slack -min]
for {set round 0} {$round < 4 && $hold_slack < $hold_margin} {incr round} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100 -warn_on_max_buffer_count
    set previous $hold_slack
    set hold_slack [worst_slack -min]
    puts [format "hold round %d: worst hold slack %.3f ns" $round $hold_slack]
    if {$hold_slack <= $previous + 0.01} {
        break
    }
}
foreach scene $scenes {
    puts [format "%-10s after hold repair: setup %.3f ns, hold %.3f ns" $scene \
        [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
detailed_placement

# Antenna diodes
# A wire into a block charges gates that this level sees at best through the block's abstract, and the
# sign-off's antenna check does not look further. Every block input gets a diode in the top row under its
# pin, and every gate that a block drives gets one beside it. The chain nets between two blocks have no
# wire of their own at this level and need none.
set diode [[ord::get_db] findMaster $diode_master]
set top_row_y [expr {round(($strip_rows - 1) * $row_height * $dbu)}]
set diodes 0
proc add_diode {net x y} {
    global block diode diodes
    set inst [odb::dbInst_create $block $diode "antenna_$diodes"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
}

foreach name $blocks {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        set others {}
        foreach other [$net getITerms] {
            if {![[[$other getInst] getMaster] isBlock]} {
                lappend others $other
            }
        }
        if {[llength $others] == 0} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x
            add_diode $net $x $top_row_y
        } else {
            foreach other $others {
                if {[$other isInputSignal]} {
                    lassign [[$other getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "added $diodes antenna diodes"
global_connect
detailed_placement
check_placement

# Global route
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Detailed route
detailed_route -output_drc $out/drc.rpt
check_antennas -report_file $out/antenna.rpt

# Chain joints
# Between two blocks each chain net is joined where the two pins touch, so the router draws nothing for
# it, and extraction would leave it without parasitics. Each gets a wire from pin centre to pin centre.
set joints 0
foreach net [$block getNets] {
    set pins [$net getITerms]
    if {[llength $pins] != 2 || [$net getWire] ne "NULL"} {
        continue
    }
    lassign $pins first second
    if {![[[$first getInst] getMaster] isBlock] || ![[[$second getInst] getMaster] isBlock]} {
        continue
    }
    set shape [lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0]
    set layer [$shape getTechLayer]
    lassign [$first getAvgXY] found x1 y1
    lassign [$second getAvgXY] found x2 y2
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint $x1 $y1
    $encoder addPoint $x2 $y1
    $encoder end
    incr joints
}
puts "joined $joints chain nets between blocks"

write_db $out/$design.odb
write_def $out/$design.def
