# lph release 1.1: functional ECO on the routed release 1.0 database
#
# The patch names the changed registers' new fan-in cones, in terms of the release's own cells and nets
# wherever these carry the same function. Every release cell keeps its place; the new cells go into free
# sites beside their fan-in, the new flops hang on leaf buffers of their own clock and join a scan chain
# of that clock, and only the nets that changed are routed again.

source flow/lph/settings.tcl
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
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fill comes out here and goes back in the finish stage.
remove_fillers
global_route -start_incremental

# Names
proc plain {name} {
    string map {\\ {}} $name
}

proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

set inst_of [dict create]
foreach inst [$block getInsts] {
    dict set inst_of [plain [$inst getName]] $inst
}

set new_insts {}
set touched_nets [dict create]
set cell_count 0
set net_count 0

proc new_inst {master name} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "could not create $master $name"
    }
    lappend ::new_insts $inst
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "could not create net $name"
    }
    return $net
}

proc touch {net} {
    dict set ::touched_nets [$net getName] $net
}

proc is_buffer {inst} {
    regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]
}

proc is_diode {iterm} {
    string equal [[[$iterm getInst] getMaster] getName] $::antenna_cell
}

# Signal loads of a net, antenna diodes left out
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_diode $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc sinks_of {net} {
    llength [loads_of $net]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets of the patch's new gates, by their name in the new netlist
set patch_nets [dict create]
set patch_net_names [dict create]
proc patch_net {name} {
    if {![dict exists $::patch_nets $name]} {
        set net [new_net eco1_net_[incr ::net_count]]
        dict set ::patch_nets $name $net
        dict set ::patch_net_names [$net getName] 1
    }
    dict get $::patch_nets $name
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net eco1_net_[incr ::net_count]]
        $iterm connect $net
    }
    return $net
}

# Net for a reference of the patch. A port with its own input buffer is read behind the buffer.
set ties [dict create]
set inverted [dict create]
proc reference_net {reference} {
    lassign $reference kind value pin
    switch $kind {
        new {
            return [patch_net $value]
        }
        cell {
            if {![dict exists $::inst_of $value]} {
                error "the patch reads $value/$pin, which the layout lacks"
            }
            set inst [dict get $::inst_of $value]
            set net [pin_net $inst $pin]
            if {$pin eq "Q" && [llength [$net getBTerms]]} {
                # An output register drives its pin alone, so new loads read Q_N through an inverter of their own.
                if {![dict exists $::inverted $value]} {
                    set inverter [new_inst sg13g2_inv_1 eco1_cell_[incr ::cell_count]]
                    [$inverter findITerm A] connect [pin_net $inst Q_N]
                    set net [new_net eco1_net_[incr ::net_count]]
                    [$inverter findITerm Y] connect $net
                    dict set ::inverted $value $net
                }
                return [dict get $::inverted $value]
            }
            return $net
        }
        port {
            set net [[$::block findBTerm $value] getNet]
            set loads [loads_of $net]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                return [[[[lindex $loads 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        const {
            set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set inst [new_inst $master eco1_tie_[incr ::cell_count]]
            set net [new_net eco1_net_[incr ::net_count]]
            [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
            return $net
        }
    }
    error "unknown reference $reference"
}

# Registers added by the patch, as scan flops
set scan_twin [dict create $plain_flop $scan_flop]
set added_flops {}
foreach entry $eco_sequential {
    lassign $entry name master added inputs outputs
    if {!$added} {
        continue
    }
    if {![dict exists $scan_twin $master]} {
        error "no scan flop for the added $master $name"
    }
    set inst [new_inst [dict get $scan_twin $master] [escaped $name]]
    dict set inst_of $name $inst
    lappend added_flops $inst
    # Q keeps the register's own net name; other outputs get a net when something reads them.
    foreach {pin net_name} $outputs {
        if {$pin eq "Q" && [$block findNet [escaped $net_name]] eq "NULL"} {
            [$inst findITerm $pin] connect [new_net [escaped $net_name]]
        }
    }
}

# Cone cells
set gate_of [dict create]
foreach gate $eco_gates {
    lassign $gate name master pins
    dict set gate_of $name [new_inst $master eco1_cell_[incr cell_count]]
}
foreach gate $eco_gates {
    lassign $gate name master pins
    set inst [dict get $gate_of $name]
    foreach {pin reference} $pins {
        set net [reference_net $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
}

# Register inputs; the clock of an added flop waits for the tree step
set released {}
set clock_of [dict create]
foreach entry $eco_sequential {
    lassign $entry name master added inputs outputs
    set inst [dict get $inst_of $name]
    foreach {pin reference} $inputs {
        if {$pin eq "CLK"} {
            if {!$added} {
                error "the patch moves $name to another clock"
            }
            dict set clock_of $name $reference
            continue
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend released $old
            touch $old
        }
        set net [reference_net $reference]
        $iterm connect $net
        touch $net
    }
}

# Dead logic
# Cells whose output lost its last load go, with their diodes, back to the registers and ports.
set removed_cells 0
set removed_names {}
while {[llength $released]} {
    set net [lindex $released end]
    set released [lrange $released 0 end-1]
    if {[llength [$net getBTerms]] || [llength [loads_of $net]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
        continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {dfrbp|slgcp|lgcp|dll} [$master getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend released $input_net
            touch $input_net
        }
    }
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            lappend removed_names [plain [[$iterm getInst] getName]]
            odb::dbInst_destroy [$iterm getInst]
            incr removed_cells
        }
    }
    lappend removed_names [plain [$inst getName]]
    dict unset touched_nets [$net getName]
    dict unset inst_of [plain [$inst getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_cells
}

# Starting places
# Each new cell starts at the mean place of the cells it connects to, settled over a few rounds, and is
# legalized into free sites. Wide nets, such as resets, would pull every cell toward their source, so
# they are left out.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set place_of [dict create]
foreach inst $new_insts {
    dict set place_of $inst ""
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 9} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $place_of $other_inst]} {
                    set at [dict get $place_of $other_inst]
                    if {$at eq ""} {
                        continue
                    }
                } else {
                    set at [centre $other_inst]
                }
                set sum_x [expr {$sum_x + [lindex $at 0]}]
                set sum_y [expr {$sum_y + [lindex $at 1]}]
                incr count
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
        }
        if {$count} {
            dict set place_of $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $new_insts {
    set at [dict get $place_of $inst]
    if {$at eq ""} {
        error "new cell [$inst getName] connects to nothing placed"
    }
    $inst setLocation {*}$at
    $inst setPlacementStatus PLACED
}

proc legalize_new_cells {} {
    set standing {}
    foreach inst [$::block getInsts] {
        if {$inst ni $::new_insts && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend standing $inst
        }
    }
    set before [lmap inst $::new_insts { $inst getLocation }]
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    set moves {}
    foreach inst $::new_insts at $before {
        lassign $at x y
        lassign [$inst getLocation] new_x new_y
        lappend moves [list [expr {abs($new_x - $x) + abs($new_y - $y)}] [$inst getName] $at [list $new_x $new_y]]
    }
    foreach move [lrange [lsort -integer -decreasing -index 0 $moves] 0 4] {
        puts "legalized: $move"
    }
}

global_connect
legalize_new_cells

# Taps
# A new load of a release net moves to the nearest buffered copy of that net with room under the fanout
# limit of 8, so that a reset or a select fanned out by the release's repair keeps its tree.
proc copies_of {net} {
    set found [list $net]
    set index 0
    while {$index < [llength $found] && [llength $found] < 400} {
        foreach iterm [loads_of [lindex $found $index]] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] && $inst ni $::new_insts} {
                lappend found [[$inst findITerm X] getNet]
            }
        }
        incr index
    }
    return $found
}

proc driver_place {net} {
    set driver [driver_of $net]
    if {$driver ne ""} {
        return [centre [$driver getInst]]
    }
    lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
    list $x $y
}

set retapped 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [dict exists $patch_net_names [$net getName]]} {
            continue
        }
        set copies [copies_of $net]
        if {[llength $copies] == 1 && [sinks_of $net] <= 8} {
            continue
        }
        set at [centre $inst]
        set best ""
        foreach copy $copies {
            if {[sinks_of $copy] >= 8 && $copy ne $net} {
                continue
            }
            set gap [distance $at [driver_place $copy]]
            if {$best eq "" || $gap < $best_gap} {
                set best $copy
                set best_gap $gap
            }
        }
        if {$best ne "" && $best ne $net} {
            $iterm disconnect
            $iterm connect $best
            touch $best
            incr retapped
        }
    }
}
puts "new loads moved to buffered copies: $retapped"

# Release flops nearest a place, with their distance
proc flops_near {at count} {
    set found {}
    foreach inst $::release_flops {
        lappend found [list [distance $at [centre $inst]] $inst]
    }
    lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]
}

set release_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_flop_sizes && $inst ni $added_flops} {
        lappend release_flops $inst
    }
}

# Clock
# The source of a clock net: its port, or the clock gate whose output it is, found up through the tree.
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            return [list cell [plain [$inst getName]] [[$driver getMTerm] getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    error "clock net [$net getName] has no source within 40 stages"
}

# Release flops by the source of their clock, read once
set source_of_leaf [dict create]
set flops_of_source [dict create]
foreach inst $release_flops {
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $source_of_leaf [$leaf getName]]} {
        dict set source_of_leaf [$leaf getName] [clock_source $leaf]
    }
    dict lappend flops_of_source [dict get $source_of_leaf [$leaf getName]] $inst
}

proc same_clock_near {source at} {
    set found {}
    foreach inst [dict get $::flops_of_source $source] {
        lappend found [list [distance $at [centre $inst]] $inst]
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

# An added flop takes the nearest leaf net of its own clock with a free place under the fanout limit of 8.
set clock_joins {}
set new_leaves {}
foreach inst $added_flops {
    set name [plain [$inst getName]]
    set wanted [dict get $clock_of $name]
    if {[lindex $wanted 0] eq "port"} {
        set wanted [list port [lindex $wanted 1]]
    }
    if {![dict exists $flops_of_source $wanted]} {
        error "no release flop is clocked from $wanted"
    }
    set near [lrange [same_clock_near $wanted [centre $inst]] 0 63]
    set chosen ""
    foreach entry $new_leaves {
        lassign $entry leaf source at
        if {$source eq $wanted && [sinks_of $leaf] < 8 && [distance $at [centre $inst]] < 200 * $dbu} {
            set chosen $leaf
            break
        }
    }
    foreach flop $near {
        if {$chosen ne ""} {
            break
        }
        set leaf [[$flop findITerm CLK] getNet]
        if {[sinks_of $leaf] < 8} {
            set chosen $leaf
            break
        }
    }
    if {$chosen eq ""} {
        # No room nearby: a new leaf buffer beside the nearest full leaf, on that leaf's parent.
        foreach flop $near {
            set leaf [[$flop findITerm CLK] getNet]
            set leaf_driver [[driver_of $leaf] getInst]
            set parent [[$leaf_driver findITerm A] getNet]
            if {[sinks_of $parent] >= 8} {
                continue
            }
            set buffer [new_inst [[$leaf_driver getMaster] getName] eco1_clkbuf_[incr cell_count]]
            [$buffer findITerm A] connect $parent
            set chosen [new_net eco1_clknet_[incr net_count]]
            $chosen setSigType CLOCK
            [$buffer findITerm X] connect $chosen
            $buffer setLocation {*}[centre $inst]
            $buffer setPlacementStatus PLACED
            lappend new_leaves [list $chosen $wanted [centre $inst]]
            touch $parent
            break
        }
    }
    if {$chosen eq ""} {
        error "no leaf of $wanted with room near $name"
    }
    [$inst findITerm CLK] connect $chosen
    touch $chosen
    lappend clock_joins "$name [$chosen getName]"
}

# Scan
# The added flops of one clock join the chain of the nearest release flop of that clock, right after it,
# in nearest-neighbour order. Each takes the scan enable of the nearest release flop with room.
proc scan_successor {flop} {
    set net [[$flop findITerm Q] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [loads_of $net] {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[regexp {^sg13g2_(buf|dlygate|inv)} [[[$iterm getInst] getMaster] getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net $next
    }
    return ""
}

set by_clock [dict create]
foreach inst $added_flops {
    dict lappend by_clock [clock_source [[$inst findITerm CLK] getNet]] $inst
}
set chain_joins {}
set new_enables {}
dict for {source flops} $by_clock {
    set mean_x 0
    set mean_y 0
    foreach inst $flops {
        lassign [centre $inst] x y
        incr mean_x $x
        incr mean_y $y
    }
    set mean [list [expr {$mean_x / [llength $flops]}] [expr {$mean_y / [llength $flops]}]]
    set after ""
    foreach candidate [lrange [same_clock_near $source $mean] 0 199] {
        if {[scan_successor $candidate] ne ""} {
            set after $candidate
            break
        }
    }
    if {$after eq ""} {
        error "no chain of $source near the added flops"
    }
    set successor [scan_successor $after]
    set feed [$successor getNet]
    set order {}
    set left $flops
    set at [centre $after]
    while {[llength $left]} {
        set best ""
        foreach inst $left {
            set gap [distance $at [centre $inst]]
            if {$best eq "" || $gap < $best_gap} {
                set best $inst
                set best_gap $gap
            }
        }
        lappend order $best
        set left [lsearch -all -inline -exact -not $left $best]
        set at [centre $best]
    }
    $successor disconnect
    touch $feed
    foreach inst $order {
        [$inst findITerm SCD] connect $feed
        set feed [pin_net $inst Q]
        touch $feed
    }
    $successor connect $feed
    lappend chain_joins "[plain [$after getName]] -> [llength $order] added flops of $source -> [plain [[$successor getInst] getName]]"

    foreach inst $order {
        set chosen ""
        foreach entry $new_enables {
            lassign $entry enable at
            if {[sinks_of $enable] < 8 && [distance $at [centre $inst]] < 200 * $dbu} {
                set chosen $enable
                break
            }
        }
        set near [lmap pair [flops_near [centre $inst] 100] { lindex $pair 1 }]
        foreach flop $near {
            if {$chosen ne ""} {
                break
            }
            set enable [[$flop findITerm SCE] getNet]
            if {[sinks_of $enable] < 8} {
                set chosen $enable
            }
        }
        # No room nearby: a new buffer beside the flop, on the net that feeds the nearest enable buffer.
        foreach flop $near {
            if {$chosen ne ""} {
                break
            }
            set parent [[$flop findITerm SCE] getNet]
            for {set level 0} {$level < 6} {incr level} {
                set enable_driver [driver_of $parent]
                if {$enable_driver eq "" || ![is_buffer [$enable_driver getInst]]} {
                    set parent ""
                    break
                }
                set parent [[[$enable_driver getInst] findITerm A] getNet]
                if {[sinks_of $parent] < 8} {
                    break
                }
            }
            if {$parent eq "" || [sinks_of $parent] >= 8} {
                continue
            }
            set buffer [new_inst sg13g2_buf_2 eco1_scanbuf_[incr cell_count]]
            [$buffer findITerm A] connect $parent
            set chosen [new_net eco1_net_[incr net_count]]
            [$buffer findITerm X] connect $chosen
            $buffer setLocation {*}[centre $inst]
            $buffer setPlacementStatus PLACED
            lappend new_enables [list $chosen [centre $inst]]
            touch $parent
        }
        if {$chosen eq ""} {
            error "no scan enable with room near [$inst getName]"
        }
        [$inst findITerm SCE] connect $chosen
        touch $chosen
    }
}

# Legal places for the clock and scan buffers
global_connect
legalize_new_cells

# Repair of the new logic
# Release cells and the nets the patch did not touch are held, so that only new cells are sized and only
# new or touched nets are buffered.
foreach inst [$block getInsts] {
    if {$inst ni $new_insts} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![string match eco1_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
estimate_parasitics -placement
set_opt_config {*}$::env(PNR_REPAIR_OPTIONS)
repair_design -slew_margin $eco_electrical_margin -cap_margin $eco_electrical_margin
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
set new_insts {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    } else {
        lappend new_insts $inst
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    } else {
        touch $net
    }
}
# The repair may have removed nets that the patch touched.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        dict unset touched_nets $name
    } else {
        dict set touched_nets $name $net
    }
}
legalize_new_cells
check_placement

# Routing of the changed nets only
foreach net [dict values $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $out/route_drc.rpt
check_antennas -report_file $out/antenna.rpt

# Record of the change
set record [open $out/eco.rpt w]
puts $record "cells added [llength $new_insts]"
puts $record "cells removed $removed_cells"
puts $record "nets rerouted [dict size $touched_nets]"
foreach line $chain_joins {
    puts $record "chain $line"
}
foreach line $clock_joins {
    puts $record "clock $line"
}
foreach inst $new_insts {
    puts $record "added [plain [$inst getName]] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed_names {
    puts $record "removed $name"
}
foreach name [lsort [dict keys $touched_nets]] {
    puts $record "net $name"
}
close $record

write_db $out/$design.odb
write_def $out/$design.def

extract_parasitics -ext_model_file $rc_rules
write_spef $out/$design.spef
read_spef $out/$design.spef
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco1_*]] -group_path_count 5 \
    -format end > $out/setup_patch.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_end.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
