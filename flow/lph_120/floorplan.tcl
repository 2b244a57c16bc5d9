# lph floorplan: outline, SRAM rows, pins and scan flops

source flow/lph_120/settings.tcl
set out $build/floorplan
file mkdir $out

# Libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth/$design.v
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Tracks
# The kit's own tracks miss the cells' pin grid, so every layer gets the site's x step and the row's y step,
# started at the first row.
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set track_x_offset [expr {fmod($row_x / double($dbu), $track_x_pitch)}]
set track_y_offset [expr {fmod($row_y / double($dbu), $track_y_pitch)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch \
        -x_offset $track_x_offset -y_offset $track_y_offset
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

# SRAMs by master and wrapper name
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
if {[llength $srams] != 10} {
    error "expected 10 instances of $sram_master, found [llength $srams]"
}

proc find_sram {wrapper} {
    set path [dict get $::sram_wrappers $wrapper].
    set found {}
    foreach inst $::srams {
        if {[string first $path [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "wrapper $wrapper matches [llength $found] SRAMs"
    }
    return [lindex $found 0]
}

# Snap to the site and row grid so that cut rows end cleanly.
proc snap_x {x} {
    expr {$::core_x0 + floor(($x - $::core_x0) / 0.48) * 0.48}
}
proc snap_y {y} {
    expr {$::core_y0 + floor(($y - $::core_y0) / 3.78) * 3.78}
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# LUM0 to LUM2 against the north edge, and LUM3 turned R270 into the north-east corner, facing west
proc place_sram_oriented {wrapper x y orient} {
    set inst [find_sram $wrapper]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "SRAM %s %s at (%.2f, %.2f) to (%.2f, %.2f)" $wrapper $orient \
        [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
        [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set lum_y [expr {$core_y1 - $sram_height}]
set turned_x [snap_x [expr {$core_x1 - $sram_height}]]
set x $core_x0
foreach wrapper $lum_row {
    place_sram_oriented $wrapper [snap_x $x] $lum_y R0
    set x [expr {$x + $sram_width + $lum_gap}]
}
place_sram_oriented $turned_sram $turned_x [expr {$core_y1 - $sram_width}] R270

# Middle row facing south, under the channel of the LUM pin registers
set middle_y [snap_y [expr {$lum_y - $north_channel - $sram_height}]]
set middle_gap [expr {($turned_x - $turned_channel - $core_x0 - 3 * $sram_width) / 4.0}]
set x [expr {$core_x0 + $middle_gap}]
foreach wrapper $middle_row {
    place_sram_oriented $wrapper [snap_x $x] $middle_y R0
    set x [expr {$x + $sram_width + $middle_gap}]
}

# South row flipped against the south edge, facing north into the lane band. Its gaps take the spine's
# pins, so only the port nets pass between its SRAMs.
set south_gap [expr {($core_width - 3 * $sram_width) / 4.0}]
set pin_spans {}
set left $core_x0
set x [expr {$core_x0 + $south_gap}]
foreach wrapper $lowest_row {
    set sram_x [snap_x $x]
    place_sram_oriented $wrapper $sram_x $core_y0 MX
    lappend pin_spans [expr {$left + $pin_inset}] [expr {$sram_x - $pin_inset}]
    set left [expr {$sram_x + $sram_width}]
    set x [expr {$x + $sram_width + $south_gap}]
}
lappend pin_spans [expr {$left + $pin_inset}] [expr {$core_x1 - $pin_inset}]
set lane_band_bottom [expr {$core_y0 + $sram_height + $sram_halo}]
set lane_band_top [expr {$middle_y - $sram_halo}]
puts [format "middle gap %.1f um, south gap %.1f um, lane band %.1f um high" \
    $middle_gap $south_gap [expr {$lane_band_top - $lane_band_bottom}]]

# Halos
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# South pins
# Lanes run west to east, each lane's pixel byte then its code byte, and the control groups follow with
# the clock last. Every pin stands in a gap of the south row, because no wire can pass under its SRAMs.
proc bus_bits {name} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            lappend bits $index
        }
    }
    lmap index [lsort -integer $bits] { format "%s\[%d\]" $name $index }
}

set control_pins [list pix_valid pix_ready pix_sol code_valid code_ready code_sol]
lappend control_pins {*}[bus_bits code_block] {*}[bus_bits code_slot]
lappend control_pins reg_req reg_we {*}[bus_bits reg_addr] {*}[bus_bits reg_wdata]
lappend control_pins reg_ack reg_err {*}[bus_bits reg_rdata]
lappend control_pins scan_en test_mode {*}[bus_bits scan_in] {*}[bus_bits scan_out]
lappend control_pins rst_n cfg_rst_n cfg_clk clk
set lanes [expr {[llength [bus_bits pix_data]] / 8}]
set south_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend south_pins "pix_data\[[expr {8 * $lane + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend south_pins "code_data\[[expr {8 * $lane + $bit}]\]"
    }
}
lappend south_pins {*}$control_pins

# The pins fill the south row's gaps in order at one pitch, on whole tracks.
set span_total 0.0
foreach {x0 x1} $pin_spans {
    set span_total [expr {$span_total + $x1 - $x0}]
}
set pin_pitch [expr {floor($span_total / [llength $south_pins] / 0.48) * 0.48}]
if {$pin_pitch < 0.96} {
    error "[llength $south_pins] south pins need [expr {0.96 * [llength $south_pins]}] um of gaps, the gaps have $span_total"
}
set index 0
foreach {x0 x1} $pin_spans {
    set x [expr {$x0 + $pin_pitch / 2.0}]
    while {$x + $pin_pitch / 2.0 <= $x1 && $index < [llength $south_pins]} {
        place_pin -pin_name [lindex $south_pins $index] -layer $south_pin_layer -force_to_die_boundary \
            -location [list $x 0]
        set x [expr {$x + $pin_pitch}]
        incr index
    }
}
if {$index != [llength $south_pins]} {
    error "placed $index of [llength $south_pins] south pins"
}
puts [format "%d south pins at a %.2f um pitch" $index $pin_pitch]

# Chain pins
# Each east output sits at the height of its west input, in the middle of the lane band.
set chain_pins [list strobe {*}[lmap bit {0 1 2} { format "slot\[%d\]" $bit }] \
    {*}[lmap bit {0 1 2} { format "index\[%d\]" $bit }] overflow]
set chain_y0 [expr {($lane_band_bottom + $lane_band_top) / 2.0 - [llength $chain_pins] * $chain_pin_pitch / 2.0}]
set y $chain_y0
foreach pin $chain_pins {
    place_pin -pin_name chain_w_$pin -layer $side_pin_layer -force_to_die_boundary -location [list 0 $y]
    place_pin -pin_name chain_e_$pin -layer $side_pin_layer -force_to_die_boundary -location [list $die_width $y]
    set y [expr {$y + $chain_pin_pitch}]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}

# Scan flops
# Each plain flop becomes its scan twin in place, keeping its name and connections. The scan pins stay
# open until the chains are stitched after the first global placement.
set scan_master [[ord::get_db] findMaster $scan_flop]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    incr swapped
}

# SRAM capture registers
# Each A_DOUT is captured by a flop placed right below its pin and fixed there, because the read path
# leaves about 0.4 ns for wire, skew and derate. Even bits take the first row under the halo, odd bits the
# second, since the pins stand 11.24 um apart and a scan flop is 18.24 um wide.
proc row_at {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y} {
            return $row
        }
    }
    return ""
}

set captured 0
foreach sram $srams {
    lassign [$sram getLocation] sram_x sram_y
    set first_row_y [expr {$sram_y - round(($sram_halo + 3.78) * $dbu)}]
    foreach iterm [$sram getITerms] {
        if {![regexp {^A_DOUT\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
                lappend loads $load
            }
        }
        set flop [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"
                || [[$flop getMaster] getName] ne $scan_flop} {
            error "[$sram getName]/A_DOUT\[$bit\] does not drive exactly one flop"
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        set width [[$flop getMaster] getWidth]
        set site [expr {round(0.48 * $dbu)}]
        set pitch [expr {round(3.78 * $dbu)}]
        set halo [expr {round($sram_halo * $dbu)}]
        switch [$sram getOrient] {
            R270 {
                # The turned SRAM's pins face west, one per 11.24 um, so one column of flops takes them,
                # each in the row at its pin.
                set x [expr {[[$sram getBBox] xMin] - $halo - $width}]
                set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
                set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $pitch) * $pitch}]
            }
            MX {
                set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
                set y [expr {[[$sram getBBox] yMax] + $halo + ($bit % 2) * $pitch}]
                set y [expr {[$core yMin] + (($y - [$core yMin] + $pitch - 1) / $pitch) * $pitch}]
            }
            default {
                set x [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
                set y [expr {$first_row_y - ($bit % 2) * $pitch}]
                set y [expr {[$core yMin] + (($y - [$core yMin]) / $pitch) * $pitch}]
            }
        }
        set row [row_at $y]
        if {$row eq ""} {
            error "no row at [expr {$y / double($dbu)}] um under [$sram getName]"
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr captured
    }
}
puts "placed $captured capture registers at their SRAM pins"

# Output registers
# A south output must leave the block within 1.31 ns of its register's clock, and the pins no longer
# stand under their lanes, so each output register is fixed in its pin's gap, in the rows just above the
# south edge and as near its pin as the rows allow. The scan outputs are left to the chain ends.
proc row_under {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} {
        continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$pin_box yMin] != [[$block getDieArea] yMin]} {
        continue
    }
    lappend outputs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $bterm]
}
set site [expr {round(0.48 * $dbu)}]
set row_pitch [expr {round(3.78 * $dbu)}]
set first_row_y [$core yMin]
set reach [expr {round(40 * $dbu)}]
set next_free {}
set registered 0
set unregistered {}
foreach entry [lsort -integer -index 0 $outputs] {
    lassign $entry pin_x bterm
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || [[$driver getInst] getMaster] ne $scan_master || [[$driver getMTerm] getName] ne "Q"} {
        lappend unregistered [$bterm getName]
        continue
    }
    set flop [$driver getInst]
    set width [[$flop getMaster] getWidth]
    set target [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
    set done 0
    for {set level 0} {$level < 24 && !$done} {incr level} {
        set free [expr {[dict exists $next_free $level] ? [dict get $next_free $level] : 0}]
        set y [expr {$first_row_y + $level * $row_pitch}]
        set row [row_under $pin_x $y]
        if {$row eq ""} {
            continue
        }
        set row_box [$row getBBox]
        set x [expr {min(max($target, $free), [$row_box xMax] - $width)}]
        set x [expr {max($x, [$row_box xMin])}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
        if {$x >= $free && $x >= [$row_box xMin] && abs($x - $target) <= $reach} {
            $flop setOrient [$row getOrient]
            $flop setLocation $x $y
            $flop setPlacementStatus FIRM
            dict set next_free $level [expr {$x + $width}]
            incr registered
            set done 1
        }
    }
    if {!$done} {
        error "no room for the output register of [$bterm getName] near its pin"
    }
}
puts "placed $registered output registers at their pins; outputs without a register of their own: [llength $unregistered] ($unregistered)"

# Starting utilization
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * ($core_y1 - $core_y0)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]
set report [open $out/floorplan.rpt w]
puts $report [format "scan flops      %d" $swapped]
puts $report [format "cell area       %.0f um2" $cell_area]
puts $report [format "SRAM area       %.0f um2" $sram_area]
puts $report [format "core area       %.0f um2" $core_area]
puts $report [format "utilization     %.2f %%" $utilization]
puts $report [format "middle gap      %.1f um" $middle_gap]
puts $report [format "south gap       %.1f um" $south_gap]
puts $report [format "lane band       %.1f um" [expr {$lane_band_top - $lane_band_bottom}]]
close $report
puts [format "starting utilization %.2f%% (%d scan flops, cell area %.0f um2)" $utilization $swapped $cell_area]

write_db $out/$design.odb
write_def $out/$design.def
