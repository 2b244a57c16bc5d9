# Constraints of one mode and corner with the port budgets' reference written out

source flow/lph/settings.tcl
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set corner $::env(HANDOFF_CORNER)
set resolved $::env(HANDOFF_RESOLVED)
set arrivals_file $::env(HANDOFF_ARRIVALS)
file delete $resolved $arrivals_file

switch $corner {
    slow { set libs $slow_libs }
    typ { set libs $typ_libs }
    fast { set libs $fast_libs }
    default { error "HANDOFF_CORNER must be slow, typ or fast, not '$corner'" }
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

# Project constraints on the routed block
# As in the sign-off, the parasitics come first and the tree counts as built, so at_mean_arrival picks
# its reference register from propagated arrivals at this corner.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Resolved constraints
# The timer writes every port delay with the register that at_mean_arrival chose as its -reference_pin.
# It writes no units, so a set_units line in the library's units goes first for a reader whose own
# default differs.
with_output_to_variable units {report_units}
if {![regexp {time 1(\S+)} $units -> time_unit] || ![regexp {capacitance 1(\S+)} $units -> load_unit]} {
    error "no time or capacitance unit in report_units"
}
write_sdc -no_timestamp -digits 6 $resolved.new
set text [read [set channel [open $resolved.new]]]
close $channel
if {[regexp -nocase {source|/opt/} $text]} {
    error "$resolved still sources a file or names an installation path"
}
if {![regexp -- {-reference_pin} $text]} {
    error "$resolved has no port delay with a reference pin; was the tree taken as built?"
}
set channel [open $resolved.new w]
puts $channel "# $design in $::env(HANDOFF_MODE) mode at the $corner corner: $sdc with the reference registers of its port budgets written out"
puts $channel "set_units -time $time_unit -capacitance $load_unit"
puts -nonewline $channel $text
close $channel

# Mean arrival and reference register of each clock
# The mean is the figure that the sign-off reports. OpenSTA counts an input's -max budget from the
# reference register's late arrival and its -min budget from the early one.
set channel [open $arrivals_file.new w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set found [regexp -all -inline "\\-clock \\\[get_clocks \\{$name\\}\\\]\[^\n\]*-reference_pin \\\[get_pins \\{(\[^\}\]*)\\}\\\]" $text]
    set pins [lsort -unique [lmap {match pin} $found { set pin }]]
    if {[llength $pins] != 1} {
        error "$name: expected one reference register, found [llength $pins]: $pins"
    }
    set pin [lindex $pins 0]
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    puts $channel [format "%s %.6f %s %.6f %.6f" $name [mean_clock_arrival $name] $pin $early $late]
}
close $channel

file rename -force $arrivals_file.new $arrivals_file
file rename -force $resolved.new $resolved
