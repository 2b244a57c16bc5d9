# Flat timing of lph_array with the routed lph blocks

source flow/lph/settings.tcl
set step $::env(FLAT_CORNER)
set view flat
if {[info exists ::env(FLAT_VIEW)]} {
    set view $::env(FLAT_VIEW)
}
set out build/flat
if {[info exists ::env(FLAT_OUT)]} {
    set out $::env(FLAT_OUT)
}
file mkdir $out

set hop_names {
    "array west to u_lph0"
    "u_lph0 to u_lph1"
    "u_lph1 to u_lph2"
    "u_lph2 to array east"
}
set port_figures {inputs_setup inputs_hold outputs_setup outputs_hold}

# Open items
# A miss listed in signoff/pending under its key is reported as open. A listed key whose check passes
# fails, so that the row is removed.
set pending_keys {}
if {[file exists signoff/pending]} {
    set pending_file [open signoff/pending]
    foreach line [split [read $pending_file] "\n"] {
        if {[regexp {^\s*([^#\s]\S*)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $pending_file
}

set report_name flat_$step
if {$view eq "views"} {
    set report_name flat_${step}_views
}
set report [open $out/$report_name.rpt w]
proc say {text} {
    puts $text
    puts $::report $text
}

set failures 0
proc check {ok text {key ""}} {
    set listed [expr {$key ne "" && $key in $::pending_keys}]
    if {$ok && $listed} {
        say "FAIL $text (passes, but $key is still listed in signoff/pending)"
        incr ::failures
    } elseif {$ok} {
        say "PASS $text"
    } elseif {$listed} {
        say "OPEN $text (listed in signoff/pending as $key)"
    } else {
        say "FAIL $text"
        incr ::failures
    }
}

# Verdict over both corners
# Each corner is timed in a run of its own, and this step judges the two together.
if {$step eq "verdict"} {
    foreach corner {slow fast} {
        foreach file [list flat_$corner flat_${corner}_views] {
            set channel [open $out/$file.txt]
            set figures($file) {}
            foreach line [split [read $channel] "\n"] {
                if {[string trim $line] eq ""} {
                    continue
                }
                if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
                    error "$out/$file.txt: unreadable line '$line'"
                }
                dict set figures($file) {*}$line
            }
            close $channel
        }
        set figures($corner) $figures(flat_$corner)
    }

    say "Flat timing of lph_array, func mode, in ns"
    say [format "%-22s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    set slow $figures(slow)
    set fast $figures(fast)
    say [format "%-22s %10.3f %12.3f %10.3f %12.3f" slow [dict get $slow setup_wns] [dict get $slow setup_tns] \
        [dict get $slow hold_wns] [dict get $slow hold_tns]]
    say [format "%-22s %10s %12s %10.3f %12.3f" fast - - [dict get $fast hold_wns] [dict get $fast hold_tns]]
    say ""
    say [format "%-22s %10s %12s %10s" "chain hop, slack" "setup slow" "hold slow" "hold fast"]
    set hop 0
    foreach name $hop_names {
        say [format "%-22s %10.3f %12.3f %10.3f" $name [dict get $slow hop${hop}_setup] \
            [dict get $slow hop${hop}_hold] [dict get $fast hop${hop}_hold]]
        incr hop
    }
    say ""

    # Same ports, flat against the blocks' views
    say [format "%-22s %10s %12s %10s" "port slack" flat views difference]
    foreach corner {slow fast} {
        foreach port_figure $port_figures {
            set flat [dict get $figures(flat_$corner) $port_figure]
            set model [dict get $figures(flat_${corner}_views) $port_figure]
            say [format "%-22s %10.3f %12.3f %10.3f" "$corner [string map {_ " "} $port_figure]" $flat $model \
                [expr {$model - $flat}]]
        }
    }
    say ""

    set setup_wns [dict get $slow setup_wns]
    set hold_wns [expr {min([dict get $slow hold_wns], [dict get $fast hold_wns])}]
    check [expr {$setup_wns >= 0}] [format "flat setup at slow: worst slack %.3f ns" $setup_wns] lph_array_flat_setup
    check [expr {$hold_wns >= 0}] [format "flat hold at slow and fast: worst slack %.3f ns" $hold_wns] lph_array_flat_hold
    close $report
    exit [expr {$failures > 0}]
}

# Libraries of the corner
switch $step {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    default { error "FLAT_CORNER must be slow, fast or verdict, not '$step'" }
}
if {$view ni {flat views}} {
    error "FLAT_VIEW must be flat or views, not '$view'"
}
file delete $out/$report_name.txt
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs {
    read_liberty $lib
}

# Netlists and parasitics
# The blocks keep their hierarchy, so that each block's parasitics land under its instance, boundary nets
# included. The kit's extraction rules hold one process model, so the same parasitics serve every corner.
set block_final $build/final
if {[info exists ::env(FLAT_BLOCK)]} {
    set block_final $::env(FLAT_BLOCK)
}
set array_final build/lph_array/final
if {[info exists ::env(FLAT_ARRAY)]} {
    set array_final $::env(FLAT_ARRAY)
}

# The views run reads the blocks as the array's sign-off does, as cells of their Liberty views.
set views $build/views
if {[info exists ::env(LIBERTY_VIEWS)]} {
    set views $::env(LIBERTY_VIEWS)
}
if {$view eq "views"} {
    read_lef $views/lph.lef
    read_liberty $views/lph_$step.lib
    read_verilog $out/lph_array.v
    link_design lph_array
    read_spef $array_final/lph_array.spef
} else {
    read_verilog $block_final/lph.v
    read_verilog $out/lph_array.v
    link_design -hier lph_array
    read_spef $array_final/lph_array.spef
    foreach block {u_lph0 u_lph1 u_lph2} {
        read_spef -path $block $block_final/lph.spef
    }
}

# Constraints
# The array's sign-off sees the blocks as macros, so at_mean_arrival finds no register of the array's own
# and its port budgets count from the clk port. Read flat with the tree marked as built, it would find the
# blocks' registers and count from their mean arrival instead (2.6 ns later at slow). The SDC is therefore
# read with the tree not marked as built, which keeps the budgets at the clk port, and the clocks are
# propagated after it.
set sdc constraints/lph_array_func.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics coverage
# A driver without parasitics is allowed only where its net has no load (unused flop outputs).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare_drivers 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        error "unannotated driver '$name' not found"
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
        incr bare_drivers
        say "no parasitics: $name"
    }
}
check [expr {$bare_drivers == 0}] "parasitics on every loaded driver ($bare_drivers without)"

# Figures for the verdict
# A run with a failed check leaves no figures, so the verdict cannot pass on it.
proc write_figures {figures} {
    dict for {name value} $figures {
        say [format "%-14s %10.3f" $name $value]
    }
    close $::report
    if {$::failures} {
        exit 1
    }
    set channel [open $::out/$::report_name.txt w]
    dict for {name value} $figures {
        puts $channel "$name $value"
    }
    close $channel
}

# Port slack
# The worst path from the array's inputs and to its outputs, on each side. The views run gives the same
# figures as the array's sign-off sees them.
set figures {}
set port_selections [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]]
foreach ports {inputs outputs} selection $port_selections {
    foreach side {setup hold} {
        set delay [expr {$side eq "setup" ? "max" : "min"}]
        set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
            error "no $side path at the $ports"
        }
        dict set figures ${ports}_$side [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
    }
}
if {$view eq "views"} {
    write_figures $figures
    exit
}

# Worst slack and total
proc figure {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9.]+(?:e[-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        error "no figure in '[string trim $text]' from $command"
    }
    return $value
}

if {$step eq "slow"} {
    dict set figures setup_wns [figure {report_worst_slack -max -digits 3}]
    dict set figures setup_tns [figure {report_tns -max -digits 3}]
}
dict set figures hold_wns [figure {report_worst_slack -min -digits 3}]
dict set figures hold_tns [figure {report_tns -min -digits 3}]

# Chain hops
# Each hop is timed through the west pins of the block that captures it, and the last one through the
# array's east ports. Only paths captured by clk count here, since the crossing into each block's
# register side is bounded above.
set hop_selections [list \
    [list -through [get_pins u_lph0/chain_w_*] -to [get_clocks clk]] \
    [list -through [get_pins u_lph1/chain_w_*] -to [get_clocks clk]] \
    [list -through [get_pins u_lph2/chain_w_*] -to [get_clocks clk]] \
    [list -through [get_pins u_lph2/chain_e_*] -to [get_ports chain_e_*]]]
set sides [expr {$step eq "slow" ? {setup hold} : {hold}}]
file delete $out/flat_${step}_hops.rpt
foreach name $hop_names selection $hop_selections hop {0 1 2 3} {
    foreach side $sides {
        set delay [expr {$side eq "setup" ? "max" : "min"}]
        set ends [find_timing_paths {*}$selection -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            error "chain hop '$name' has no $side path"
        }
        dict set figures hop${hop}_$side [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
        say [format "chain hop %-22s %s %-5s slack %.3f" $name $step $side [dict get $figures hop${hop}_$side]]
        set channel [open $out/flat_${step}_hops.rpt a]
        puts $channel "Chain hop $name, $side at $step"
        close $channel
        report_checks {*}$selection -path_delay $delay -format full_clock -digits 3 >> $out/flat_${step}_hops.rpt
    }
}

# Reports
if {$step eq "slow"} {
    report_checks -path_delay max -group_path_count 20 -format end -digits 3 > $out/flat_${step}_setup_end.rpt
    report_checks -path_delay max -group_path_count 3 -format full_clock -digits 3 > $out/flat_${step}_setup.rpt
}
report_checks -path_delay min -group_path_count 20 -format end -digits 3 > $out/flat_${step}_hold_end.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 3 > $out/flat_${step}_hold.rpt

write_figures $figures
