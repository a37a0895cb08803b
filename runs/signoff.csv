name,figure,value
mpic_tile,bench_batch_cycles,208
mpic_tile,bench_latency_cycles,212
mpic_tile,cell_area_um2,4219.03
mpic_tile,core_area_um2,6747.24
mpic_tile,die_area_um2,7131.81
mpic_tile,excepted_endpoints,0
mpic_tile,exceptions,4
mpic_tile,hold_slack_ns,0.010027
mpic_tile,period_ns,0.889
mpic_tile,power_mw,4.54406
mpic_tile,setup_slack_ns,0.010902
mpic_tile,synth_cells,25725
mpic_tile,timed_endpoints,14316
mpic_tile,wire_length_um,137464
mpic_tile_1_3,bench_batch_cycles,208
mpic_tile_1_3,bench_latency_cycles,212
mpic_tile_1_3,bench_swapped_beats,0
mpic_tile_1_3,cell_area_um2,4507.63
mpic_tile_1_3,core_area_um2,6747.24
mpic_tile_1_3,die_area_um2,7131.81
mpic_tile_1_3,excepted_endpoints,0
mpic_tile_1_3,exceptions,4
mpic_tile_1_3,hold_slack_ns,0.009909
mpic_tile_1_3,period_ns,0.889
mpic_tile_1_3,power_mw,3.82472
mpic_tile_1_3,setup_slack_ns,0.014266
mpic_tile_1_3,synth_cells,27514
mpic_tile_1_3,timed_endpoints,14316
mpic_tile_1_3,wire_length_um,145320
mpic_tile_2_0,bench_batch_cycles,192
mpic_tile_2_0,bench_latency_cycles,196
mpic_tile_2_0,bench_swapped_beats,0
mpic_tile_2_0,cell_area_um2,4635.86
mpic_tile_2_0,core_area_um2,7321.99
mpic_tile_2_0,die_area_um2,7722.88
mpic_tile_2_0,excepted_endpoints,0
mpic_tile_2_0,exceptions,4
mpic_tile_2_0,hold_slack_ns,0.011136
mpic_tile_2_0,latency_cycles,196
mpic_tile_2_0,latency_spread_cycles,0
mpic_tile_2_0,period_ns,0.889
mpic_tile_2_0,pixel_rate_mpix_s,93.75
mpic_tile_2_0,power_mw,4.21329
mpic_tile_2_0,setup_slack_ns,0.000975
mpic_tile_2_0,synth_cells,28310
mpic_tile_2_0,timed_endpoints,14754
mpic_tile_2_0,wire_length_um,147429
mpic_tile_eco,bench_batch_cycles,208
mpic_tile_eco,bench_latency_cycles,212
mpic_tile_eco,bench_swapped_beats,0
mpic_tile_eco,cell_area_um2,4232.53
mpic_tile_eco,core_area_um2,6747.24
mpic_tile_eco,die_area_um2,7131.81
mpic_tile_eco,excepted_endpoints,0
mpic_tile_eco,exceptions,4
mpic_tile_eco,hold_slack_ns,0.010027
mpic_tile_eco,period_ns,0.889
mpic_tile_eco,power_mw,4.54674
mpic_tile_eco,setup_slack_ns,0.010902
mpic_tile_eco,synth_cells,25950
mpic_tile_eco,timed_endpoints,14316
mpic_tile_eco,wire_length_um,138552
mpic_tile_lp,bench_batch_cycles,208
mpic_tile_lp,bench_latency_cycles,212
mpic_tile_lp,bench_swapped_beats,0
mpic_tile_lp,cell_area_um2,4232.53
mpic_tile_lp,core_area_um2,6747.24
mpic_tile_lp,die_area_um2,7131.81
mpic_tile_lp,excepted_endpoints,0
mpic_tile_lp,exceptions,4
mpic_tile_lp,hold_slack_ns,0.010027
mpic_tile_lp,period_ns,0.889
mpic_tile_lp,power_mw,3.86152
mpic_tile_lp,setup_slack_ns,0.012104
mpic_tile_lp,synth_cells,25950
mpic_tile_lp,timed_endpoints,14316
mpic_tile_lp,wire_length_um,138552
mpic_top,bench_batch_cycles,208
mpic_top,bench_latency_cycles,212
mpic_top,cell_area_um2,2114.81
mpic_top,core_area_um2,153772
mpic_top,die_area_um2,155605
mpic_top,excepted_endpoints,656
mpic_top,exceptions,20
mpic_top,hold_slack_ns,0.006648
mpic_top,latency_overhead_cycles,4
mpic_top,latency_spread_cycles,0
mpic_top,max_delays_ns,15.889
mpic_top,period_ns,0.889
mpic_top,pixel_rate_mpix_s,86.5385
mpic_top,power_mw,75.0095
mpic_top,setup_slack_ns,0.035279
mpic_top,synth_cells,7182
mpic_top,timed_endpoints,17702
mpic_top,wire_length_um,425632
mpic_top_1_3,bench_batch_cycles,208
mpic_top_1_3,bench_latency_cycles,212
mpic_top_1_3,bench_swapped_beats,0
mpic_top_1_3,cell_area_um2,2114.81
mpic_top_1_3,core_area_um2,153772
mpic_top_1_3,die_area_um2,155605
mpic_top_1_3,excepted_endpoints,656
mpic_top_1_3,exceptions,20
mpic_top_1_3,hold_slack_ns,0.006648
mpic_top_1_3,latency_overhead_cycles,4
mpic_top_1_3,latency_spread_cycles,0
mpic_top_1_3,max_delays_ns,15.889
mpic_top_1_3,period_ns,0.889
mpic_top_1_3,pixel_rate_mpix_s,86.5385
mpic_top_1_3,power_mw,63.0549
mpic_top_1_3,setup_slack_ns,0.009854
mpic_top_1_3,synth_cells,7182
mpic_top_1_3,timed_endpoints,17702
mpic_top_1_3,wire_length_um,425632
mpic_top_2_0,bench_batch_cycles,192
mpic_top_2_0,bench_latency_cycles,196
mpic_top_2_0,bench_swapped_beats,0
mpic_top_2_0,cell_area_um2,2053.39
mpic_top_2_0,core_area_um2,164810
mpic_top_2_0,die_area_um2,166704
mpic_top_2_0,excepted_endpoints,656
mpic_top_2_0,exceptions,20
mpic_top_2_0,hold_slack_ns,0.010172
mpic_top_2_0,latency_cycles,196
mpic_top_2_0,latency_spread_cycles,0
mpic_top_2_0,max_delays_ns,15.889
mpic_top_2_0,period_ns,0.889
mpic_top_2_0,pixel_rate_mpix_s,93.75
mpic_top_2_0,power_mw,69.4266
mpic_top_2_0,setup_slack_ns,0.015164
mpic_top_2_0,synth_cells,7271
mpic_top_2_0,timed_endpoints,17704
mpic_top_2_0,wire_length_um,384756
mpic_top_eco,bench_batch_cycles,208
mpic_top_eco,bench_latency_cycles,212
mpic_top_eco,bench_swapped_beats,0
mpic_top_eco,cell_area_um2,2114.81
mpic_top_eco,core_area_um2,153772
mpic_top_eco,die_area_um2,155605
mpic_top_eco,excepted_endpoints,656
mpic_top_eco,exceptions,20
mpic_top_eco,hold_slack_ns,0.006648
mpic_top_eco,latency_overhead_cycles,4
mpic_top_eco,latency_spread_cycles,0
mpic_top_eco,max_delays_ns,15.889
mpic_top_eco,period_ns,0.889
mpic_top_eco,pixel_rate_mpix_s,86.5385
mpic_top_eco,power_mw,75.0525
mpic_top_eco,setup_slack_ns,0.035279
mpic_top_eco,synth_cells,7182
mpic_top_eco,timed_endpoints,17702
mpic_top_eco,wire_length_um,425632
mpic_top_lp,bench_batch_cycles,208
mpic_top_lp,bench_latency_cycles,212
mpic_top_lp,bench_swapped_beats,0
mpic_top_lp,cell_area_um2,2114.81
mpic_top_lp,core_area_um2,153772
mpic_top_lp,die_area_um2,155605
mpic_top_lp,excepted_endpoints,656
mpic_top_lp,exceptions,20
mpic_top_lp,hold_slack_ns,0.006648
mpic_top_lp,latency_overhead_cycles,4
mpic_top_lp,latency_spread_cycles,0
mpic_top_lp,max_delays_ns,15.889
mpic_top_lp,period_ns,0.889
mpic_top_lp,pixel_rate_mpix_s,86.5385
mpic_top_lp,power_mw,63.6371
mpic_top_lp,setup_slack_ns,0.014968
mpic_top_lp,synth_cells,7182
mpic_top_lp,timed_endpoints,17702
mpic_top_lp,wire_length_um,425632
