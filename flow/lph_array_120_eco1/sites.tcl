# lph_array release 2.1: the array's reset and test nets, and the free sites of the routed release 1.0 array

source flow/lph_array/settings.tcl
set out $build/eco
file mkdir $out

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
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

# Nets from each port forward through buffers and inverters
proc follow {net port} {
    global file followed
    set name [$net getName]
    if {[dict exists $followed $name]} {
        return
    }
    dict set followed $name 1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        set bterm [lindex [$net getBTerms] 0]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        puts $file "net $name $port port [$bterm getName] - [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]"
    } else {
        set inst [$driver getInst]
        lassign [pin_xy $driver] x y
        puts $file "net $name $port driver [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]"
    }
    set next {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lassign [pin_xy $iterm] x y
        puts $file "load $name [$inst getName] [[$iterm getMTerm] getName] $master [um $x] [um $y]"
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            lappend next [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        }
    }
    foreach net $next {
        follow $net $port
    }
}

set file [open $out/nets.txt.new w]
puts $file "die [um [[$block getDieArea] xMax]] [um [[$block getDieArea] yMax]]"
set followed [dict create]
foreach port {rst_n cfg_rst_n test_mode scan_en} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no port net $port"
    }
    follow [$bterm getNet] $port
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $file "blockage [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $file
puts "reset and test nets: [dict size $followed]"

# Rows and the sites that standing cells take; fill cells count as free
set file [open $out/rows.txt.new w]
set index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    puts $file "row $index [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [um [[$row getSite] getWidth]] [$row getOrient]"
    incr index
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [lsearch -exact $fill_cells [$master getName]] >= 0} {
        continue
    }
    set box [$inst getBBox]
    puts $file "cell [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $file

# Both lists take their names only once complete
foreach name {nets.txt rows.txt} {
    file rename -force $out/$name.new $out/$name
}
