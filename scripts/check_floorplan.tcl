# Floorplan and scan targets of the placed lph, for CI

set settings flow/lph/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    set settings $::env(CHECK_SETTINGS)
}
source $settings
set placed_def $build/place/$design.def
if {[info exists ::env(CHECK_DEF)]} {
    set placed_def $::env(CHECK_DEF)
}
set floorplan_def $build/floorplan/$design.def
if {[info exists ::env(CHECK_FLOORPLAN_DEF)]} {
    set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
}

# The outline is derived from the measured cell area and then frozen, while the netlist still moves by a few
# hundred cells between synthesis runs (about 1% of the area). One point either way covers that and the
# snapping of the core to the site grid; a larger drift means that the outline must be derived again.
set utilization_tolerance 1.0
set least_middle_gap 80.0
set least_south_gap 150.0
set least_lane_band 400.0
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
set inverter_masters {sg13g2_inv_*}

# A build on the frozen outline with more cells than it was derived for reports its utilization as a figure
# (CHECK_UTILIZATION=figure) beside the outline's own target instead of being held to it.
set utilization_mode target
if {[info exists ::env(CHECK_UTILIZATION)]} {
    set utilization_mode $::env(CHECK_UTILIZATION)
}
if {$utilization_mode ni {target figure}} {
    error "CHECK_UTILIZATION must be target or figure, not '$utilization_mode'"
}

# The lane band's packing is checked only when CHECK_LANE_DENSITY gives its bound.
set lane_density_limit ""
if {[info exists ::env(CHECK_LANE_DENSITY)]} {
    set lane_density_limit $::env(CHECK_LANE_DENSITY)
    if {$lane_density_limit eq "place_density"} {
        set lane_density_limit $place_density
    }
    if {![string is double -strict $lane_density_limit] || $lane_density_limit <= 0.0 || $lane_density_limit > 1.0} {
        error "CHECK_LANE_DENSITY must be a fraction in (0, 1] or place_density, not '$::env(CHECK_LANE_DENSITY)'"
    }
}

# Open items
# A miss listed in signoff/pending under its key is reported as open and does not fail the check. A listed
# key whose check passes fails, so that the row is removed.
set pending_keys {}
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $pending_file
}

set failures 0
proc check {ok text {key ""}} {
    set listed [expr {$key ne "" && $key in $::pending_keys}]
    if {$ok && $listed} {
        puts "FAIL $text (passes, but $key is still listed in signoff/pending)"
        incr ::failures
    } elseif {$ok} {
        puts "PASS $text"
    } elseif {$listed} {
        puts "OPEN $text (listed in signoff/pending as $key)"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

proc is_inverter {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::inverter_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in $::scan_flop_sizes}
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

proc plain {name} {
    string map {\\ {}} $name
}

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::buffer_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Die
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set aspect [expr {$die_width / $die_height}]
check [expr {$aspect >= 1.999 && $aspect <= 2.001}] [format "die aspect %.4f (%.2f x %.2f um)" $aspect $die_width $die_height]
check [expr {$die_width * $die_height <= 4.845e6}] [format "die area %.4f mm2 within 4.845 mm2" [expr {$die_width * $die_height / 1e6}]] \
    lph:goals:die_area_um2

# Starting utilization
# The floorplan stage's DEF holds the netlist after the scan swap and before any repair, which is the
# state that the utilization target names.
set area_of {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set area_of [$master getName] [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        dict set block_master [$master getName] [$master isBlock]
    }
}
set cell_area 0.0
set sram_area 0.0
set components 0
set file [open $floorplan_def]
set inside 0
while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        incr components
        if {[dict get $block_master $master]} {
            set sram_area [expr {$sram_area + [dict get $area_of $master]}]
        } else {
            set cell_area [expr {$cell_area + [dict get $area_of $master]}]
        }
    }
}
close $file
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
if {$utilization_mode eq "target"} {
    check [expr {$components > 0 && abs($utilization - $target_utilization) <= $utilization_tolerance}] \
        [format "starting utilization %.2f%% against %.1f%% +- %.1f (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
            $utilization $target_utilization $utilization_tolerance $cell_area $sram_area $core_area] \
        lph_utilization
} elseif {$components == 0 || $cell_area <= 0.0} {
    check 0 "starting utilization: no standard cells in $floorplan_def"
} else {
    puts [format "FIGURE starting utilization %.2f%% on the fixed outline, against the outline's %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
        $utilization $target_utilization $cell_area $sram_area $core_area]
}

# SRAMs
set core_x0 $core_margin
set core_y1 [expr {$die_height - $core_margin}]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
check [expr {[llength $srams] == 10}] "[llength $srams] instances of $sram_master"
foreach inst $srams {
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "[plain [$inst getName]] is fixed"
}

proc sram_box {wrapper} {
    set path [dict get $::sram_wrappers $wrapper].
    foreach inst $::srams {
        if {[string first $path [plain [$inst getName]]] == 0} {
            set box [$inst getBBox]
            return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }]
        }
    }
    error "no SRAM behind $wrapper"
}

proc sram_orient {wrapper} {
    set path [dict get $::sram_wrappers $wrapper].
    foreach inst $::srams {
        if {[string first $path [plain [$inst getName]]] == 0} {
            return [$inst getOrient]
        }
    }
    error "no SRAM behind $wrapper"
}

# Each SRAM's pin edge faces the logic: the LUM row and the middle row south, LUM3 west, the lowest row
# north into the lane band.
set core_x1 [expr {$die_width - $core_margin}]
foreach row [list $lum_row $middle_row $lowest_row [list $turned_sram]] orient {R0 R0 MX R270} {
    foreach wrapper $row {
        check [expr {[sram_orient $wrapper] eq $orient}] "$wrapper placed $orient ([sram_orient $wrapper])"
    }
}

# The core top snaps down to the row grid, so the LUM row may stand up to one row below the margin.
foreach wrapper [concat $lum_row [list $turned_sram]] {
    lassign [sram_box $wrapper] x0 y0 x1 y1
    check [expr {$y1 <= $core_y1 && $core_y1 - $y1 < 3.78}] [format "%s against the north edge (top at %.2f, margin at %.2f)" $wrapper $y1 $core_y1]
}
lassign [sram_box $turned_sram] turned_x0 turned_y0 turned_x1
check [expr {$turned_x1 <= $core_x1 && $core_x1 - $turned_x1 < 0.48}] [format "%s against the east edge (east at %.2f)" $turned_sram $turned_x1]
foreach wrapper $lowest_row {
    lassign [sram_box $wrapper] x0 y0 x1 y1
    check [expr {abs($y0 - $core_margin) < 0.2}] [format "%s against the south edge (bottom at %.2f)" $wrapper $y0]
}
foreach row [list $lum_row $middle_row $lowest_row] least [list 0.0 $least_middle_gap $least_south_gap] {
    set previous ""
    foreach wrapper $row {
        lassign [sram_box $wrapper] x0 y0 x1 y1
        if {$previous ne ""} {
            lassign $previous px0 py0 px1 py1
            check [expr {$py0 == $y0 && $x0 > $px1 && $x0 - $px1 >= $least}] \
                [format "%s east of the SRAM before it in the same row, %.1f um apart" $wrapper [expr {$x0 - $px1}]]
        }
        set previous [list $x0 $y0 $x1 $y1]
    }
}
lassign [sram_box [lindex $lum_row 0]] x0 lum_y0
lassign [sram_box [lindex $middle_row 0]] x0 middle_y0 x1 middle_y1
lassign [sram_box [lindex $middle_row end]] x0 y0 middle_x1
lassign [sram_box [lindex $lowest_row 0]] x0 lowest_y0 x1 lowest_y1
check [expr {$lum_y0 - $middle_y1 >= $north_channel - 4.0}] [format "channel of %.1f um under the LUM row" [expr {$lum_y0 - $middle_y1}]]
check [expr {$turned_x0 - $middle_x1 >= $turned_channel}] [format "channel of %.1f um west of %s" [expr {$turned_x0 - $middle_x1}] $turned_sram]
check [expr {$middle_y0 - $lowest_y1 >= $least_lane_band}] [format "lane band of %.1f um between the middle and lowest rows" [expr {$middle_y0 - $lowest_y1}]]

# Lane band packing
# Standard-cell density of the rows between the lowest row's halo and the middle row's halo, against the
# bound in CHECK_LANE_DENSITY (a fraction, or place_density for the flow's own setting). Global placement
# fills no bin beyond place_density, so a band whose mean comes up to that figure is full, and further lane
# logic spills into the channels, away from its pins. Fill and decap cells hold no logic and are left out.
if {$lane_density_limit ne ""} {
    set band_y0 [expr {round(($lowest_y1 + $sram_halo) * $dbu)}]
    set band_y1 [expr {round(($middle_y0 - $sram_halo) * $dbu)}]
    set band_rows 0
    set band_row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
            incr band_rows
            set band_row_area [expr {$band_row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
        }
    }
    set band_cells 0
    set band_cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} {
            incr band_cells
            set band_cell_area [expr {$band_cell_area + [dict get $area_of [$master getName]]}]
        }
    }
    if {$band_rows == 0 || $band_cells == 0} {
        check 0 "lane band packing: $band_rows rows and $band_cells cells between [expr {$band_y0 / double($dbu)}] and [expr {$band_y1 / double($dbu)}] um"
    } else {
        set band_density [expr {$band_cell_area / $band_row_area}]
        check [expr {$band_density <= $lane_density_limit}] \
            [format "lane band packing %.3f (limit %.3f, place_density %.2f): %d cells, %.0f um2 in %d rows of %.0f um2, %.1f um from y %.1f" \
                $band_density $lane_density_limit $place_density $band_cells $band_cell_area $band_rows $band_row_area \
                [expr {($band_y1 - $band_y0) / double($dbu)}] [expr {$band_y0 / double($dbu)}]]
    }
}

# Pocket fence
set pocket_cells 0
set pocket_outside 0
set fence_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend fence_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[(\d+)\]\.} [plain [$inst getName]] -> lane] && $lane in $pocket_lanes} {
        incr pocket_cells
        set box [$inst getBBox]
        set inside 0
        foreach fence $fence_boxes {
            lassign $fence x0 y0 x1 y1
            if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
                set inside 1
            }
        }
        if {!$inside} {
            incr pocket_outside
        }
    }
}
check [expr {$pocket_cells > 0 && $pocket_outside == 0}] "lanes $pocket_lanes inside the pocket fence ($pocket_cells cells, $pocket_outside outside)"

# The fence's packing is reported box by box as a figure beside the lane band's, since the fence is sized
# by the pocket between the SRAMs and not by a density target.
foreach fence $fence_boxes {
    lassign $fence x0 y0 x1 y1
    set fence_row_area 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} {
            set fence_row_area [expr {$fence_row_area + $dx * double($dy) / $dbu / $dbu}]
        }
    }
    set fence_cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            set fence_cell_area [expr {$fence_cell_area + [dict get $area_of [$master getName]]}]
        }
    }
    set corners [format "(%.1f, %.1f) to (%.1f, %.1f) um" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    if {$fence_row_area > 0.0} {
        puts [format "FIGURE pocket fence %s packed %.3f, %.0f um2 of cells in %.0f um2 of rows" \
            $corners [expr {$fence_cell_area / $fence_row_area}] $fence_cell_area $fence_row_area]
    } else {
        check 0 "pocket fence $corners holds no rows"
    }
}

# Halos
set halos {}
foreach inst $srams {
    set box [$inst getBBox]
    set margin [expr {round($sram_halo * $dbu)}]
    lappend halos [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
proc overlaps {box halo} {
    lassign $box ax0 ay0 ax1 ay1
    lassign $halo bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach halo $halos {
        if {[overlaps $cell $halo]} {
            incr intruders
            if {$intruders <= 5} {
                puts "  [plain [$inst getName]] lies in an SRAM halo"
            }
        }
    }
}
check [expr {$intruders == 0}] "no cell within $sram_halo um of an SRAM ($intruders found)"
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach halo $halos {
        if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $halo]} {
            incr rows_in_halo
        }
    }
}
check [expr {$rows_in_halo == 0}] "no placement row in an SRAM halo ($rows_in_halo found)"

# Pins
# Spine order, west to east: each lane's pixel byte then its code byte, then handshakes, tags, register
# port, scan and clocks, with clk last.
proc bits {name} {
    set found {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend found $index
        }
    }
    lmap index [lsort -integer $found] { format "%s\[%d\]" $name $index }
}
set expected {}
set lanes [expr {[llength [bits pix_data]] / 8}]
for {set lane 0} {$lane < $lanes} {incr lane} {
    foreach bus {pix_data code_data} {
        for {set bit 0} {$bit < 8} {incr bit} {
            lappend expected "$bus\[[expr {8 * $lane + $bit}]\]"
        }
    }
}
lappend expected pix_valid pix_ready pix_sol code_valid code_ready code_sol {*}[bits code_block] {*}[bits code_slot]
lappend expected reg_req reg_we {*}[bits reg_addr] {*}[bits reg_wdata] reg_ack reg_err {*}[bits reg_rdata]
lappend expected scan_en test_mode {*}[bits scan_in] {*}[bits scan_out] rst_n cfg_rst_n cfg_clk clk

set south {}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        check [expr {[lsort -unique $layers] eq "TopMetal1"}] "supply pins of $name on TopMetal1 ([llength $layers] shapes)"
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        check 0 "$name has [llength $pins] pins"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[string match chain_w_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $layer eq $side_pin_layer}]
        dict set west [string range $name 8 end] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[string match chain_e_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $layer eq $side_pin_layer}]
        dict set east [string range $name 8 end] [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        set ok [expr {[$box yMin] == [$die yMin] && $layer eq $south_pin_layer}]
        lappend south [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    }
    if {!$ok} {
        incr misplaced
        puts "  $name on $layer at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}])"
    }
}
check [expr {$misplaced == 0}] "pins on their edges and layers ($misplaced misplaced)"
set order [lmap pin [lsort -integer -index 0 $south] { lindex $pin 1 }]
check [expr {$order eq $expected}] "south pins in the spine's order ([llength $order] pins)"
set under 0
foreach pin $south {
    set x [expr {[lindex $pin 0] / double($dbu)}]
    foreach wrapper $lowest_row {
        lassign [sram_box $wrapper] x0 y0 x1 y1
        if {$x > $x0 - $sram_halo && $x < $x1 + $sram_halo} {
            incr under
        }
    }
}
check [expr {$under == 0}] "south pins clear of the lowest row and its halos ($under under it)"
set unpaired 0
dict for {name y} $west {
    if {![dict exists $east $name] || [dict get $east $name] != $y} {
        incr unpaired
    }
}
check [expr {$unpaired == 0 && [dict size $west] == [dict size $east] && [dict size $west] > 0}] \
    "each chain output at the height of its input ([dict size $west] pairs, $unpaired unpaired)"

# SRAM supply pins
# Each orientation puts the SRAM's short VDD! fingers elsewhere (the south edge in R0, the north edge in
# MX, the west edge in R270), and the periphery draws its current through them, so every supply finger
# of every SRAM must carry a via of its own net.
set supply_vias {}
foreach net_name {VDD VSS} {
    set boxes {}
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        dict set supply_vias $net_name {}
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    dict set supply_vias $net_name $boxes
}
set bare 0
set fingers 0
foreach inst $srams {
    set transform [$inst getTransform]
    foreach mterm [[$inst getMaster] getMTerms] {
        set supplies {VDD! VDD VDDARRAY! VDD VSS! VSS}
        if {![dict exists $supplies [$mterm getName]]} {
            continue
        }
        set net_name [dict get $supplies [$mterm getName]]
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set corners {}
                foreach {x y} [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] {
                    set point [odb::Point]
                    $point setX $x
                    $point setY $y
                    $transform apply $point
                    lappend corners [$point getX] [$point getY]
                }
                lassign $corners ax ay bx by
                set rx0 [expr {min($ax, $bx)}]
                set rx1 [expr {max($ax, $bx)}]
                set ry0 [expr {min($ay, $by)}]
                set ry1 [expr {max($ay, $by)}]
                incr fingers
                set found 0
                foreach via [dict get $supply_vias $net_name] {
                    lassign $via x0 y0 x1 y1
                    if {$x0 < $rx1 && $x1 > $rx0 && $y0 < $ry1 && $y1 > $ry0} {
                        set found 1
                        break
                    }
                }
                if {!$found} {
                    incr bare
                    puts [format "  %s %s finger at (%.2f, %.2f) has no via" [plain [$inst getName]] [$mterm getName] \
                        [expr {$rx0 / double($dbu)}] [expr {$ry0 / double($dbu)}]]
                }
            }
        }
    }
}
check [expr {$fingers > 0 && $bare == 0}] "every SRAM supply finger carries a via ($fingers fingers, $bare bare)"

# Routing layers
check [expr {[lindex [split $signal_layers -] end] eq "Metal5"}] "signal routing ends at Metal5 ($signal_layers)"
set high_wires 0
set supply_top2 0
set file [open $placed_def]
set section ""
while {[gets $file line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} {
        continue
    }
    if {[string match "END *NETS*" $line]} {
        set section ""
        continue
    }
    if {$section eq "NETS" && [regexp {(ROUTED|NEW) (TopMetal1|TopMetal2)} $line]} {
        incr high_wires
    }
    if {$section eq "SPECIALNETS" && [regexp {(ROUTED|NEW) TopMetal2} $line]} {
        incr supply_top2
    }
}
close $file
check [expr {$high_wires == 0}] "no signal wire above Metal5 ($high_wires found)"
check [expr {$supply_top2 == 0}] "nothing on TopMetal2 ($supply_top2 supply wires)"

# Scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The scan inputs and ports that a net reaches through the buffers and inverter pairs that repair adds,
# each with the number of inversions on the way
proc reached {net} {
    set scan_inputs {}
    set ports {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend ports [list [$bterm getName] $inversions]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend scan_inputs [list $inst $inversions]
            } elseif {[is_buffer $inst]} {
                lappend pending [list [output_net $inst] $inversions]
            } elseif {[is_inverter $inst]} {
                lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
            }
        }
    }
    list $scan_inputs $ports
}

set flops {}
set plain_left 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        lappend flops $inst
    } elseif {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        incr plain_left
    }
}
check [expr {$plain_left == 0}] "every flop is a scan flop ($plain_left plain flops left)"

set chains [expr {[llength [bits scan_in]]}]
check [expr {$chains == $scan_clk_chains + 1}] "$chains scan chains"
set visited {}
set next_in_chain {}
for {set index 0} {$index < $chains} {incr index} {
    set expected_clock [expr {$index == $scan_cfg_chain ? "cfg_clk" : "clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set ok 1
    set previous ""
    while {$ok} {
        if {$net eq "NULL"} {
            set ok 0
            puts "  chain $index breaks after [expr {$previous eq {} ? {its input} : [plain [$previous getName]]}]"
            break
        }
        lassign [reached $net] scan_inputs ports
        if {[lsearch -exact -index 0 $ports "scan_out\[$index\]"] >= 0 && [llength $scan_inputs] == 0} {
            if {[lindex $ports [lsearch -exact -index 0 $ports "scan_out\[$index\]"] 1] % 2} {
                set ok 0
                puts "  chain $index arrives inverted at scan_out\[$index\]"
            }
            break
        }
        if {[llength $scan_inputs] != 1} {
            set ok 0
            puts "  chain $index forks or stops after $length flops ([llength $scan_inputs] scan inputs reached)"
            break
        }
        lassign [lindex $scan_inputs 0] flop inversions
        if {$inversions % 2} {
            set ok 0
            puts "  chain $index is inverted before [plain [$flop getName]]"
        }
        if {[dict exists $visited $flop]} {
            set ok 0
            puts "  chain $index meets [plain [$flop getName]] a second time"
            break
        }
        dict set visited $flop $index
        if {$previous ne ""} {
            dict set next_in_chain $previous $flop
        }
        if {[clock_port [$flop findITerm CLK]] ne $expected_clock} {
            set ok 0
            puts "  chain $index holds [plain [$flop getName]] on [clock_port [$flop findITerm CLK]]"
        }
        incr length
        set previous $flop
        set net [[$flop findITerm Q] getNet]
    }
    check [expr {$ok && $length > 0}] "chain $index on $expected_clock: $length flops from scan_in\[$index\] to scan_out\[$index\]"
}
check [expr {[dict size $visited] == [llength $flops]}] "every scan flop in exactly one chain ([dict size $visited] of [llength $flops])"

# A flop whose output feeds only the data pin of one other flop on its own clock (the first stage of a
# synchroniser) must be followed by that flop, so that its output reaches nothing else and no chain ends on it.
set broken 0
foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
            && [[[lindex $loads 0] getMTerm] getName] eq "D"
            && [is_scan_flop [[lindex $loads 0] getInst]]
            && [clock_port [[[lindex $loads 0] getInst] findITerm CLK]] eq [clock_port [$flop findITerm CLK]]} {
        set stage [[lindex $loads 0] getInst]
        if {![dict exists $next_in_chain $flop] || [dict get $next_in_chain $flop] ne $stage} {
            incr broken
            if {$broken <= 5} {
                puts "  [plain [$flop getName]] is not followed by [plain [$stage getName]]"
            }
        }
    }
}
check [expr {$broken == 0}] "synchroniser stages stay together in their chains ($broken apart)"

# Scan enable tree
set enable_pins 0
set inverted_pins 0
set fanout_over 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop $inst]} {
            incr enable_pins
            if {$inversions % 2} {
                incr inverted_pins
            }
        } elseif {[is_buffer $inst]} {
            lappend pending [list [output_net $inst] $inversions]
        } elseif {[is_inverter $inst]} {
            lappend pending [list [output_net $inst] [expr {$inversions + 1}]]
        }
    }
    if {$loads > 8} {
        incr fanout_over
    }
}
check [expr {$enable_pins == [llength $flops] && $inverted_pins == 0}] \
    "scan_en reaches every scan flop ($enable_pins of [llength $flops], $inverted_pins inverted)"
check [expr {$fanout_over == 0}] "scan_en buffer tree keeps a fanout of 8 ($fanout_over nets over)"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
