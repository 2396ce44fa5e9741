set level $::env(LEVEL)
set layout_root build/layout
if {[info exists ::env(LAYOUT_ROOT)]} { set layout_root $::env(LAYOUT_ROOT) }
set out_dir $layout_root/$level
file mkdir $out_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/common/sizes.tcl
source flow/$level/settings.tcl
