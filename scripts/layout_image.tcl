# Layout picture

set lef_dir [file join $::env(FLOW_HOME) platforms asap7 lef]
read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeregfile_64x64 fakeram_256x128 fakeram7_64x256} {
    read_lef [file join $lef_dir $macro.lef]
}
read_def $::env(LAYOUT_DEF)

# Draw cells and macros without the supply grid
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(LAYOUT_IMAGE)
puts "layout_image: wrote $::env(LAYOUT_IMAGE)"
