name,figure,value
stb_bank,bench_cycles,6264
stb_bank,bench_deriv_ops,9
stb_bank,bench_updates_per_cycle,2
stb_bank,cell_area_um2,15370
stb_bank,core_area_um2,41218.7
stb_bank,die_area_um2,41218.7
stb_bank,excepted_endpoints,36
stb_bank,exceptions,5
stb_bank,hold_slack_ns,-0.001013
stb_bank,period_ns,0.709
stb_bank,power_mw,150.068
stb_bank,setup_slack_ns,0.014754
stb_bank,synth_cells,79138
stb_bank,timed_endpoints,109090
stb_bank,wire_length_um,646944
tinamou_stb,bench_cycles,6258
tinamou_stb,bench_deriv_ops,9
tinamou_stb,bench_updates_per_cycle,2
tinamou_stb,cell_area_um2,1542.77
tinamou_stb,core_area_um2,222361
tinamou_stb,die_area_um2,222361
tinamou_stb,synth_cells,5416
tinamou_stb,updates_per_cycle_at_nine_operators,2
tinamou_stb,wire_length_um,467145
