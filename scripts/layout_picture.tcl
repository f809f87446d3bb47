# ============================================================================
# layout_picture.tcl : picture of the routed block for the README
# ============================================================================
# QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl,
# with PLATFORM_DIR, PICTURE_DEF and PICTURE set.

set kit $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
    read_lef $kit/lef/$lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh on M8 and M9 would hide the signal routes under it.
save_image -width 800 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
