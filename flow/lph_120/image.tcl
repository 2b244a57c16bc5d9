# Layout picture from a stage's DEF, in the open viewer

source flow/lph_120/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(IMAGE_DEF)

# The supply straps cover the die, so the picture shows cells, SRAMs and pins only.
set width_pixels 1200
save_image -width $width_pixels \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    $::env(IMAGE_FILE)
