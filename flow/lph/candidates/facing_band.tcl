# 62% outline with the lowest row at the south edge, flipped to face north into the lane band

set die_width 3112.7
set die_height 1556.4
source [file join [file dirname [info script]] common.tcl]
set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y0 $core_margin
set core_y1 [expr {$die_height - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]

# LUM0 to LUM2 against the north edge, LUM3 turned R270 into the north-east corner facing west
set lum_y [expr {$core_y1 - $sram_h}]
set turned_x [snap_site [expr {$core_x1 - $sram_h}]]
set turned_channel 40.0
set north_gap [expr {($turned_x - $turned_channel - $core_x0 - 3 * $sram_w) / 3.0}]
set sram_places {}
set x $core_x0
foreach name {LUM0 LUM1 LUM2} {
    lappend sram_places $name [snap_site $x] $lum_y R0
    set x [expr {$x + $sram_w + $north_gap}]
}
lappend sram_places LUM3 $turned_x [expr {$core_y1 - $sram_w}] R270

# Middle row facing south, under a channel for the LUM pin registers
set north_channel 60.0
set middle_y [snap_row [expr {$lum_y - $north_channel - $sram_h}]]
set middle_gap [expr {($turned_x - $turned_channel - $core_x0 - 3 * $sram_w) / 4.0}]
set x [expr {$core_x0 + $middle_gap}]
foreach name {LBA0 AGE0 LBA1} {
    lappend sram_places $name [snap_site $x] $middle_y R0
    set x [expr {$x + $sram_w + $middle_gap}]
}

# South row flipped against the south edge, its gaps over the pins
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
