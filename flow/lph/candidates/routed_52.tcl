# The routed block: 3,230 x 1,615 um, three rows facing south, lane band along the south edge

set die_width 3230.0
set die_height 1615.0
source [file join [file dirname [info script]] common.tcl]
set core_x0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set core_width [expr {$core_x1 - $core_x0}]

set lum_y [expr {$core_y1 - $sram_h}]
set x [expr {$core_x0 + ($core_width - 4 * $sram_w - 60.0) / 2.0}]
set sram_places {}
foreach name {LUM0 LUM1 LUM2 LUM3} {
    lappend sram_places $name [snap_site $x] $lum_y R0
    set x [expr {$x + $sram_w + 20.0}]
}
set row_gap [expr {($core_width - 3 * $sram_w - 300.0) / 2.0}]
set middle_y [snap_row [expr {$lum_y - 90.0 - $sram_h}]]
set lowest_y [snap_row [expr {$middle_y - 90.0 - $sram_h}]]
foreach row {{LBA0 AGE0 LBA1} {LBB0 AGE1 LBB1}} y [list $middle_y $lowest_y] {
    set x [expr {$core_x0 + 150.0}]
    foreach name $row {
        lappend sram_places $name [snap_site $x] $y R0
        set x [expr {$x + $sram_w + $row_gap}]
    }
}
set lane_band_y [expr {($core_margin + $lowest_y - 10.0) / 2.0}]
set chain_y $lane_band_y
set pin_spans [list $core_x0 $core_x1]
