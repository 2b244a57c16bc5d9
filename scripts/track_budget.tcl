# Track budget of an SRAM arrangement, from the synthesized netlist before any placement
#
# Cells get a home point: an SRAM's pin registers at its pins, each lane at its column in the lane band,
# and the rest at the mean of what they connect to. Every net whose points lie on both sides of an SRAM
# row must then pass one of the row's gaps on Metal2 or Metal4, because the SRAMs block Metal1 to Metal4
# and Metal5 runs east to west. The report puts these counts beside the vertical tracks of each gap.

source flow/lph/settings.tcl
set candidate_file $::env(BUDGET_CANDIDATE)
set report_file $::env(BUDGET_REPORT)
source $candidate_file

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(BUDGET_NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Outline and SRAMs
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]

set sram_of_wrapper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach {wrapper path} $sram_wrappers {
        if {[string first "$path." [string map {\\ {}} [$inst getName]]] == 0} {
            dict set sram_of_wrapper $wrapper $inst
        }
    }
}
if {[dict size $sram_of_wrapper] != 10} {
    error "found [dict size $sram_of_wrapper] of 10 SRAMs"
}
foreach {wrapper x y orient} $sram_places {
    set inst [dict get $sram_of_wrapper $wrapper]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# Boxes of the SRAMs and the side that their pins face
set sram_boxes {}
dict for {wrapper inst} $sram_of_wrapper {
    set box [$inst getBBox]
    lappend sram_boxes [list $wrapper [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach a $sram_boxes {
    foreach b $sram_boxes {
        if {[lindex $a 0] ne [lindex $b 0] && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]
                && [lindex $a 2] < [lindex $b 4] && [lindex $b 2] < [lindex $a 4]} {
            error "SRAMs [lindex $a 0] and [lindex $b 0] overlap"
        }
    }
    if {[lindex $a 1] < $core_x0 - 0.01 || [lindex $a 3] > $core_x1 + 0.01
            || [lindex $a 2] < $core_y0 - 0.01 || [lindex $a 4] > $core_y1 + 0.01} {
        error "SRAM [lindex $a 0] leaves the core"
    }
}

# Pins on the south edge in the planned order, spread over the candidate's pin spans
set south_pins {}
foreach lane_index [lsort -integer [lmap b [$block getBTerms] {
        if {[regexp {^pix_data\[(\d+)\]$} [$b getName] -> bit] && $bit % 8 == 0} { expr {$bit / 8} } else { continue } }]] {
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend south_pins "pix_data\[[expr {8 * $lane_index + $bit}]\]"
    }
    for {set bit 0} {$bit < 8} {incr bit} {
        lappend south_pins "code_data\[[expr {8 * $lane_index + $bit}]\]"
    }
}
set lane_count [expr {[llength $south_pins] / 16}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(pix_data|code_data|chain_)} $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend south_pins $name
    }
}
set span_total 0.0
foreach {x0 x1} $pin_spans {
    set span_total [expr {$span_total + $x1 - $x0}]
}
set pitch [expr {$span_total / [llength $south_pins]}]
set point {}
set along 0.0
set index 0
foreach {x0 x1} $pin_spans {
    set x [expr {$x0 + $pitch / 2.0}]
    while {$x < $x1 && $index < [llength $south_pins]} {
        dict set point [lindex $south_pins $index] [list $x 0.0]
        set x [expr {$x + $pitch}]
        incr index
    }
}
if {$index != [llength $south_pins]} {
    error "placed $index of [llength $south_pins] south pins"
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match chain_w_* $name]} {
        dict set point $name [list 0.0 $chain_y]
    } elseif {[string match chain_e_* $name]} {
        dict set point $name [list $die_width $chain_y]
    }
}

# Home points
# Pin registers sit beside the SRAM pin that they drive or read, the rest of an SRAM's wrapper at the
# middle of its pin edge, and each lane at its column.
proc pin_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found x y
    list [um $x] [um $y]
}

proc outward {inst xy distance} {
    set orient [$inst getOrient]
    lassign $xy x y
    switch $orient {
        R0 - MY { return [list $x [expr {$y - $distance}]] }
        MX - R180 { return [list $x [expr {$y + $distance}]] }
        R90 - MXR90 { return [list [expr {$x + $distance}] $y] }
        R270 - MYR90 { return [list [expr {$x - $distance}] $y] }
    }
}

set home {}
set fixed {}
set free {}
dict for {wrapper sram} $sram_of_wrapper {
    set path [string map {. \\.} [dict get $sram_wrappers $wrapper]]
    set edge_x 0.0
    set edge_y 0.0
    set count 0
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"
                || [llength [$net getITerms]] + [llength [$net getBTerms]] > $high_fanout} {
            continue
        }
        set xy [pin_xy $iterm]
        set edge_x [expr {$edge_x + [lindex $xy 0]}]
        set edge_y [expr {$edge_y + [lindex $xy 1]}]
        incr count
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $sram && ![[$inst getMaster] isBlock] && ![dict exists $home $inst]} {
                dict set home $inst [outward $sram $xy 20.0]
            }
        }
    }
    set middle [outward $sram [list [expr {$edge_x / $count}] [expr {$edge_y / $count}]] 40.0]
    dict set sram_middle $wrapper $middle
    dict set wrapper_path $wrapper [dict get $sram_wrappers $wrapper]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $home $inst]} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^g_lane\[(\d+)\]\.} $name -> lane]} {
        dict set home $inst [lane_home $lane]
        continue
    }
    set placed 0
    dict for {wrapper path} $wrapper_path {
        if {[string first "[join [lrange [split $path .] 0 end-1] .]." $name] == 0} {
            dict set home $inst [dict get $sram_middle $wrapper]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend free $inst
        dict set home $inst [list [expr {($core_x0 + $core_x1) / 2.0}] [expr {($core_y0 + $core_y1) / 2.0}]]
    }
}

# Net points: SRAM pins, ports and cell homes; clock, reset and scan enable are left out.
proc net_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend points [pin_xy $iterm]
        } else {
            lappend points [dict get $::home $inst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[dict exists $::point [$bterm getName]]} {
            lappend points [dict get $::point [$bterm getName]]
        }
    }
    return $points
}

set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2 || $pins > $high_fanout} {
        continue
    }
    lappend signal_nets $net
}

# Free cells move to the mean of their neighbours' homes, a few rounds.
set neighbours {}
foreach inst $free {
    set list {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > $high_fanout} {
            continue
        }
        lappend list $net
    }
    dict set neighbours $inst $list
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $free {
        set sx 0.0
        set sy 0.0
        set weight 0.0
        foreach net [dict get $neighbours $inst] {
            foreach xy [net_points $net] {
                set sx [expr {$sx + [lindex $xy 0]}]
                set sy [expr {$sy + [lindex $xy 1]}]
                set weight [expr {$weight + 1.0}]
            }
        }
        if {$weight > 0} {
            dict set home $inst [list [expr {$sx / $weight}] [expr {$sy / $weight}]]
        }
    }
}

# Rows: every distinct SRAM band, cut at its middle
set cuts {}
foreach box $sram_boxes {
    lappend cuts [expr {([lindex $box 2] + [lindex $box 4]) / 2.0}]
}
set cuts [lsort -real -unique [lmap y $cuts { format %.1f $y }]]

set out [open $report_file w]
puts $out "candidate  [file tail $candidate_file]"
puts $out [format "die        %.1f x %.1f um, %d nets counted, %d free cells placed by their neighbours" \
    $die_width $die_height [llength $signal_nets] [llength $free]]
puts $out ""
puts $out [format "%-8s %-22s %9s %8s %8s %8s %8s" cut gap width(um) nets tracks straps use%]
set worst 0.0
foreach cut $cuts {
    # Gaps along the cut
    set blocked {}
    foreach box $sram_boxes {
        if {[lindex $box 2] <= $cut && $cut <= [lindex $box 4]} {
            lappend blocked [list [lindex $box 1] [lindex $box 3] [lindex $box 0]]
        }
    }
    set blocked [lsort -real -index 0 $blocked]
    set gaps {}
    set left $core_x0
    set left_name west
    foreach b $blocked {
        if {[lindex $b 0] > $left + 1.0} {
            lappend gaps [list $left [lindex $b 0] "$left_name|[lindex $b 2]"]
        }
        set left [lindex $b 1]
        set left_name [lindex $b 2]
    }
    if {$core_x1 > $left + 1.0} {
        lappend gaps [list $left $core_x1 "$left_name|east"]
    }

    # Nets across the cut, each through the gap nearest the middle of its span
    set demand {}
    foreach gap $gaps {
        dict set demand [lindex $gap 2] 0
    }
    foreach net $signal_nets {
        set above 0
        set below 0
        set xs {}
        foreach xy [net_points $net] {
            if {[lindex $xy 1] >= $cut} { incr above } else { incr below }
            lappend xs [lindex $xy 0]
        }
        if {!$above || !$below} {
            continue
        }
        set x0 [tcl::mathfunc::min {*}$xs]
        set x1 [tcl::mathfunc::max {*}$xs]
        set middle [expr {($x0 + $x1) / 2.0}]
        set best ""
        set best_distance 1e9
        foreach gap $gaps {
            lassign $gap g0 g1 name
            set inside [expr {$x1 >= $g0 && $x0 <= $g1}]
            set distance [expr {$middle < $g0 ? $g0 - $middle : ($middle > $g1 ? $middle - $g1 : 0.0)}]
            if {!$inside} {
                set distance [expr {$distance + 1e5}]
            }
            if {$distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no gap along the cut at $cut"
        }
        dict incr demand $best
    }

    # Area on each side of the cut against the cells homed there. At the same average fill the placer
    # keeps them apart; a side that is much emptier than the other takes cells from it, whose nets then
    # cross the row as well.
    set free_north [expr {($core_x1 - $core_x0) * ($core_y1 - $cut)}]
    set free_south [expr {($core_x1 - $core_x0) * ($cut - $core_y0)}]
    foreach box $sram_boxes {
        lassign $box name x0 y0 x1 y1
        set width [expr {$x1 - $x0}]
        set free_north [expr {$free_north - $width * max(0.0, $y1 - max($y0, $cut))}]
        set free_south [expr {$free_south - $width * max(0.0, min($y1, $cut) - $y0)}]
    }
    set homed_north 0.0
    set homed_south 0.0
    dict for {inst xy} $home {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[lindex $xy 1] >= $cut} {
            set homed_north [expr {$homed_north + $area}]
        } else {
            set homed_south [expr {$homed_south + $area}]
        }
    }
    puts $out [format "%-8.1f cells homed north %.3f mm2 in %.3f mm2 (%.0f%%), south %.3f mm2 in %.3f mm2 (%.0f%%)" \
        $cut [expr {$homed_north / 1e6}] [expr {$free_north / 1e6}] [expr {100.0 * $homed_north / $free_north}] \
        [expr {$homed_south / 1e6}] [expr {$free_south / 1e6}] [expr {100.0 * $homed_south / $free_south}]]

    # Metal2 and Metal4 tracks of each gap, less the via stacks under the TopMetal1 straps
    foreach gap $gaps {
        lassign $gap g0 g1 name
        set width [expr {$g1 - $g0}]
        set straps [expr {int(floor(($g1 - $core_strap_offset) / $core_strap_pitch)) - int(floor(($g0 - $core_strap_offset) / $core_strap_pitch))}]
        set tracks [expr {2 * int($width / $track_x_pitch) - 2 * $straps * $strap_tracks}]
        set nets [dict get $demand $name]
        set use [expr {$tracks > 0 ? 100.0 * $nets / $tracks : 1e3}]
        set worst [expr {max($worst, $use)}]
        puts $out [format "%-8.1f %-22s %9.1f %8d %8d %8d %8.1f" $cut $name $width $nets $tracks $straps $use]
    }
    puts $out ""
}
puts $out [format "worst gap use %.1f%% of Metal2 and Metal4 tracks" $worst]
close $out
puts [format "track budget: worst gap use %.1f%%, report %s" $worst $report_file]
