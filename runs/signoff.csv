name,figure,value
tinamou_stb,bench_cycles,6258
tinamou_stb,bench_deriv_ops,9
tinamou_stb,bench_updates_per_cycle,2
tinamou_stb,cell_area_um2,1542.77
tinamou_stb,core_area_um2,222361
tinamou_stb,die_area_um2,222361
tinamou_stb,synth_cells,5416
tinamou_stb,updates_per_cycle_at_nine_operators,2
tinamou_stb,wire_length_um,467145
