# Clock tree targets of the routed lph at one corner

set settings flow/lph/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    set settings $::env(CHECK_SETTINGS)
}
source $settings
set corner $::env(CHECK_CORNER)
set layout_def $build/final/$design.def
if {[info exists ::env(CHECK_DEF)]} {
    set layout_def $::env(CHECK_DEF)
}
set parasitics $build/final/$design.spef
if {[info exists ::env(CHECK_SPEF)]} {
    set parasitics $::env(CHECK_SPEF)
}

# Limits of the specification, in ns
set max_insertion 3.0
set max_skew 0.6
set least_sram_lead 0.1
set most_sram_lead 0.3
set max_port_offset 0.3
if {[info exists ::env(CHECK_MAX_SKEW)]} {
    set max_skew $::env(CHECK_MAX_SKEW)
}

# SRAM lead window
# CHECK_SRAM_LEAD sets the window, CHECK_SRAM_LEAD_CORNERS the corners that it holds at (the lead need only
# be positive at the others), and CHECK_SRAM_LEAD_DERATED=1 judges the lead after derate instead of on
# mean arrivals.
set lead_corners {slow typ fast}
set lead_derated 0
if {[info exists ::env(CHECK_SRAM_LEAD)]} {
    if {[llength $::env(CHECK_SRAM_LEAD)] != 2} {
        error "CHECK_SRAM_LEAD must hold two figures, not '$::env(CHECK_SRAM_LEAD)'"
    }
    lassign $::env(CHECK_SRAM_LEAD) least_sram_lead most_sram_lead
}
if {![string is double -strict $least_sram_lead] || ![string is double -strict $most_sram_lead]
        || $least_sram_lead < 0.0 || $least_sram_lead >= $most_sram_lead} {
    error "SRAM lead window '$least_sram_lead $most_sram_lead' must run from a least lead of 0 or more up to a larger most lead"
}
if {[info exists ::env(CHECK_SRAM_LEAD_CORNERS)]} {
    set lead_corners $::env(CHECK_SRAM_LEAD_CORNERS)
}
foreach lead_corner $lead_corners {
    if {$lead_corner ni {slow typ fast}} {
        error "CHECK_SRAM_LEAD_CORNERS names an unknown corner '$lead_corner'"
    }
}
if {[info exists ::env(CHECK_SRAM_LEAD_DERATED)]} {
    set lead_derated $::env(CHECK_SRAM_LEAD_DERATED)
}
if {$lead_derated ni {0 1}} {
    error "CHECK_SRAM_LEAD_DERATED must be 0 or 1, not '$lead_derated'"
}

set failures 0
proc check {ok text} {
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr ::failures
    }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
switch $corner {
    slow { set libs $slow_libs }
    typ { set libs $typ_libs }
    fast { set libs $fast_libs }
    default { error "unknown corner '$corner'" }
}
foreach lib $libs {
    read_liberty $lib
}
read_def $layout_def
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# Parasitics
# The routed layout is timed with its extracted SPEF. A placed tree may be judged on placement estimates,
# but only when that is asked for by name, so that a missing SPEF can never pass.
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    error "no parasitics at $parasitics"
}
report_worst_slack -max -digits 3

# Arrivals
# A pin's arrival is the mean of its early and late rising arrival, as sign-off measures it, so the
# derates on both sides cancel.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || abs($late) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    list [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}]
}

# Register clock pins of a clock, without macros and clock gates
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq $::sram_master} {
            continue
        }
        if {[string match sg13g2_*lgcp* [get_property $cell ref_name]]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc clock_pin {cell} {
    get_pins -of_objects $cell -filter "name == CLK"
}

set sram_cells [get_cells -hierarchical -filter "ref_name == $sram_master"]
if {[llength $sram_cells] != 10} {
    error "found [llength $sram_cells] SRAMs"
}

# Insertion delay and skew per clock
# The skew of clk spans its registers and the SRAM clock pins together.
set clock_ports {clk cfg_clk}
foreach clock $clock_ports {
    set arrivals {}
    foreach pin [register_pins $clock] {
        dict set arrivals [get_full_name $pin] [arrival $pin]
    }
    if {[dict size $arrivals] == 0} {
        error "clock $clock reaches no register"
    }
    lassign [summary [dict values $arrivals]] earliest latest mean
    set mean_of($clock) $mean
    set arrivals_of($clock) $arrivals
    set sinks [dict values $arrivals]
    if {$clock eq "clk"} {
        foreach sram $sram_cells {
            lappend sinks [arrival [get_pins -of_objects $sram -filter "name == A_CLK"]]
        }
    }
    lassign [summary $sinks] earliest latest
    set ranked [lsort -real -stride 2 -index 1 $arrivals]
    puts [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f ns" \
        $corner $clock [dict size $arrivals] $earliest $latest $mean]
    puts [format "  earliest register %s at %.3f ns, latest %s at %.3f ns" {*}[lrange $ranked 0 1] {*}[lrange $ranked end-1 end]]
    check [expr {$latest <= $max_insertion}] [format "%s %s insertion delay %.3f ns (limit %.1f)" \
        $corner $clock $latest $max_insertion]
    check [expr {$latest - $earliest <= $max_skew}] [format "%s %s skew %.3f ns (limit %.2f)" \
        $corner $clock [expr {$latest - $earliest}] $max_skew]

    # The same sinks with the derates kept: latest late arrival against earliest early arrival
    set lates {}
    set earlies {}
    set pins [register_pins $clock]
    if {$clock eq "clk"} {
        foreach sram $sram_cells {
            lappend pins [get_pins -of_objects $sram -filter "name == A_CLK"]
        }
    }
    foreach pin $pins {
        lappend lates [get_property $pin arrival_max_rise]
        lappend earlies [get_property $pin arrival_min_rise]
    }
    puts [format "FIGURE %s %s skew with derates %.3f ns over %d clock pins (latest late %.3f, earliest early %.3f ns)" \
        $corner $clock [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}] [llength $pins] \
        [tcl::mathfunc::max {*}$lates] [tcl::mathfunc::min {*}$earlies]]
}

# Clock path of a sink pin: the driving pins from the sink back to the clock port, nearest first
proc clock_path {pin} {
    set path {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            if {[llength [get_ports -quiet -of_objects $net]]} {
                return $path
            }
            error "no driver on the clock net of [get_full_name $pin]"
        }
        set cell [get_cells -of_objects $driver]
        # Leads are compared on rising edges, which an inverter would swap.
        if {[string match sg13g2_inv* [get_property $cell ref_name]]} {
            error "inverter [get_full_name $cell] on the clock path of [get_full_name $pin]"
        }
        lappend path $driver
        set pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {![llength $pin]} {
            set pin [get_pins -quiet -of_objects $cell -filter "name == A"]
        }
        if {![llength $pin]} {
            error "[get_full_name $cell] on a clock path has no CLK or A input"
        }
    }
    error "clock path of [get_full_name $pin] is longer than 64 cells"
}

# Derated lead of a capture flop over its SRAM, from the last pin that both clock paths share: least with
# the flop's branch early and the SRAM's late, as the read path sees it, and most the other way round
proc derated_lead {flop_pin sram_pin sram_names} {
    set common ""
    foreach driver [clock_path $flop_pin] {
        if {[get_full_name $driver] in $sram_names} {
            set common $driver
            break
        }
    }
    if {$common eq ""} {
        error "[get_full_name $flop_pin] shares no clock buffer with [get_full_name $sram_pin]"
    }
    set values {}
    foreach pin [list $flop_pin $sram_pin $common] {
        foreach property {arrival_min_rise arrival_max_rise} {
            set value [get_property $pin $property]
            if {![string is double -strict $value] || abs($value) > 1e6} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend values $value
        }
    }
    lassign $values flop_early flop_late sram_early sram_late common_early common_late
    list [expr {($flop_early - $common_early) - ($sram_late - $common_late)}] \
        [expr {($flop_late - $common_late) - ($sram_early - $common_early)}]
}

# SRAM clock lead
# Every capture register behind A_DOUT must see its clock after the SRAM's own A_CLK, within the window at
# the window's corners (0.1 to 0.3 ns at every corner by default).
set lead_basis [expr {$lead_derated ? "after derate" : "on mean arrivals"}]
foreach sram $sram_cells {
    set sram_pin [get_pins -of_objects $sram -filter "name == A_CLK"]
    set sram_clock [arrival $sram_pin]
    if {$lead_derated} {
        set sram_names [lmap driver [clock_path $sram_pin] {get_full_name $driver}]
    }
    set leads {}
    foreach data_pin [get_pins -of_objects $sram -filter "name =~ A_DOUT*"] {
        foreach load [get_pins -of_objects [get_nets -of_objects $data_pin] -filter "direction == input"] {
            set flop [get_cells -of_objects $load]
            if {[get_property $flop ref_name] ni $scan_flop_sizes} {
                error "[get_full_name $data_pin] drives [get_full_name $load], not a capture flop"
            }
            if {$lead_derated} {
                lappend leads {*}[derated_lead [clock_pin $flop] $sram_pin $sram_names]
            } else {
                lappend leads [expr {[arrival [clock_pin $flop]] - $sram_clock}]
            }
        }
    }
    if {[llength $leads] != ($lead_derated ? 128 : 64)} {
        error "[get_full_name $sram] has [expr {$lead_derated ? [llength $leads] / 2 : [llength $leads]}] capture registers"
    }
    lassign [summary $leads] least most
    if {$corner ni $lead_corners} {
        check [expr {$least > 0.0}] \
            [format "%s %s leads its capture registers by %.3f to %.3f ns %s (must be positive)" \
                $corner [get_full_name $sram] $least $most $lead_basis]
    } elseif {$lead_derated} {
        check [expr {$least >= $least_sram_lead && $most <= $most_sram_lead}] \
            [format "%s %s leads its capture registers by %.3f to %.3f ns %s (limits %g to %g)" \
                $corner [get_full_name $sram] $least $most $lead_basis $least_sram_lead $most_sram_lead]
    } else {
        check [expr {$least >= $least_sram_lead && $most <= $most_sram_lead}] \
            [format "%s %s leads its capture registers by %.3f to %.3f ns (limits %g to %g)" \
                $corner [get_full_name $sram] $least $most $least_sram_lead $most_sram_lead]
    }
}

# Port registers
# Registers that an input port reaches, or that reach an output port, through logic alone. The walk stops
# at registers, clock gates and SRAMs.
proc is_stop {cell} {
    set master [get_property $cell ref_name]
    expr {$master eq $::sram_master || [string match sg13g2_*lgcp* $master]}
}

proc port_registers {ports direction} {
    set found {}
    set seen {}
    set front {}
    foreach port [get_ports $ports] {
        set net [get_nets -quiet [get_full_name $port]]
        if {![llength $net]} {
            error "port [get_full_name $port] has no net of its name"
        }
        lappend front $net
    }
    for {set depth 0} {$depth < 40 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set side [expr {$direction eq "in" ? "input" : "output"}]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
                # The port itself shows up among the pins of its net.
                if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
                    continue
                }
                if {[get_property $cell ref_name] in $::scan_flop_sizes} {
                    dict set found [get_full_name $cell] $cell
                } elseif {![is_stop $cell]} {
                    set other [expr {$direction eq "in" ? "output" : "input"}]
                    foreach through [get_pins -quiet -of_objects $cell -filter "direction == $other"] {
                        set through_net [get_nets -quiet -of_objects $through]
                        if {[llength $through_net]} {
                            lappend next $through_net
                        }
                    }
                }
            }
        }
        set front $next
    }
    dict values $found
}

set port_groups {
    clk {
        in {pix_valid pix_sol pix_data[*] code_ready chain_w_*}
        out {pix_ready code_valid code_sol code_data[*] code_block[*] code_slot[*] chain_e_*}
    }
    cfg_clk {
        in {reg_req reg_we reg_addr[*] reg_wdata[*]}
        out {reg_ack reg_err reg_rdata[*]}
    }
}
foreach clock $clock_ports {
    set offsets {}
    foreach direction {in out} {
        foreach cell [port_registers [dict get $port_groups $clock $direction] $direction] {
            # A port may also reach registers of the other clock, through a synchroniser.
            set pin_name [get_full_name [clock_pin $cell]]
            if {[dict exists $arrivals_of($clock) $pin_name]} {
                dict set offsets [get_full_name $cell] [expr {[dict get $arrivals_of($clock) $pin_name] - $mean_of($clock)}]
            }
        }
    }
    if {[dict size $offsets] == 0} {
        error "no port registers found on $clock"
    }
    lassign [summary [dict values $offsets]] least most
    set worst [expr {max(abs($least), abs($most))}]
    check [expr {$worst <= $max_port_offset}] \
        [format "%s %s: %d port registers within %+.3f to %+.3f ns of the mean (limit %.1f)" \
            $corner $clock [dict size $offsets] $least $most $max_port_offset]
}

if {$failures} {
    puts "clock tree check at $corner: $failures FAILED"
    exit 1
}
puts "clock tree check at $corner: all passed"
