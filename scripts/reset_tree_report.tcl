# Core reset distribution of a routed lph: levels, cells, wire lengths and the arrival spread at its pins
#
# Walks the distribution from the test-mode bypass behind the core reset synchroniser, and times the
# release edge from the synchroniser's clock pin to every reset pin at one corner.

source $::env(CHECK_SETTINGS)
set corner $::env(CHECK_CORNER)
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set libs [expr {$corner eq "slow" ? $slow_libs : $corner eq "fast" ? $fast_libs : $typ_libs}]
foreach lib $libs {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc wire_um {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    expr {[$wire getLength] / double($::dbu)}
}

set release [$block findInst {u_core_reset_sync.release_n$_DFF_PN0_}]
set bypass ""
foreach iterm [[[$release findITerm Q] getNet] getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
        set bypass [$iterm getInst]
    }
}
if {$release eq "NULL" || $bypass eq ""} {
    error "no core reset synchroniser or bypass"
}

# Levels below the bypass, through buffers
set level 0
set nets [list [[$bypass findITerm X] getNet]]
set pins {}
while {[llength $nets]} {
    set next {}
    set cells {}
    set lengths {}
    foreach net $nets {
        lappend lengths [wire_um $net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_antenna* $master]} {
                continue
            }
            if {[string match sg13g2_buf_* $master]} {
                dict incr cells $master
                lappend next [[$inst findITerm X] getNet]
            } else {
                lappend pins $iterm
            }
        }
    }
    set sorted [lsort -real $lengths]
    puts [format "level %d: %d net(s), wire %.0f to %.0f um, driving %s" $level [llength $nets] \
        [lindex $sorted 0] [lindex $sorted end] [expr {[dict size $cells] ? $cells : "reset pins"}]]
    set nets $next
    incr level
}
puts "reset pins: [llength $pins]"

# Arrival of the release at every reset pin
set arrivals {}
foreach iterm $pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
        error "no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
}
set sorted [lsort -real $arrivals]
puts [format "%s: release arrival at the reset pins %.3f to %.3f ns, spread %.3f ns" $corner \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
report_check_types -recovery -removal -digits 3

# Recovery and removal at the distribution's pins alone
set pin_names [lmap iterm $pins { get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }]
report_checks -path_delay max -to [get_pins $pin_names] -group_path_count 1 -format end -digits 3
report_checks -path_delay min -to [get_pins $pin_names] -group_path_count 1 -format end -digits 3
