# lph release 2.1: the core reset distribution, as an ECO on the routed release 2.0 database
#
# The plan (scripts/reset_plan.py) names the release tree's buffers to remove, and the new cells with their
# sites, which release 2.0 leaves free. Every other cell keeps its place and size. The new cells are held at
# their planned sizes, and only the distribution's nets are routed again: every other net is held under
# dont_touch, the clock tree first. The upper nets take a double-width, double-spacing rule where their
# global routes keep within the detour bound with it.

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
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(CROSSTALK_ESTIMATE)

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

# The plan
set removed {}
set inputs {}
set cells {}
set nets {}
set input {}
set plan [open $::env(ECO_PLAN) r]
while {[gets $plan line] >= 0} {
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        "#" - "" {}
        remove { lappend removed [lindex $fields 1] }
        cell { lappend cells [lrange $fields 1 end] }
        input { lappend inputs [lrange $fields 1 end] }
        net { lappend nets [lrange $fields 1 end] }
        default { error "unread plan line: $line" }
    }
}
close $plan

# Removal of the release tree: its buffers, their nets and the antenna diodes on those nets
set removed_names {}
set old_nets {}
foreach name $removed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "plan removes $name, which the database does not hold"
    }
    $inst setDoNotTouch 0
    [[$inst findITerm A] getNet] setDoNotTouch 0
    set net [[$inst findITerm X] getNet]
    $net setDoNotTouch 0
    lappend old_nets $net
}
foreach net $old_nets {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
            lappend removed_names [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
}
foreach name $removed {
    set inst [$block findInst $name]
    lappend removed_names $name
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    foreach iterm [$net getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $net
}

# New cells on their planned sites
set new_insts {}
foreach cell $cells {
    lassign $cell name master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend new_insts $inst
}
# Nets that the release drives into the new cells: the bypass's output and the test-mode port's net
set new_nets {}
foreach entry $inputs {
    lassign $entry cell_name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "plan input $net_name not found"
    }
    $net setDoNotTouch 0
    [[$block findInst $cell_name] findITerm A] connect $net
    if {$net ni $new_nets} {
        lappend new_nets $net
    }
    if {[string match *_root $cell_name]} {
        set root_net $net
    }
}
foreach entry $nets {
    set loads [lassign $entry name driver]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    [[$block findInst $driver] findITerm X] connect $net
    foreach load $loads {
        set at [string last / $load]
        set inst [$block findInst [string range $load 0 [expr {$at - 1}]]]
        if {$inst eq "NULL"} {
            error "plan load $load not found"
        }
        set iterm [$inst findITerm [string range $load [expr {$at + 1}] end]]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    lappend new_nets $net
}
foreach entry $inputs {
    lassign $entry cell_name net_name shared
    if {$shared eq "shared"} {
        continue
    }
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [[$inst getMaster] getName] ne $antenna_cell && [$inst getName] ne $cell_name} {
            error "$net_name still drives [$inst getName] beside $cell_name"
        }
    }
}
global_connect
check_placement -verbose
puts [format "reset distribution: %d cells removed (%d buffers), %d added, %d nets new or rewired" \
    [llength $removed_names] [llength $removed] [llength $new_insts] [llength $new_nets]]

# Every reset pin at the same depth below the bypass, every cell within its fanout
proc depth_below {net depth} {
    set depths {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $::antenna_cell} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match reset21_* [$inst getName]]} {
            lappend depths {*}[depth_below [[$inst findITerm X] getNet] [expr {$depth + 1}]]
        } else {
            lappend depths $depth
        }
    }
    return $depths
}
set depths [lsort -unique -integer [depth_below $root_net 0]]
set sinks [llength [depth_below $root_net 0]]
puts "reset pins: $sinks, depth below the bypass: $depths"
if {[llength $depths] != 1} {
    error "reset pins at unequal depths: $depths"
}

# Sizes held through any later repair
foreach inst $new_insts {
    $inst setDoNotTouch 1
}

# Upper nets: double width and spacing where their global routes stay within the bound
set upper {}
foreach net $new_nets {
    set name [$net getName]
    if {[string match reset21_root_net $name] || [string match reset21_arm* $name] || [string match reset21_tm_* $name]
        || [string match xtalk21_* $name]} {
        lappend upper $net
    }
}
create_ndr -name reset21_wide -spacing {*2} -width {*2}

# Every other net is held.
set held 0
foreach net [$block getNets] {
    if {$net ni $new_nets && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        incr held
    }
    if {$net ni $new_nets && [$net getWire] ne "NULL"} {
        $net setWireType FIXED
    }
}
foreach net $upper {
    assign_ndr -ndr reset21_wide -net [$net getName]
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# Crosstalk of the distribution's nets at global route
set figures [crosstalk::figures]
set worst 0.0
foreach net $new_nets {
    set name [$net getName]
    if {[dict exists $figures $name]} {
        set share [dict get $figures $name]
        set worst [expr {max($worst, $share)}]
        puts [format "crosstalk at global route: %-24s %.3f" $name $share]
    } else {
        puts "crosstalk at global route: $name no figure"
    }
}
puts [format "crosstalk at global route: worst %.3f of the supply, threshold %.2f" $worst [crosstalk::threshold]]
write_db $out/${design}_global.odb

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $out/route_drc.rpt

# Where the held wiring leaves violations, the signal nets beside them are let go, and routed again;
# clock nets stay held.
proc violation_nets {report} {
    set names {}
    set handle [open $report r]
    while {[gets $handle line] >= 0} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            lappend names $name
        }
    }
    close $handle
    lsort -unique $names
}
set released {}
set narrowed {}
for {set round 1} {$round <= 3 && [file size $out/route_drc.rpt] > 0} {incr round} {
    set let_go 0
    set narrow 0
    global_route -start_incremental
    foreach name [violation_nets $out/route_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        # The wide rule gives way where the distribution's own nets meet.
        if {$net in $new_nets} {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
                lappend narrowed $name
                incr narrow
            }
            continue
        }
        if {[$net getSigType] eq "CLOCK" || [$net getWireType] ne "FIXED" || [string match clknet_* $name]} {
            continue
        }
        $net setWireType ROUTED
        lappend released $name
        incr let_go
    }
    puts "route round $round: $let_go net(s) beside violations let go, $narrow net(s) of the distribution narrowed"
    global_route -end_incremental
    if {!$let_go && !$narrow} {
        break
    }
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -output_drc $out/route_drc.rpt
}
if {[file size $out/route_drc.rpt] > 0} {
    error "the route left violations, see $out/route_drc.rpt"
}
check_antennas -report_file $out/antenna.rpt

foreach net [$block getNets] {
    if {$net ni $new_nets} {
        $net setDoNotTouch 0
        if {[$net getWireType] eq "FIXED"} {
            $net setWireType ROUTED
        }
    }
}

# Record of the change
set record [open $out/eco.rpt w]
puts $record "# Written by flow/lph_120_eco1/eco.tcl"
puts $record "cells added [llength $new_insts]"
puts $record "cells removed [llength $removed_names]"
puts $record "nets routed [llength $new_nets]"
puts $record "held nets $held"
puts $record "nets let go beside violations [llength $released]"
puts $record "distribution nets narrowed to the default rule [llength $narrowed]"
puts $record "reset pins $sinks at depth $depths"
foreach inst $new_insts {
    puts $record "added [$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
foreach name $removed_names {
    puts $record "removed $name"
}
foreach net $new_nets {
    puts $record "net [$net getName]"
}
foreach name $released {
    puts $record "released $name"
}
foreach name $narrowed {
    puts $record "narrowed $name"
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
report_check_types -recovery -removal -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
set figures [crosstalk::figures]
foreach net $new_nets {
    set name [$net getName]
    puts [format "crosstalk after the route: %-24s %s" $name \
        [expr {[dict exists $figures $name] ? [format %.3f [dict get $figures $name]] : "no figure"}]]
}
