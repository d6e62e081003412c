name,figure,value
lsl,bench_cycles,194262
lsl,bench_pixel_latency_cycles,6
lsl,bench_pixels_per_cycle,2
lsl,cell_area_um2,6684.46
lsl,core_area_um2,30472.1
lsl,die_area_um2,31251.8
lsl,excepted_endpoints,3744
lsl,exceptions,19
lsl,hold_slack_ns,0.017639
lsl,max_delays_ns,14.9412
lsl,period_ns,0.941176
lsl,power_mw,124.562
lsl,setup_slack_ns,0.026938
lsl,synth_cells,32298
lsl,timed_endpoints,47769
lsl,wire_length_um,260485
lsl_compact,bench_cycles,194262
lsl_compact,bench_pixel_latency_cycles,6
lsl_compact,bench_pixels_per_cycle,2
lsl_compact,cell_area_um2,6690.7
lsl_compact,core_area_um2,25820.7
lsl_compact,die_area_um2,26555
lsl_compact,excepted_endpoints,3744
lsl_compact,exceptions,19
lsl_compact,hold_slack_ns,0.01352
lsl_compact,max_delays_ns,14.9412
lsl_compact,period_ns,0.941176
lsl_compact,power_mw,124.542
lsl_compact,setup_slack_ns,0.030608
lsl_compact,synth_cells,32298
lsl_compact,timed_endpoints,47769
lsl_compact,wire_length_um,262473
lsl_eco,bench_cycles,194262
lsl_eco,bench_pixel_latency_cycles,6
lsl_eco,bench_pixels_per_cycle,2
lsl_eco,cell_area_um2,6684.74
lsl_eco,core_area_um2,30472.1
lsl_eco,die_area_um2,31251.8
lsl_eco,eco_cells_touched,0
lsl_eco,excepted_endpoints,3750
lsl_eco,exceptions,19
lsl_eco,hold_slack_ns,0.01774
lsl_eco,max_delays_ns,14.9412
lsl_eco,period_ns,0.941176
lsl_eco,power_mw,124.568
lsl_eco,setup_slack_ns,0.02589
lsl_eco,synth_cells,33078
lsl_eco,timed_endpoints,48358
lsl_eco,wire_length_um,261795
lsl_f7,bench_cycles,194262
lsl_f7,bench_pixel_latency_cycles,6
lsl_f7,bench_pixels_per_cycle,2
lsl_f7,cell_area_um2,7100.87
lsl_f7,core_area_um2,30472.1
lsl_f7,die_area_um2,31251.8
lsl_f7,excepted_endpoints,3792
lsl_f7,exceptions,19
lsl_f7,hold_slack_ns,0.011413
lsl_f7,max_delays_ns,14.9412
lsl_f7,period_ns,0.941176
lsl_f7,power_mw,125.018
lsl_f7,setup_slack_ns,0.030578
lsl_f7,synth_cells,34696
lsl_f7,timed_endpoints,49174
lsl_f7,wire_length_um,273200
lsl_fast,bench_cycles,194276
lsl_fast,bench_pixel_latency_cycles,6
lsl_fast,bench_pixels_per_cycle,2
lsl_fast,cell_area_um2,6721.58
lsl_fast,core_area_um2,30472.1
lsl_fast,die_area_um2,31251.8
lsl_fast,excepted_endpoints,3744
lsl_fast,exceptions,19
lsl_fast,hold_slack_ns,0.018748
lsl_fast,max_delays_ns,14.8333
lsl_fast,period_ns,0.833333
lsl_fast,power_mw,134.076
lsl_fast,setup_slack_ns,0.018999
lsl_fast,synth_cells,33396
lsl_fast,timed_endpoints,47769
lsl_fast,wire_length_um,263819
lsl_fix,bench_cycles,194262
lsl_fix,bench_pixel_latency_cycles,6
lsl_fix,bench_pixels_per_cycle,2
lsl_fix,cell_area_um2,6730.2
lsl_fix,core_area_um2,30472.1
lsl_fix,die_area_um2,31251.8
lsl_fix,eco_cells_touched,0
lsl_fix,excepted_endpoints,3750
lsl_fix,exceptions,19
lsl_fix,hold_slack_ns,0.018164
lsl_fix,max_delays_ns,14.9412
lsl_fix,period_ns,0.941176
lsl_fix,power_mw,124.622
lsl_fix,setup_slack_ns,0.034653
lsl_fix,synth_cells,33185
lsl_fix,timed_endpoints,48358
lsl_fix,wire_length_um,265747
lsl_lp,bench_cycles,194262
lsl_lp,bench_pixel_latency_cycles,6
lsl_lp,bench_pixels_per_cycle,2
lsl_lp,cell_area_um2,6656.6
lsl_lp,core_area_um2,30472.1
lsl_lp,die_area_um2,31251.8
lsl_lp,excepted_endpoints,3744
lsl_lp,exceptions,19
lsl_lp,hold_slack_ns,0.010825
lsl_lp,max_delays_ns,14.9412
lsl_lp,period_ns,0.941176
lsl_lp,power_mw,63.3993
lsl_lp,setup_slack_ns,0.035054
lsl_lp,synth_cells,33145
lsl_lp,timed_endpoints,47835
lsl_lp,wire_length_um,258819
lsl_metal,bench_cycles,194262
lsl_metal,bench_pixel_latency_cycles,6
lsl_metal,bench_pixels_per_cycle,2
lsl_metal,cell_area_um2,6684.46
lsl_metal,core_area_um2,30472.1
lsl_metal,die_area_um2,31251.8
lsl_metal,excepted_endpoints,3744
lsl_metal,exceptions,19
lsl_metal,hold_slack_ns,0.017642
lsl_metal,max_delays_ns,14.9412
lsl_metal,period_ns,0.941176
lsl_metal,power_mw,124.562
lsl_metal,setup_slack_ns,0.028624
lsl_metal,synth_cells,33308
lsl_metal,timed_endpoints,47769
lsl_metal,wire_length_um,260579
lsl_top,bench_cycles,194323
lsl_top,bench_pixel_latency_cycles,8
lsl_top,bench_pixels_per_cycle,2
lsl_top,cell_area_um2,326.767
lsl_top,core_area_um2,37600
lsl_top,die_area_um2,38463.1
lsl_top,excepted_endpoints,584
lsl_top,exceptions,13
lsl_top,hold_slack_ns,0.009517
lsl_top,max_delays_ns,34.9412
lsl_top,period_ns,0.941176
lsl_top,power_mw,125.357
lsl_top,setup_slack_ns,0.070588
lsl_top,synth_cells,1393
lsl_top,timed_endpoints,3061
lsl_top,wire_length_um,10569.5
