# First 62% attempt: LUM3 turned R270 into the north-east corner, rows of three facing south

set die_width 3112.4
set die_height 1556.2
source [file join [file dirname [info script]] common.tcl]
set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]

set lum_y [expr {$core_y1 - $sram_h}]
set sram_places {}
set x $core_x0
foreach name {LUM0 LUM1 LUM2} {
    lappend sram_places $name [snap_site $x] $lum_y R0
    set x [expr {$x + $sram_w + 20.0}]
}
set turned_x [snap_site [expr {$core_x1 - $sram_h}]]
lappend sram_places LUM3 $turned_x [expr {$core_y1 - $sram_w}] R270
set middle_gap [expr {($turned_x - 60.0 - $core_x0 - 3 * $sram_w) / 3.0}]
set row_gap [expr {($core_width - 3 * $sram_w - 300.0) / 2.0}]
set middle_y [snap_row [expr {$lum_y - 90.0 - $sram_h}]]
set lowest_y [snap_row [expr {$middle_y - 90.0 - $sram_h}]]
foreach row {{LBA0 AGE0 LBA1} {LBB0 AGE1 LBB1}} y [list $middle_y $lowest_y] gap [list $middle_gap $row_gap] \
        west [list $middle_gap 150.0] {
    set x [expr {$core_x0 + $west}]
    foreach name $row {
        lappend sram_places $name [snap_site $x] $y R0
        set x [expr {$x + $sram_w + $gap}]
    }
}
set lane_band_y [expr {($core_margin + $lowest_y - 10.0) / 2.0}]
set chain_y $lane_band_y
set pin_spans [list $core_x0 $core_x1]
