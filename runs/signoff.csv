name,figure,value
stb_bank,bench_cycles,6265
stb_bank,bench_deriv_ops,9
stb_bank,bench_updates_per_cycle,2
stb_bank,cell_area_um2,15451.9
stb_bank,core_area_um2,41218.7
stb_bank,die_area_um2,41218.7
stb_bank,excepted_endpoints,36
stb_bank,exceptions,5
stb_bank,hold_slack_ns,0.005218
stb_bank,period_ns,0.709
stb_bank,power_mw,150.244
stb_bank,setup_slack_ns,0.020608
stb_bank,synth_cells,79149
stb_bank,timed_endpoints,109090
stb_bank,wire_length_um,652823
stb_stream,bench_cycles,6265
stb_stream,bench_deriv_ops,9
stb_stream,bench_updates_per_cycle,2
stb_stream,cell_area_um2,10077.1
stb_stream,core_area_um2,14932.3
stb_stream,die_area_um2,14932.3
stb_stream,excepted_endpoints,35
stb_stream,exceptions,5
stb_stream,hold_slack_ns,0.000973
stb_stream,period_ns,0.709
stb_stream,power_mw,45.2885
stb_stream,setup_slack_ns,0.014818
stb_stream,synth_cells,43220
stb_stream,timed_endpoints,72287
stb_stream,wire_length_um,476297
tinamou_stb,bench_cycles,6265
tinamou_stb,bench_deriv_ops,9
tinamou_stb,bench_updates_per_cycle,2
tinamou_stb,cell_area_um2,1400.69
tinamou_stb,core_area_um2,222361
tinamou_stb,die_area_um2,222361
tinamou_stb,excepted_endpoints,6793
tinamou_stb,exceptions,11
tinamou_stb,hold_slack_ns,0.006697
tinamou_stb,max_delays_ns,0.709
tinamou_stb,period_ns,0.709
tinamou_stb,power_mw,655.092
tinamou_stb,setup_slack_ns,0.011249
tinamou_stb,synth_cells,5566
tinamou_stb,timed_endpoints,16325
tinamou_stb,updates_per_cycle_at_nine_operators,2
tinamou_stb,wire_length_um,449303
