# ============================================================================
# picture.tcl : image of a placed or routed layout from its DEF
# ============================================================================

source flow/platform.tcl

set layout     $::env(LAYOUT_DEF)
set image      $::env(LAYOUT_IMAGE)
set resolution 0.1
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

# The supply mesh covers the whole block, so it is left out to show the
# cells, macros and signal pins.
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
