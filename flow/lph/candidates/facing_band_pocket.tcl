# The arrangement of the routed 62% block: the facing band with the LUM row packed west, a 40 um north
# channel, and lanes 12 and 13 fenced into the pocket between LUM2 and the turned LUM3

set die_width 3112.7
set die_height 1556.4
source [file join [file dirname [info script]] common.tcl]
set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y0 $core_margin
set core_y1 [expr {$die_height - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]

set lum_y [expr {$core_y1 - $sram_h}]
set turned_x [snap_site [expr {$core_x1 - $sram_h}]]
set turned_channel 40.0
set sram_places {}
set x $core_x0
foreach name {LUM0 LUM1 LUM2} {
    lappend sram_places $name [snap_site $x] $lum_y R0
    set x [expr {$x + $sram_w + 20.0}]
}
set pocket_x [expr {($x - 20.0 + $turned_x) / 2.0}]
lappend sram_places LUM3 $turned_x [expr {$core_y1 - $sram_w}] R270

set middle_y [snap_row [expr {$lum_y - 40.0 - $sram_h}]]
set middle_gap [expr {($turned_x - $turned_channel - $core_x0 - 3 * $sram_w) / 4.0}]
set x [expr {$core_x0 + $middle_gap}]
foreach name {LBA0 AGE0 LBA1} {
    lappend sram_places $name [snap_site $x] $middle_y R0
    set x [expr {$x + $sram_w + $middle_gap}]
}

set south_gap [expr {($core_width - 3 * $sram_w) / 4.0}]
set pin_spans {}
set x [expr {$core_x0 + $south_gap}]
set left $core_x0
foreach name {LBB0 AGE1 LBB1} {
    lappend sram_places $name [snap_site $x] $core_y0 MX
    lappend pin_spans [expr {$left + 5.0}] [expr {[snap_site $x] - 5.0}]
    set left [expr {[snap_site $x] + $sram_w}]
    set x [expr {$x + $sram_w + $south_gap}]
}
lappend pin_spans [expr {$left + 5.0}] [expr {$core_x1 - 5.0}]

set lane_band_y [expr {($core_y0 + $sram_h + 10.0 + $middle_y - 10.0) / 2.0}]
set chain_y $lane_band_y
set pocket_y [expr {($middle_y + $sram_h + $core_y1) / 2.0}]

# Lanes in equal columns over the lane band, but the pocket lanes in the pocket
proc lane_home {lane} {
    if {$lane in {12 13}} {
        return [list $::pocket_x $::pocket_y]
    }
    set column [expr {($::die_width - 2 * $::core_margin) / 16.0}]
    list [expr {$::core_margin + ($lane + 0.5) * $column}] $::lane_band_y
}
