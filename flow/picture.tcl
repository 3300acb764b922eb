# ============================================================================
# picture.tcl : image of a placed or routed layout from its DEF
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set layout       $::env(LAYOUT_DEF)
set image        $::env(LAYOUT_IMAGE)
set resolution   0.1
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
    set resolution $::env(LAYOUT_RESOLUTION)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram7_64x256.lef
read_def $layout

# The supply mesh covers the whole block, so it is left out to show the
# cells, macros and signal pins.
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $image
