# lph Liberty views against the routed block, in the abutted lph_array

source flow/lph/settings.tcl
set step $::env(LIBERTY_CORNER)
set out build/flat
if {[info exists ::env(FLAT_OUT)]} {
    set out $::env(FLAT_OUT)
}
file mkdir $out

# The specification's limit on the difference, in ns
set limit 0.050
set corners {slow typ fast}
set kinds {setup hold output_max output_min hop_setup hop_hold}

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

# Each row holds block, port, figure, array pins and value. The model side writes none where it gives no
# figure, and the layout side writes missing where only one side gives one.
proc read_rows {file} {
    set channel [open $file]
    set rows {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[catch {llength $line} count] || $count != 5} {
            close $channel
            error "$file: unreadable line '$line'"
        }
        set value [lindex $line 4]
        if {![string is double -strict $value] && $value ni {none missing}} {
            close $channel
            error "$file: unreadable value in '$line'"
        }
        lappend rows $line
    }
    close $channel
    if {![llength $rows]} {
        error "$file holds no figures"
    }
    return $rows
}

proc deviation {difference} {
    expr {$difference eq "missing" ? 1e9 : abs($difference)}
}

# Verdict over the three corners
if {$step eq "verdict"} {
    set report [open $out/liberty_verdict.rpt w]
    set misses 0
    set worst 0.0
    foreach corner $corners {
        set over 0
        foreach row [read_rows $out/liberty_$corner.txt] {
            set difference [lindex $row 4]
            if {[deviation $difference] > $limit} {
                incr over
            }
            if {$difference ne "missing"} {
                set worst [expr {max($worst, abs($difference))}]
            }
        }
        say "corner $corner: $over figures over the limit"
        incr misses $over
    }
    check [expr {$misses == 0}] [format "Liberty views within %.0f ps of the routed block: %d figures over, worst %.1f ps" \
        [expr {$limit * 1000}] $misses [expr {$worst * 1000}]] lph_liberty_match
    close $report
    exit [expr {$failures > 0}]
}

set view $::env(LIBERTY_VIEW)
if {$step ni $corners || $view ni {model layout}} {
    error "LIBERTY_CORNER must be one of $corners or verdict, and LIBERTY_VIEW model or layout"
}
file delete $out/liberty_$step.txt $out/liberty_$step.rpt
if {$view eq "model"} {
    file delete $out/liberty_${step}_model.txt
}
set views $build/views
if {[info exists ::env(LIBERTY_VIEWS)]} {
    set views $::env(LIBERTY_VIEWS)
}
set block_final $build/final
if {[info exists ::env(FLAT_BLOCK)]} {
    set block_final $::env(FLAT_BLOCK)
}
set array_final build/lph_array/final
if {[info exists ::env(FLAT_ARRAY)]} {
    set array_final $::env(FLAT_ARRAY)
}
set blocks {u_lph0 u_lph1 u_lph2}

# Design of the view
# The model side reads the array with its blocks as Liberty cells, the layout side with their routed
# netlists and parasitics under each instance. Both read the array's own netlist and parasitics.
read_lef $tech_lef
read_lef $cell_lef
if {$view eq "model"} {
    read_lef $views/lph.lef
} else {
    read_lef $sram_lef
}
foreach lib [set ${step}_libs] {
    read_liberty $lib
}
if {$view eq "model"} {
    read_liberty $views/lph_$step.lib
    read_verilog $out/lph_array.v
    link_design lph_array
    read_spef $array_final/lph_array.spef
} else {
    read_verilog $block_final/lph.v
    read_verilog $out/lph_array.v
    link_design -hier lph_array
    read_spef $array_final/lph_array.spef
    foreach block $blocks {
        read_spef -path $block $block_final/lph.spef
    }
}

set sdc constraints/lph_array_func.sdc
if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The block bounds its crossings between clk and cfg_clk without clock latency, which a model can't
# express. They are left out on both sides, so that only synchronous arcs are compared.
set_false_path -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -from [get_clocks cfg_clk] -to [get_clocks clk]

# Resets
# A view holds each reset as a setup arc to the block's clock pin, and the arc takes in the block's clock
# insertion delay to its reset synchronisers. The SDC bounds the resets with a delay that ignores clock
# latency, which drops that insertion delay on the layout side only (1.85 ns at slow), and it also ends
# paths at the reset bypass muxes, which no arc describes. Both sides therefore time the resets against
# their clocks here, latency included, which is the quantity that the arcs give.
unset_path_exceptions -setup -from [get_ports {rst_n cfg_rst_n}]
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]

# Figures at the array's own pins
# A block input is judged by the required times at the array pin that drives it, a block output by the
# arrival times at the array pins that it drives. These pins exist on both sides, and neither figure
# depends on the array's port delays. Untimed transitions are skipped.
proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return {}
    }
    return $value
}

proc figure {pins kind} {
    switch $kind {
        setup { set properties {required_max_rise required_max_fall}; set pick min }
        hold { set properties {required_min_rise required_min_fall}; set pick max }
        output_max { set properties {arrival_max_rise arrival_max_fall}; set pick max }
        output_min { set properties {arrival_min_rise arrival_min_fall}; set pick min }
        hop_setup { set properties {slack_max}; set pick min }
        hop_hold { set properties {slack_min}; set pick min }
    }
    set values {}
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        foreach property $properties {
            lappend values {*}[pin_time $pin $property]
        }
    }
    if {![llength $values]} {
        return {}
    }
    return [tcl::mathfunc::$pick {*}$values]
}

# Model side
# Clocks have no arcs of their own, and scan_en and test_mode are held constant in this mode. A net from
# one block straight into another is judged by the slack of the hop at the receiving pin.
if {$view eq "model"} {
    set untimed_ports {clk cfg_clk scan_en test_mode}
    set ports [lsort -dictionary [lmap port [get_lib_pins lph/*] {get_name $port}]]
    set channel [open $out/liberty_${step}_model.txt w]
    foreach block $blocks {
        foreach port $ports {
            if {$port in $untimed_ports} {
                continue
            }
            set pin [get_pins $block/$port]
            set direction [get_property $pin direction]
            set net [get_nets -of_objects $pin]
            set others [lmap other [get_pins -of_objects $net] {
                if {$other eq $pin} continue
                get_full_name $other
            }]
            lappend others {*}[lmap other [get_ports -quiet -of_objects $net] {get_full_name $other}]
            set array_pins [lsearch -all -inline -not -regexp $others {^u_lph[0-9]/}]

            if {[llength $array_pins] < [llength $others]} {
                if {$direction ne "input"} {
                    continue
                }
                set kinds_here {hop_setup hop_hold}
                set array_pins [list $block/$port]
            } elseif {$direction eq "input"} {
                set kinds_here {setup hold}
                set array_pins [lmap name $array_pins {
                    set other [get_pins -quiet $name]
                    if {$other ne "" && [get_property $other direction] ne "output"} continue
                    if {$other eq "" && [get_property [get_ports $name] direction] ne "input"} continue
                    set name
                }]
            } else {
                set kinds_here {output_max output_min}
            }
            if {![llength $array_pins]} {
                error "$block/$port: no array pin on its net"
            }
            foreach kind $kinds_here {
                set value [figure $array_pins $kind]
                if {$value eq ""} {
                    set value none
                }
                puts $channel [list $block $port $kind $array_pins $value]
            }
        }
    }
    close $channel
    exit 0
}

# Layout side
# In the flat design the receiving pin of a hop is a hierarchical pin, so its slack is read from the
# worst path through it.
set results {}
set untimed {}
foreach row [read_rows $out/liberty_${step}_model.txt] {
    lassign $row block port kind pins model
    if {[string match hop_* $kind]} {
        set delay [expr {$kind eq "hop_setup" ? "max" : "min"}]
        set ends [find_timing_paths -through [get_pins $pins] -path_delay $delay -group_path_count 1]
        set layout [expr {[llength $ends] ? [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]] : ""}]
    } else {
        set layout [figure $pins $kind]
    }
    if {$model eq "none" && $layout eq ""} {
        lappend untimed "$port $kind"
    } elseif {$model eq "none" || $layout eq ""} {
        lappend results [list $block $port $kind $pins missing]
    } else {
        lappend results [list $block $port $kind $pins [expr {$model - $layout}]]
    }
}
set channel [open $out/liberty_$step.txt w]
foreach row $results {
    puts $channel $row
}
close $channel

# Worst ports of the corner
# A positive difference is optimistic for setup, for the earliest output and for both hop slacks, a
# negative one for hold and for the latest output.
set report [open $out/liberty_$step.rpt w]
say "Liberty view lph_$step against the routed block, model minus layout, in ps"
say [format "%-8s %-20s %-11s %10s  %s" block port figure difference "array pin"]
set ranked [lsort -real -decreasing -index 0 [lmap row $results {list [deviation [lindex $row 4]] {*}$row}]]
foreach row [lrange $ranked 0 14] {
    lassign $row magnitude block port kind pins difference
    if {$difference ne "missing"} {
        set difference [format %.1f [expr {$difference * 1000}]]
    }
    say [format "%-8s %-20s %-11s %10s  %s" $block $port $kind $difference [lindex $pins 0]]
}
say ""
foreach kind $kinds {
    set sizes [lmap row $ranked {
        if {[lindex $row 3] ne $kind} continue
        lindex $row 0
    }]
    if {[llength $sizes]} {
        set over [llength [lmap magnitude $sizes {
            if {$magnitude <= $limit} continue
            set magnitude
        }]]
        say [format "%-11s %4d figures, worst %9.1f ps, %3d over the limit" $kind [llength $sizes] \
            [expr {[tcl::mathfunc::max {*}$sizes] * 1000}] $over]
    }
}
say "untimed on both sides: [llength $untimed] figures ([join [lsort -unique $untimed] {, }])"
close $report
