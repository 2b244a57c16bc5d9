# Shared parts of the arrangement candidates

set sram_w 784.48
set sram_h 336.46
set high_fanout 64
# Tracks of Metal2 and Metal4 each that the via stacks under one TopMetal1 strap take
set strap_tracks 6

proc snap_row {y} {
    expr {$::core_margin + floor(($y - $::core_margin) / 3.78) * 3.78}
}
proc snap_site {x} {
    expr {$::core_margin + floor(($x - $::core_margin) / 0.48) * 0.48}
}

# Lanes in equal columns over the lane band, west to east
proc lane_home {lane} {
    set column [expr {($::die_width - 2 * $::core_margin) / 16.0}]
    list [expr {$::core_margin + ($lane + 0.5) * $column}] $::lane_band_y
}
