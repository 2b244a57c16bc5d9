# lph clock trees and timing repair on the built tree

source flow/lph_120/settings.tcl
set out $build/cts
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
read_db $build/place/$design.odb
read_sdc $func_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set clock_net [$block findNet clk]

# SRAM branches
# Every SRAM gets a branch of its own: a root buffer at its clock pin, which also drives A_CLK, then a west
# and an east buffer beside it, and a leaf buffer beside each eight capture registers along the pin edge. The
# capture registers sit two strong stages behind A_CLK, so the SRAM clock leads them by about 0.25 ns at
# slow and 0.12 ns at fast. Strong, lightly loaded stages are used because their delay shrinks least from
# slow to fast, and the A_CLK wire is kept short for the same reason. The tree builder leaves the branch
# nets alone and balances the branch roots against the other registers, delays behind them included.
proc sram_name {inst} {
    set full [string map {\\ {}} [$inst getName]]
    dict for {name wrapper} $::sram_wrappers {
        if {[string first $wrapper. $full] == 0} {
            return $name
        }
    }
    error "no wrapper name for SRAM $full"
}

# Nets and cells get different names, because a SPEF reader takes a net node such as NAME:1 for a pin of
# an instance called NAME.
proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    lappend ::branch_nets $name
    return $net
}

proc new_buffer {master name input output x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc mean_of {insts axis} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [lindex [$inst getLocation] $axis]}]
    }
    expr {$sum / [llength $insts]}
}

set branch_cells {}
set branch_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [sram_name $inst]
    set a_clk [$inst findITerm A_CLK]
    lassign [$a_clk getAvgXY] found pin_x pin_y

    # The pin edge faces south in R0, north in MX and west in R270, and the branch grows away from it.
    switch [$inst getOrient] {
        R0 { lassign {0 -1} out_x out_y }
        MX { lassign {0 1} out_x out_y }
        R270 { lassign {-1 0} out_x out_y }
        default { error "SRAM $name in orientation [$inst getOrient] has no branch plan" }
    }
    set along [expr {$out_x == 0 ? 0 : 1}]

    set captures {}
    foreach iterm [$inst getITerms] {
        if {[regexp {^A_DOUT\[} [[$iterm getMTerm] getName]]} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend captures [list [lindex [[$load getInst] getLocation] $along] [$load getInst]]
                }
            }
        }
    }
    if {[llength $captures] != 64} {
        error "SRAM $name has [llength $captures] capture registers"
    }
    set captures [lmap entry [lsort -integer -index 0 $captures] { lindex $entry 1 }]

    # Capture registers fill the two rows (or the column) outside the halo; the branch stands beyond them.
    set reach [expr {round($sram_halo * $dbu) + 4 * $row_height}]
    set branch_x [expr {$pin_x + $out_x * $reach}]
    set branch_y [expr {$pin_y + $out_y * $reach}]
    set root_net [new_clock_net clknet_${name}]
    $a_clk disconnect
    $a_clk connect $root_net
    lappend branch_cells [new_buffer $sram_branch_root clkbuf_${name}_root $clock_net $root_net $branch_x $branch_y]

    foreach side {west east} half [list [lrange $captures 0 31] [lrange $captures 32 63]] {
        set half_net [new_clock_net clknet_${name}_$side]
        set leaves {}
        for {set group 0} {$group < 4} {incr group} {
            set flops [lrange $half [expr {8 * $group}] [expr {8 * $group + 7}]]
            set leaf_net [new_clock_net clknet_${name}_${side}_$group]
            foreach flop $flops {
                set clock_pin [$flop findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $leaf_net
            }
            set leaf_x [expr {[mean_of $flops 0] + $out_x * 2 * $row_height}]
            set leaf_y [expr {[mean_of $flops 1] + $out_y * 2 * $row_height}]
            lappend leaves [new_buffer $sram_branch_leaf clkbuf_${name}_${side}_$group $half_net $leaf_net $leaf_x $leaf_y]
        }
        lappend branch_cells {*}$leaves
        lappend branch_cells [new_buffer $sram_branch_half clkbuf_${name}_$side $root_net $half_net $branch_x $branch_y]
    }
}
set_dont_touch $branch_cells
set_cts_config -skip_nets $branch_nets
puts "built [llength $branch_cells] buffers on the SRAM branches"

# Trees
# The router's own tree options come from the make include. They bound the skew, because the tree builder
# would otherwise trade skew for slack and break the port and SRAM windows. cfg_clk gets its own tree from
# its own pin.
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size $clock_cluster_size {*}$::env(PNR_CTS_OPTIONS)
report_cts -out_file $out/cts.rpt

# SRAM branch delay
# The pocket lanes' registers come last (2.1 ns at slow) and the SRAM clock pins, which lead their capture
# registers, come first (1.5 ns), so the two ends of the tree stood 0.60 ns apart. A buffer ahead of each
# SRAM branch root moves the SRAM pin and its capture registers later together, which narrows the skew
# and keeps the read lead. It is added after the tree, which would otherwise balance it away.
foreach name [dict keys $sram_wrappers] {
    set root [get_cells clkbuf_${name}_root]
    lassign [[$block findInst clkbuf_${name}_root] getLocation] root_x root_y
    unset_dont_touch $root
    insert_buffer -buffer_cell $sram_branch_delay -load_pins [get_pins -of_objects $root -filter "name == A"] \
        -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
        -buffer_name clkbuf_${name}_delay -net_name clknet_${name}_delay
    set_dont_touch $root
}
set_dont_touch [get_cells clkbuf_*_delay*]

# Constraints on the built tree
# Port budgets count from the mean arrival of the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Repair at slow and fast
# The outputs are one register and a buffer from their pins and cannot take the margin, so they are left
# out of the first round and repaired to their budget in the second. Hold is repaired with a margin
# because the SRAM data and address inputs need about 0.1 ns beyond their Liberty hold at sign-off.
set_opt_config {*}$::env(PNR_REPAIR_OPTIONS)
set_false_path -setup -to [all_outputs]
repair_timing -setup -setup_margin $cts_setup_margin -skip_last_gasp
unset_path_exceptions -setup -to [all_outputs]
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
write_db $out/$design.odb
write_def $out/$design.def

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 1 -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format slack_only -digits 3
    report_clock_latency -scenes $corner -digits 3
}
report_checks -path_delay max -group_path_count 20 -format end > $out/setup_end.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_end.rpt
