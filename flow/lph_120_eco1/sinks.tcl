# lph release 2.1: the core reset distribution's sinks and the free sites of the routed release 2.0 block
#
# Writes, for the planning script, the pins that the core reset tree drives below the test-mode bypass, the
# tree's present buffers, the SRAMs' outlines and the rows with the sites that cells other than fill take.

source flow/lph_120/settings.tcl
set out $build/eco
file mkdir $out

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Buffers and sinks below a net, through buffers only
proc reset_loads {net} {
    set buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::antenna_cell} {
            continue
        }
        if {[string match sg13g2_buf_* $master]} {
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
set root [[$bypass findITerm X] getNet]
lassign [reset_loads $root] buffers sinks

set file [open $out/sinks.txt w]
lassign [pin_xy [$bypass findITerm X]] x y
puts $file "die [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]"
puts $file "bypass [$bypass getName] [$root getName] [um $x] [um $y]"
foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    set in [[$buffer findITerm A] getNet]
    set outnet [[$buffer findITerm X] getNet]
    puts $file "buffer [$buffer getName] [[$buffer getMaster] getName] [um $x] [um $y] [$in getName] [$outnet getName]"
}
set count 0
foreach sink $sinks {
    lassign [pin_xy $sink] x y
    set inst [$sink getInst]
    puts $file "sink [$inst getName] [[$sink getMTerm] getName] [[$inst getMaster] getName] [um $x] [um $y] [[$sink getNet] getName]"
    incr count
}
# The test-mode port's net, whose loads include the bypasses' selects
set test_mode [$block findNet test_mode]
if {$test_mode eq "NULL" || [llength [$test_mode getBTerms]] != 1} {
    error "no test_mode port net"
}
set bterm [lindex [$test_mode getBTerms] 0]
lassign [[lindex [$bterm getBPins] 0] getBBox] pin_box
set box [[lindex [$bterm getBPins] 0] getBBox]
puts $file "testmode [$test_mode getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]"
foreach iterm [$test_mode getITerms] {
    set inst [$iterm getInst]
    lassign [pin_xy $iterm] x y
    puts $file "testload [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [um $x] [um $y]"
}
# Loads of the nets that take repeater chains
set chains [open $::env(ECO_REPEATERS) r]
set chain_nets {}
while {[gets $chains line] >= 0} {
    set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
    if {[lindex $fields 0] eq "" || [string index [lindex $fields 0] 0] eq "#"} {
        continue
    }
    if {[lindex $fields 0] ni $chain_nets} {
        lappend chain_nets [lindex $fields 0]
    }
}
close $chains
foreach name $chain_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name for a repeater chain"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lassign [pin_xy $iterm] x y
        puts $file "chainpin $name [expr {[$iterm isOutputSignal] ? "driver" : "load"}] [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [um $x] [um $y]"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        puts $file "sram [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $file "fence [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $file
puts "core reset: [llength $buffers] buffers, $count sinks below [$root getName]"

# Rows and the sites that standing cells take; fill cells count as free
set file [open $out/rows.txt w]
set row_of [dict create]
set index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    puts $file "row $index [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um [$site getWidth]] [$row getOrient]"
    dict set row_of [$box yMin] $index
    incr index
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![string match CORE* [$master getType]]} {
        continue
    }
    if {[lsearch -exact $fill_cells [$master getName]] >= 0} {
        continue
    }
    set box [$inst getBBox]
    puts $file "cell [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $file
