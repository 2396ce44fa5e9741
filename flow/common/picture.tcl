# Runs in OpenROAD's own GUI build, since the router draws no pictures.
set level $::env(LEVEL)
set layout_root build/layout
if {[info exists ::env(LAYOUT_ROOT)]} { set layout_root $::env(LAYOUT_ROOT) }
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set stage $::env(STAGE)

# VIEWS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
if {$level eq "tinamou_stb"} {
    read_lef $layout_root/stb_bank/stb_bank.lef
    read_lef $layout_root/stb_stream/stb_stream.lef
}
read_def $layout_root/$level/$stage.def

# PICTURE
# Supply wires and tracks are hidden, so that cells and pins stay visible.
save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {Tracks/Non\ Pref false} \
    $layout_root/$level/$stage.png
