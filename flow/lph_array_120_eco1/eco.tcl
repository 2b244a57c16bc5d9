# lph_array release 2.1: repeaters on the array's reset and test nets, as an ECO on the routed release 1.0 array

source flow/lph_array/settings.tcl
if {[info exists ::env(ARRAY_FUNC_SDC)]} {
    set func_sdc $::env(ARRAY_FUNC_SDC)
}
set out $build/eco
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
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(CROSSTALK_ESTIMATE)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Only the changed nets are routed here, so these layers bind them alone. They keep below Metal5, which
# carries the array's clock trunks along the strip, so that no reset or test net runs beside a trunk.
set eco_bottom_layer Metal2
set eco_top_layer Metal4
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Pins that each reset and test port reaches through buffers and inverters, with the number of
# inversions on the way
proc reached {net inversions} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend pins {*}[reached [[$inst findITerm X] getNet] $inversions]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend pins {*}[reached [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        } else {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[expr {$inversions % 2}]"
        }
    }
    return $pins
}
proc port_loads {} {
    set loads [dict create]
    foreach port {rst_n cfg_rst_n test_mode scan_en} {
        dict set loads $port [lsort [reached [[$::block findBTerm $port] getNet] 0]]
    }
    return $loads
}
set loads_before [port_loads]

# Fill comes out here and goes back in the finish stage.
remove_fillers
global_route -start_incremental

# The plan
set cells {}
set connects {}
set nets {}
set plan [open $::env(ECO_PLAN) r]
while {[gets $plan line] >= 0} {
    set fields [split [string trim $line] " "]
    switch -- [lindex $fields 0] {
        "#" - "" {}
        cell { lappend cells [lrange $fields 1 end] }
        connect { lappend connects [lrange $fields 1 end] }
        net { lappend nets [lrange $fields 1 end] }
        default { error "unread plan line: $line" }
    }
}
close $plan

# New cells on their planned sites
set new_insts {}
foreach cell $cells {
    lassign $cell name master x y orient
    if {[$block findInst $name] ne "NULL"} {
        error "$name already stands in the array"
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend new_insts $inst
}

# Release nets that now drive the first repeater of a branch
set changed_nets {}
foreach entry $connects {
    lassign $entry net_name cell_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "plan net $net_name not found"
    }
    [[$block findInst $cell_name] findITerm A] connect $net
    if {$net ni $changed_nets} {
        lappend changed_nets $net
    }
}

# New nets, each driven by a repeater; the far loads and their diodes move onto them
set new_nets {}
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
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            if {$old ni $changed_nets && $old ni $new_nets} {
                lappend changed_nets $old
            }
        }
        $iterm connect $net
    }
    lappend new_nets $net
}
global_connect
check_placement -verbose

# Every port still reaches the same pins, at the same polarity.
set loads_after [port_loads]
foreach port [dict keys $loads_before] {
    if {[dict get $loads_before $port] ne [dict get $loads_after $port]} {
        error "$port reaches other pins after the change: [dict get $loads_after $port]"
    }
    puts "$port: [llength [dict get $loads_after $port]] pins reached, as before"
}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is left unconnected"
        }
    }
}
set routed_nets [concat $changed_nets $new_nets]
puts [format "repeaters: %d cells added, %d release nets rewired, %d nets new" \
    [llength $new_insts] [llength $changed_nets] [llength $new_nets]]

# The rewired nets lose their old wiring, and the new cells keep their size through any later repair.
foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst $new_insts {
    $inst setDoNotTouch 1
}

# Every other net is held.
set held {}
set fixed {}
foreach net [$block getNets] {
    if {$net in $routed_nets || [$net isSpecial]} {
        continue
    }
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
    if {[$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
        $net setWireType FIXED
        lappend fixed $net
    }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer

# Where the held wiring leaves violations, the signal nets beside them are let go and routed again, on the
# array's own layers, since they may have wires on Metal5; clock nets stay held.
proc violation_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set handle [open $report r]
    while {[gets $handle line] >= 0} {
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            lappend names $name
        }
    }
    close $handle
    lsort -unique $names
}
proc violation_count {report} {
    if {![file exists $report]} {
        error "the router wrote no violation report $report"
    }
    set handle [open $report r]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}
set released {}
for {set round 1} {$round <= 3 && [violation_count $out/route_drc.rpt] > 0} {incr round} {
    set let_go 0
    foreach name [violation_nets $out/route_drc.rpt] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net in $routed_nets || [$net getSigType] eq "CLOCK" || $net ni $fixed
            || [$net getWireType] ne "FIXED"} {
            continue
        }
        $net setWireType ROUTED
        lappend released $name
        incr let_go
    }
    puts "route round $round: $let_go net(s) beside violations let go"
    if {!$let_go} {
        break
    }
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
}
set violations [violation_count $out/route_drc.rpt]
puts "detailed route: $violations violation(s) left"
check_antennas -report_file $out/antenna.rpt

foreach net $held {
    $net setDoNotTouch 0
}
foreach net $fixed {
    if {[$net getWireType] eq "FIXED"} {
        $net setWireType ROUTED
    }
}

# Record of the change
set record [open $out/eco.rpt.new w]
puts $record "# Written by flow/lph_array_120_eco1/eco.tcl"
puts $record "cells added [llength $new_insts]"
puts $record "cells removed 0"
puts $record "nets rewired [llength $changed_nets]"
puts $record "nets new [llength $new_nets]"
puts $record "nets held [llength $fixed]"
puts $record "nets let go beside violations [llength $released]"
puts $record "route violations $violations"
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts $record [format "added %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
foreach net $changed_nets {
    puts $record "net [$net getName] rewired"
}
foreach net $new_nets {
    puts $record "net [$net getName] new"
}
foreach name $released {
    puts $record "released $name"
}
close $record

write_db $out/$design.odb.new
write_def $out/$design.def.new

# Timing and the crosstalk estimate of the routed nets on extracted wires. The estimate runs last, because
# the router's sign-off aim stays with the session.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$design.spef.new
read_spef $out/$design.spef.new
foreach scene {slow fast} {
    puts [format "%-5s setup %.3f ns, hold %.3f ns" $scene [worst_slack -max -scene $scene] \
        [worst_slack -min -scene $scene]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

crosstalk::aim
set figures [crosstalk::figures]
foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $port]
    dict for {name share} [crosstalk::figures] {
        if {![dict exists $figures $name] || $share > [dict get $figures $name]} {
            dict set figures $name $share
        }
    }
    set_case_analysis 0 [get_ports $port]
}
set worst 0.0
foreach net $routed_nets {
    set name [$net getName]
    if {[dict exists $figures $name]} {
        set share [dict get $figures $name]
        set worst [expr {max($worst, $share)}]
        puts [format "crosstalk after the route: %-32s %.3f" $name $share]
    } else {
        puts "crosstalk after the route: $name no figure"
    }
}
puts [format "crosstalk after the route: worst %.3f of the supply, threshold %.2f" $worst [crosstalk::threshold]]

# The stage's files take their names only once it has finished
foreach name [list eco.rpt $design.def $design.spef $design.odb] {
    file rename -force $out/$name.new $out/$name
}
