# ==============================================================================
# layout_picture.tcl : small PNG of a placed or routed DEF
# ==============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -exit -no_init
# scripts/layout_picture.tcl with SKE_DEF, SKE_PNG and PLATFORM_DIR set.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeram_256x64 fakeram7_128x64} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(SKE_DEF)

gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false

save_image -width 900 $::env(SKE_PNG)
