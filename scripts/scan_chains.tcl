# Scan chains of a layout, traced from each scan_in pin to its scan_out pin, in the placement stage's
# report format

source flow/lph/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]

# Repair puts buffers, delay cells and inverter pairs on a chain.
proc buffer_outputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

# The scan input pin or scan output pin that a net reaches, through buffers and delay cells
proc reached {net mterm port} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] {
            if {[string match "$port*" [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $mterm} {
                return [list flop [$iterm getInst]]
            }
        }
        lappend nets {*}[buffer_outputs $current]
    }
    return {}
}

proc clock_port {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return ""
}

set report [open $::env(CHAINS_REPORT) w]
puts $report "chain clock flops first last"
set index 0
set status 0
while {[set scan_in [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set hop [reached [$scan_in getNet] SCD scan_out]
    set flops {}
    while {[lindex $hop 0] eq "flop"} {
        set flop [lindex $hop 1]
        if {[llength $flops] > 20000} {
            error "chain $index does not end"
        }
        lappend flops $flop
        set hop [reached [[$flop findITerm Q] getNet] SCD scan_out]
    }
    if {[lindex $hop 0] ne "port" || ![llength $flops]} {
        puts "chain $index: no path from scan_in\[$index\] to a scan output"
        set status 1
        incr index
        continue
    }
    set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
    puts $report "$index $clock [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
    puts "chain $index: $clock, [llength $flops] flops, ends at [lindex $hop 1]"
    incr index
}
close $report
exit $status
