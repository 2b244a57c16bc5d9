# Worst slack of the hand-off package in one mode and corner

source flow/lph/settings.tcl
set package $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set figures_file $::env(HANDOFF_FIGURES)
file delete $figures_file

switch $corner {
    slow { set libs $slow_libs }
    typ { set libs $typ_libs }
    fast { set libs $fast_libs }
    default { error "HANDOFF_CORNER must be slow, typ or fast, not '$corner'" }
}
if {$mode ni {func shift}} {
    error "HANDOFF_MODE must be func or shift, not '$mode'"
}

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs {
    read_liberty $lib
}
read_verilog $package/$design.v
link_design $design

# Constraints and parasitics
# The package's SDC must stand alone, so this session sees no sign-off installation and refuses any
# file that the SDC would source or include.
foreach folder [split $::env(HANDOFF_HIDDEN)] {
    if {[llength [glob -nocomplain -directory $folder *]]} {
        error "$folder can be read from this session"
    }
}
rename ::source ::handoff_source
rename ::include ::handoff_include
proc ::source {args} { error "the SDC sources [lindex $args end]" }
proc ::include {args} { error "the SDC includes [lindex $args end]" }
read_sdc $package/${design}_${mode}_$corner.sdc
rename ::source {}
rename ::include {}
rename ::handoff_source ::source
rename ::handoff_include ::include
read_spef $package/${design}_$corner.spef

# Parasitics coverage
# A driver without parasitics is allowed only where its net has no load (unused flop outputs, unread
# inputs). The loads are looked up in the database, since a name search per driver takes minutes here.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set block [ord::get_db_block]
set bare_drivers 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
        set net [$port getNet]
    } else {
        set split [string last / $name]
        set instance [$block findInst [string range $name 0 $split-1]]
        if {$instance eq "NULL"} {
            error "unannotated driver '$name' not found"
        }
        set net [[$instance findITerm [string range $name $split+1 end]] getNet]
    }
    if {$net eq "NULL"} {
        continue
    }
    set loads [lmap pin [$net getITerms] { if {[$pin getIoType] ne "INPUT"} continue; set pin }]
    if {[llength $loads] || [llength [$net getBTerms]] > 1} {
        puts "no parasitics: $name"
        incr bare_drivers
    }
}

# Figures
# Written only at the end, so a run that stops early leaves none.
set setup [worst_slack -max]
set hold [worst_slack -min]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_checks -path_delay max -format end -group_path_count 5 -digits 4
report_checks -path_delay min -format end -group_path_count 5 -digits 4
set channel [open $figures_file.new w]
puts $channel [format "setup %.6f" $setup]
puts $channel [format "hold %.6f" $hold]
puts $channel "unannotated $bare_drivers"
close $channel
file rename -force $figures_file.new $figures_file
