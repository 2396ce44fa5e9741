# Netlist of a placed level, for the scan shift check
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef

# PARTITIONS
if {[info exists ::env(PARTITION_LEFS)]} {
    foreach lef $::env(PARTITION_LEFS) { read_lef $lef }
}

read_def $::env(DEF)
write_verilog $::env(NETLIST)
