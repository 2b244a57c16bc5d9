# lph placement, scan chains and first timing

source flow/lph_120/settings.tcl
set out $build/place
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/pdn/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tie cells
# Synthesis ties the reset pin of every flop without a reset to one tie-high cell (8,500 pins), so each pin
# gets its own tie cell beside it instead of a buffer tree.
repair_tie_fanout

# SRAM read data
# The SRAM's Liberty limits A_DOUT to 6.4e-14 pF, which no load can meet, so a repair buffer on the pin
# cures nothing and only lengthens the read path. The nets stay as synthesis made them, from the pin
# straight to the capture flop below it.
set read_nets 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[regexp {^A_DOUT\[} [[$iterm getMTerm] getName]]} {
            [$iterm getNet] setDoNotTouch 1
            incr read_nets
        }
    }
}
puts "kept $read_nets SRAM read nets unbuffered"

# Gap blockages
# The inner gaps of the middle row carry the LUM buses down to the lane band, so they are kept free of
# cells. The other gaps are open to cells: nothing crosses the north row, and only the port nets cross
# the south row.
set middle_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        dict lappend middle_boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set middle_row_y [tcl::mathfunc::min {*}[dict keys $middle_boxes]]
set core_box [$block getCoreArea]
set boxes [lsort -integer -index 0 [dict get $middle_boxes $middle_row_y]]
for {set index 1} {$index < [llength $boxes]} {incr index} {
    set blockage [odb::dbBlockage_create $block [lindex $boxes [expr {$index - 1}] 1] $middle_row_y \
        [lindex $boxes $index 0] [lindex $boxes $index 2]]
    $blockage setMaxDensity 0
}

# North channel
# At 8.333 ns the placer pulled lane logic into the channel under the LUM row, next to the capture
# registers, and left 340 um wires down the middle row's gaps (lane 11 at -1.30 ns at global route). A
# soft blockage holds the channel west of the pocket to 30% and sends that logic to the lane band.
set lum_bottom [$core_box yMax]
set lum_east 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "R0" && [$box yMax] == [$core_box yMax]} {
        set lum_bottom [expr {min($lum_bottom, [$box yMin])}]
        set lum_east [expr {max($lum_east, [$box xMax])}]
    }
}
set channel [odb::dbBlockage_create $block [$core_box xMin] [lindex $boxes end 2] \
    [expr {$lum_east + round($sram_halo * $dbu)}] $lum_bottom]
$channel setMaxDensity $north_channel_density
$channel setSoft

# North-east pocket
# The pocket between LUM2 and the turned LUM3, with the middle row's east gap below it, takes two whole
# lanes in a fence. Any other logic there talks to the lane band across the middle row, whose gaps then
# run out of vertical tracks. Without the east gap the pocket alone was 87% full after placement.
set core [$block getCoreArea]
set lum_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R270"} {
            set turned_box $box
        } elseif {[$box yMax] == [$core yMax]} {
            lappend lum_boxes [$box xMax]
        }
        if {[$inst getOrient] eq "R0" && [$box yMax] < [$core yMax]} {
            set middle_top [$box yMax]
            set middle_bottom [$box yMin]
            if {![info exists middle_east] || [$box xMax] > $middle_east} {
                set middle_east [$box xMax]
            }
        }
    }
}
set halo [expr {round($sram_halo * $dbu)}]
set pocket_x0 [expr {[tcl::mathfunc::max {*}$lum_boxes] + $halo}]
set pocket_x1 [expr {[$turned_box xMin] - $halo - round(20 * $dbu)}]
set pocket_y0 [expr {$middle_top + $halo}]
set pocket_y1 [$core yMax]
set region [odb::dbRegion_create $block pocket]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $pocket_x0 $pocket_y0 $pocket_x1 $pocket_y1
odb::dbBox_create $region [expr {$middle_east + $halo}] [expr {$middle_bottom - $halo}] $pocket_x1 $pocket_y0
set group [odb::dbGroup_create $region pocket_lanes]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\[(\d+)\]\.} [string map {\\ {}} [$inst getName]] -> lane] && $lane in $pocket_lanes} {
        $group addInst $inst
        incr members
    }
}
puts [format "pocket fence (%.1f, %.1f) to (%.1f, %.1f) um with %d cells of lanes %s" \
    [expr {$pocket_x0 / double($dbu)}] [expr {$pocket_y0 / double($dbu)}] [expr {$pocket_x1 / double($dbu)}] \
    [expr {$pocket_y1 / double($dbu)}] $members $pocket_lanes]

# First global placement
set_opt_config {*}$::env(PNR_REPAIR_OPTIONS)
global_placement -density $place_density

# Clock domain of each scan flop
# Walks from the clock pin through clock gates, buffers and inverters to the clock port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set clock_input [$inst findITerm CLK]
        if {$clock_input eq "NULL"} {
            set clock_input [$inst findITerm A]
        }
        if {$clock_input eq "NULL"} {
            return ""
        }
        set net [$clock_input getNet]
    }
    return ""
}

set flops {}
set clock_of {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $scan_flop} {
        set domain [clock_port [$inst findITerm CLK]]
        if {$domain ni {clk cfg_clk}} {
            error "scan flop [$inst getName] is clocked from '$domain'"
        }
        dict set clock_of $inst $domain
        lappend flops $inst
    }
}

# Flops that must stay together
# A flop whose output feeds only the data pin of one other flop (a synchroniser's first stage, or a plain
# delay stage) is followed by that flop in its chain. Its output then reaches nothing but the next stage,
# and no chain ends on the first stage of a synchroniser.
set successor {}
set predecessor {}
foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        continue
    }
    set load [lindex $loads 0]
    set next [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [[$next getMaster] getName] eq $scan_flop
            && $next ne $flop && [dict get $clock_of $next] eq [dict get $clock_of $flop]} {
        dict set successor $flop $next
        dict set predecessor $next $flop
    }
}

# Units are runs of flops that stay together, placed by their first flop.
set units {clk {} cfg_clk {}}
foreach flop $flops {
    if {[dict exists $predecessor $flop]} {
        continue
    }
    set members [list $flop]
    set member $flop
    while {[dict exists $successor $member]} {
        set member [dict get $successor $member]
        lappend members $member
    }
    lassign [$flop getLocation] x y
    dict lappend units [dict get $clock_of $flop] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members]
}
set grouped 0
foreach domain {clk cfg_clk} {
    foreach unit [dict get $units $domain] {
        incr grouped [llength [lindex $unit 2]]
    }
}
if {$grouped != [llength $flops]} {
    error "scan flops in a loop of direct connections: [llength $flops] flops, $grouped in units"
}

# Serpentine order within a strip, in bands of $scan_band um from the south edge up.
proc serpentine {units} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set band [expr {int($y / $::scan_band)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $unit]
    }
    lmap entry [lsort -real -index 1 [lsort -integer -index 0 $keyed]] { lindex $entry 2 }
}

# Chain ends
# Each chain starts on the single flop nearest its scan_in pin and ends on the single flop nearest its
# scan_out pin. Both ports are timed in functional mode too, so these are port registers, which must
# sit by their pins and keep to the tree's mean arrival.
proc take_nearest_unit {pin domain} {
    lassign [[$::block findBTerm $pin] getFirstPinLocation] found pin_x pin_y
    set units [dict get $::units $domain]
    set best ""
    set best_distance 0
    set position 0
    foreach unit $units {
        lassign $unit x y members
        set distance [expr {abs($x * $::dbu - $pin_x) + abs($y * $::dbu - $pin_y)}]
        if {[llength $members] == 1 && ($best eq "" || $distance < $best_distance)} {
            set best $position
            set best_distance $distance
        }
        incr position
    }
    dict set ::units $domain [lreplace $units $best $best]
    puts [format "%s takes a flop %.0f um away" $pin [expr {$best_distance / double($::dbu)}]]
    lindex $units $best
}

set chain_starts {}
set chain_ends {}
for {set index 0} {$index <= $scan_clk_chains} {incr index} {
    set domain [expr {$index == $scan_cfg_chain ? "cfg_clk" : "clk"}]
    dict set chain_starts $index [take_nearest_unit "scan_in\[$index\]" $domain]
    dict set chain_ends $index [take_nearest_unit "scan_out\[$index\]" $domain]
}

# The clk flops fall into vertical strips of equal flop count, one chain each, west to east.
set clk_units [lsort -real -index 0 [dict get $units clk]]
set clk_flops 0
foreach unit $clk_units {
    incr clk_flops [llength [lindex $unit 2]]
}
set chains {}
set strip {}
set filled 0
set chain 0
foreach unit $clk_units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$chain < $scan_clk_chains - 1 && $filled >= ($chain + 1) * $clk_flops / double($scan_clk_chains)} {
        lappend chains [serpentine $strip]
        set strip {}
        incr chain
    }
}
lappend chains [serpentine $strip]
if {[llength $chains] != $scan_clk_chains} {
    error "made [llength $chains] clk chains instead of $scan_clk_chains"
}
lappend chains [serpentine [dict get $units cfg_clk]]
for {set index 0} {$index < [llength $chains]} {incr index} {
    lset chains $index [concat [list [dict get $chain_starts $index]] [lindex $chains $index] \
        [list [dict get $chain_ends $index]]]
}

# Removes a net that nothing reads any more, with its driver and whatever only fed that driver.
proc remove_unloaded {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        remove_unloaded $input
    }
}

# Stitching
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $out/scan_chains.rpt w]
puts $report "chain clock flops first last"
for {set index 0} {$index < [llength $chains]} {incr index} {
    set units_of_chain [lindex $chains $index]
    set domain [expr {$index == $scan_cfg_chain ? "cfg_clk" : "clk"}]
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$index"]
        $input connect $net
    }
    set members {}
    foreach unit $units_of_chain {
        lappend members {*}[lindex $unit 2]
    }
    foreach flop $members {
        [$flop findITerm SCD] connect $net
        [$flop findITerm SCE] connect $scan_enable
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_[$flop getName]"]
            $q connect $net
        }
    }

    # The scan output leaves its tied-off driver for the last flop of the chain.
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    remove_unloaded $tied
    puts $report [format "%d %s %d %s %s" $index $domain [llength $members] \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report

# Timing-driven placement and repair
global_placement -timing_driven -incremental -density $place_density
# The DEF reader refuses a blockage that is both soft and partial, and the channel's work is done.
odb::dbBlockage_destroy $channel
estimate_parasitics -placement
buffer_ports
repair_design

# Core reset tree
# Repair had strung the core reset through a chain of up to 35 buffers. The release is instead spread by a
# tree built like a clock branch: every sink sits the same number of levels below the reset synchroniser's
# output, at most eight to a buffer, so that every flop leaves reset in the same cycle with margin to
# spare. The first buffer stands at the test-mode bypass, the others at the middle of their groups. The
# tree's nets are kept from later repair.
proc reset_loads {net} {
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend buffers $inst
            lassign [reset_loads [[$inst findITerm X] getNet]] more_buffers more_sinks
            lappend buffers {*}$more_buffers
            lappend sinks {*}$more_sinks
        } else {
            lappend sinks $iterm
        }
    }
    list $buffers $sinks
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Splits a list of {x y iterm} into a number of groups of near-equal size, by halves of the longer extent.
proc reset_groups {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {([llength $sorted] * $first + $count - 1) / $count}]
    concat [reset_groups [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [reset_groups [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc reset_branch {points level} {
    global reset_levels reset_count block dbu
    if {$level == $reset_levels} {
        set loads [lmap point $points { lindex $point 2 }]
        set master $::reset_leaf_cell
    } else {
        # Each group below holds as many sinks as a subtree of the next level can take, so that the
        # leaves drive nearly eight pins each.
        set below [expr {8 ** ($reset_levels - $level)}]
        set groups [reset_groups $points [expr {min(8, ([llength $points] + $below - 1) / $below)}]]
        set loads [lmap group $groups { reset_branch $group [expr {$level + 1}] }]
        set master [expr {$level == 0 ? $::reset_root_cell : $::reset_branch_cell}]
    }
    set x 0
    set y 0
    foreach load $loads {
        lassign [pin_xy $load] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    if {$level == 0} {
        lassign $::reset_root_xy x y
    }
    set name reset_tree_${level}_[incr reset_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach load $loads {
        $load connect $net
    }
    lappend ::reset_nets [$net getName]
    return [$buffer findITerm A]
}

set release [$block findInst {u_core_reset_sync.release_n$_DFF_PN0_}]
if {$release eq "NULL"} {
    error "no core reset synchroniser"
}
set bypass ""
foreach iterm [[[$release findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        set bypass [$iterm getInst]
    }
}
if {$bypass eq ""} {
    error "no test-mode bypass behind the core reset synchroniser"
}
set reset_root [[$bypass findITerm X] getNet]
set reset_root_xy [pin_xy [$bypass findITerm X]]
lassign [reset_loads $reset_root] old_buffers reset_sinks
set points {}
foreach sink $reset_sinks {
    lappend points [list {*}[pin_xy $sink] $sink]
    $sink disconnect
}
foreach buffer $old_buffers {
    set net [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
set reset_levels 0
for {set reach 8} {$reach < [llength $points]} {set reach [expr {$reach * 8}]} {
    incr reset_levels
}
set reset_count 0
set reset_nets [list [$reset_root getName]]
set top [reset_branch $points 0]
$top connect $reset_root
puts [format "core reset tree: %d sinks, %d buffers removed, %d added on %d levels" \
    [llength $points] [llength $old_buffers] $reset_count [expr {$reset_levels + 1}]]
foreach name $reset_nets {
    [$block findNet $name] setDoNotTouch 1
}

detailed_placement
check_placement
write_db $out/$design.odb
write_def $out/$design.def

# Timing at slow, with derates and uncertainty
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/setup.rpt

# SRAM read paths, from each SRAM's clock to its capture flops
set sram_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend sram_names [$inst getName]
    }
}
report_checks -path_delay max -from [get_cells $sram_names] -group_path_count 10 \
    -fields {slew capacitance fanout} > $out/sram_read.rpt
report_checks -path_delay max -from [get_cells $sram_names] -endpoint_path_count 1 -group_path_count 1000 \
    -format end > $out/sram_read_end.rpt

# Global route for congestion
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -from [get_cells $sram_names] -group_path_count 10 > $out/sram_read_groute.rpt
