# ==============================================================================
# layout_picture.tcl : routed layout PNG for doc/figures/layout_routed.png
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

# The settings go with save_image, because a batch session without the GUI
# ignores gui::set_display_controls.
set options [list -display_option {Layers/* false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend options -display_option [list Layers/$layer true]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
lappend options -display_option {Instances/Physical/* false}

save_image -width 900 {*}$options $::env(SKE_PNG)

# The PNG gets a tEXt chunk right after its 33-byte signature and header, so
# that a committed copy names the script and DEF that made it.
set file [open $::env(SKE_PNG) rb]
set image [read $file]
close $file
set body "Software\0scripts/layout_picture.tcl from $::env(SKE_DEF)"
set chunk [binary format I [string length $body]]tEXt$body[binary format I [zlib crc32 tEXt$body]]
set file [open $::env(SKE_PNG) wb]
puts -nonewline $file [string range $image 0 32]$chunk[string range $image 33 end]
close $file
