# Crosstalk check of a routed layout: every net that drives an asynchronous reset, a scan enable or a
# test-mode pin, with the router's crosstalk estimate for it
#
# The estimate (the procedures in $CROSSTALK_ESTIMATE) gives each net that it judges a share of the supply
# by which switching neighbours could move it, and a threshold at which the router flags the net. The check
# lists every net between the pins above and their source (port, synchroniser or other register), through
# buffers, inverters and muxes, and fails when any is flagged, when any has no figure, when the router's
# own warning disagrees with the figures, or when the estimate cannot be read. The estimate is read with the
# functional constraints as they stand, in which both test controls are held low and switch nothing, and
# again under the router's sign-off aim, which also judges nets into blocks and data nets by their timing
# windows; a reset net takes the larger figure. Nets held by set_case_analysis are not estimated, so the
# figures of the test controls' nets come from two more estimates under the aim, each with one control's
# case analysis lifted and that control timed as an input. Nets driven
# by tie cells are constants and are counted apart. Clock nets are not estimated either: they are listed
# apart with their routing rule.
#
# Environment: CHECK_ODB, CHECK_SPEF, CHECK_SDC, CHECK_LIBS (Liberty files, slow corner), CHECK_LEVEL (block
# or array), CHECK_REPORT, CHECK_LOG (this session's log), CROSSTALK_ESTIMATE.

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)
source $::env(CROSSTALK_ESTIMATE)

set block [ord::get_db_block]
set level $::env(CHECK_LEVEL)
set test_ports {scan_en test_mode}
foreach port $test_ports {
    if {[llength [get_ports -quiet $port]] != 1} {
        error "no port $port"
    }
}

# Pins by kind. In the block they are the cells' own; at the array top they are the blocks' pins of the
# same signals.
proc pin_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
        switch -- $pin {
            rst_n - cfg_rst_n { return reset }
            scan_en { return scan_enable }
            test_mode { return test_mode }
        }
        return ""
    }
    if {$pin in {RESET_B SET_B}} {
        return reset
    }
    if {$pin eq "SCE" && ([string match sg13g2_sdf* $master] || [string match sg13g2_slgcp* $master])} {
        return scan_enable
    }
    if {$pin eq "S" && [string match sg13g2_mux2* $master]} {
        return select
    }
    return ""
}

proc is_repeater {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master] || [string match sg13g2_mux2_* $master]}
}

proc is_tie {inst} {
    string match sg13g2_tie* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Nets from a pin back to its source, through buffers, inverters, delay cells and muxes
proc trace_back {net kind} {
    global judged
    if {$net eq "NULL" || [$net isSpecial]} {
        return
    }
    set name [$net getName]
    if {[dict exists $judged $name] && $kind in [dict get $judged $name]} {
        return
    }
    dict lappend judged $name $kind
    set driver [driver_of $net]
    if {$driver eq ""} {
        return
    }
    set inst [$driver getInst]
    if {[is_tie $inst]} {
        dict set judged $name tied
        return
    }
    if {![is_repeater $inst]} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            # A mux's select is a test control, its data inputs carry the signal.
            if {$pin eq "S"} {
                trace_back [$iterm getNet] test_mode
            } else {
                trace_back [$iterm getNet] $kind
            }
        }
    }
}

set judged [dict create]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [pin_kind $iterm]
        if {$kind in {reset scan_enable test_mode}} {
            trace_back [$iterm getNet] $kind
        }
    }
}
# The test-mode port's nets forward through buffers and inverters, to whatever pins they reach
proc trace_forward {net kind} {
    global judged
    set name [$net getName]
    if {[dict exists $judged $name] && $kind in [dict get $judged $name]} {
        return
    }
    dict lappend judged $name $kind
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        trace_forward [$out getNet] $kind
                    }
                }
            }
        }
    }
}
foreach port $test_ports {
    set net [[$block findBTerm $port] getNet]
    trace_forward $net [expr {$port eq "scan_en" ? "scan_enable" : "test_mode"}]
}

# Clock nets: from the clock ports through buffers, inverters and clock gates
set clock_nets [dict create]
proc trace_clock {net} {
    global clock_nets
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
        return
    }
    set rule [$net getNonDefaultRule]
    dict set clock_nets [$net getName] [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
            || [string match sg13g2_dlygate* $master]
            || ([string match sg13g2_*lgcp* $master] && $pin eq "CLK")} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} {
                    trace_clock [$out getNet]
                }
            }
        }
    }
}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL"} {
            trace_clock [$bterm getNet]
        }
    }
}
foreach name [dict keys $clock_nets] {
    dict unset judged $name
}

# Tied nets are constants.
set tied {}
foreach name [dict keys $judged] {
    if {"tied" in [dict get $judged $name]} {
        lappend tied $name
        dict unset judged $name
    }
}

# The estimate and the router's own warning on it, with the functional constraints as they stand
set figures [crosstalk::figures]
set threshold [crosstalk::threshold]
lassign [crosstalk::flagged $::env(CHECK_LOG)] warned worst_name worst_warned
set over 0
dict for {name share} $figures {
    if {$share >= $threshold} {
        incr over
    }
}
# The same estimate under the router's sign-off aim, which also judges nets into blocks and data nets
# by their timing windows
crosstalk::aim
set aimed [crosstalk::figures]
# Each test control's nets, with that control's case analysis lifted, under the aim
set control_figures [dict create]
foreach port $test_ports kind {scan_enable test_mode} {
    unset_case_analysis [get_ports $port]
    set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $port]
    dict set control_figures $kind [crosstalk::figures]
    set_case_analysis 0 [get_ports $port]
}
proc figure_of {name kinds} {
    global figures aimed control_figures
    set shares {}
    foreach kind {scan_enable test_mode} {
        if {$kind in $kinds && [dict exists $control_figures $kind $name]} {
            lappend shares [dict get $control_figures $kind $name]
        }
    }
    if {"reset" in $kinds} {
        foreach table [list $figures $aimed] {
            if {[dict exists $table $name]} {
                lappend shares [dict get $table $name]
            }
        }
    }
    if {![llength $shares]} {
        return ""
    }
    tcl::mathfunc::max {*}$shares
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# Written by scripts/check_crosstalk.tcl on $::env(CHECK_ODB) ($level)"
puts $report [format "threshold %.2f of the supply; the router flags %d net(s), the figures hold %d at or over it" \
    $threshold $warned $over]
set faults {}
if {$warned != $over} {
    lappend faults "the router's warning counts $warned flagged net(s), its figures $over"
}
set counts [dict create reset 0 scan_enable 0 test_mode 0]
set flagged 0
set missing 0
set worst 0.0
set worst_net ""
foreach name [lsort [dict keys $judged]] {
    set kinds [join [lsort -unique [dict get $judged $name]] ,]
    foreach kind [lsort -unique [dict get $judged $name]] {
        dict incr counts $kind
    }
    set share [figure_of $name [dict get $judged $name]]
    if {$share ne ""} {
        if {$share > $worst} {
            set worst $share
            set worst_net $name
        }
        if {$share >= $threshold} {
            set state FLAGGED
            incr flagged
        } else {
            set state ok
        }
        puts $report [format "net %-40s %-22s %.3f %s" $name $kinds $share $state]
    } else {
        incr missing
        puts $report [format "net %-40s %-22s none  NO FIGURE" $name $kinds]
    }
}
dict for {name rule} $clock_nets {
    puts $report [format "clock %-40s not estimated, routing rule %s" $name $rule]
}
set rules [lsort -unique [dict values $clock_nets]]
puts $report [format "judged nets: %d reset, %d scan enable, %d test mode; %d flagged, %d without a figure; worst %.3f on %s" \
    [dict get $counts reset] [dict get $counts scan_enable] [dict get $counts test_mode] $flagged $missing \
    $worst $worst_net]
puts $report "clock nets: [dict size $clock_nets], not estimated, routing rules: $rules"
puts $report "tied nets: [llength $tied], constants driven by tie cells, not judged"
foreach kind {reset scan_enable test_mode} {
    set bad 0
    set none 0
    foreach name [dict keys $judged] {
        if {$kind ni [dict get $judged $name]} {
            continue
        }
        set share [figure_of $name [dict get $judged $name]]
        if {$share eq ""} {
            incr none
        } elseif {$share >= $threshold} {
            incr bad
        }
    }
    puts $report [format "%s %s nets: %d flagged, %d without a figure" \
        [expr {$bad || $none ? "FAIL" : "PASS"}] $kind $bad $none]
}
if {[dict size $judged] == 0} {
    lappend faults "no net judged"
}
if {$flagged} {
    lappend faults "$flagged net(s) flagged"
}
if {$missing} {
    lappend faults "$missing net(s) without a figure"
}
foreach fault $faults {
    puts $report "fault: $fault"
}
puts $report [expr {[llength $faults] ? "FAIL crosstalk check" : "PASS crosstalk check"}]
close $report
puts [exec grep -E {^(threshold|judged|clock nets|tied|PASS|FAIL|fault)} $::env(CHECK_REPORT)]
if {[llength $faults]} {
    exit 1
}
