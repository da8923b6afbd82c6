name,figure,value
chroma_sampler,bench_clipped_pixels,17139
chroma_sampler,bench_gpixels_per_s,4.07
chroma_sampler,bench_latency_cycles,12
chroma_sampler,cell_area_um2,8373.02
chroma_sampler,core_area_um2,28224.5
chroma_sampler,die_area_um2,29787.5
chroma_sampler,excepted_endpoints,4224
chroma_sampler,exceptions,16
chroma_sampler,hold_slack_ns,0.006174
chroma_sampler,max_delays_ns,2.202
chroma_sampler,period_ns,0.952
chroma_sampler,power_mw,120.756
chroma_sampler,setup_slack_ns,0.080693
chroma_sampler,synth_cells,44540
chroma_sampler,timed_endpoints,33592
chroma_sampler,wire_length_um,457537
chroma_sampler_1200,bench_clipped_pixels,17404
chroma_sampler_1200,bench_gpixels_per_s,4.657
chroma_sampler_1200,bench_latency_cycles,12
chroma_sampler_1200,cell_area_um2,8373.02
chroma_sampler_1200,core_area_um2,28224.5
chroma_sampler_1200,die_area_um2,29787.5
chroma_sampler_1200,excepted_endpoints,4224
chroma_sampler_1200,exceptions,16
chroma_sampler_1200,hold_slack_ns,0.006174
chroma_sampler_1200,max_delays_ns,0.832
chroma_sampler_1200,period_ns,0.832
chroma_sampler_1200,power_mw,137.297
chroma_sampler_1200,setup_slack_ns,0.025693
chroma_sampler_1200,synth_cells,44540
chroma_sampler_1200,timed_endpoints,33592
chroma_sampler_1200,wire_length_um,457537
chroma_sampler_2lane,bench_clipped_pixels,8611
chroma_sampler_2lane,bench_gpixels_per_s,2.035
chroma_sampler_2lane,bench_latency_cycles,12
chroma_sampler_2lane,cell_area_um2,5148.11
chroma_sampler_2lane,core_area_um2,21496.8
chroma_sampler_2lane,die_area_um2,22863.8
chroma_sampler_2lane,excepted_endpoints,4224
chroma_sampler_2lane,exceptions,16
chroma_sampler_2lane,hold_slack_ns,0.00878
chroma_sampler_2lane,max_delays_ns,2.202
chroma_sampler_2lane,period_ns,0.952
chroma_sampler_2lane,power_mw,99.7367
chroma_sampler_2lane,setup_slack_ns,0.058714
chroma_sampler_2lane,synth_cells,26449
chroma_sampler_2lane,timed_endpoints,26413
chroma_sampler_2lane,wire_length_um,312965
chroma_sampler_2lane_1200,bench_clipped_pixels,8698
chroma_sampler_2lane_1200,bench_gpixels_per_s,2.329
chroma_sampler_2lane_1200,bench_latency_cycles,12
chroma_sampler_2lane_1200,cell_area_um2,5148.11
chroma_sampler_2lane_1200,core_area_um2,21496.8
chroma_sampler_2lane_1200,die_area_um2,22863.8
chroma_sampler_2lane_1200,excepted_endpoints,4224
chroma_sampler_2lane_1200,exceptions,16
chroma_sampler_2lane_1200,hold_slack_ns,0.00878
chroma_sampler_2lane_1200,max_delays_ns,0.832
chroma_sampler_2lane_1200,period_ns,0.832
chroma_sampler_2lane_1200,power_mw,113.463
chroma_sampler_2lane_1200,setup_slack_ns,0.003714
chroma_sampler_2lane_1200,synth_cells,26449
chroma_sampler_2lane_1200,timed_endpoints,26413
chroma_sampler_2lane_1200,wire_length_um,312965
chroma_sampler_eco1,bench_clipped_pixels,17139
chroma_sampler_eco1,bench_gpixels_per_s,4.07
chroma_sampler_eco1,bench_latency_cycles,12
chroma_sampler_eco1,cell_area_um2,8324.54
chroma_sampler_eco1,core_area_um2,28224.5
chroma_sampler_eco1,die_area_um2,29787.5
chroma_sampler_eco1,excepted_endpoints,4224
chroma_sampler_eco1,exceptions,16
chroma_sampler_eco1,hold_slack_ns,0.005139
chroma_sampler_eco1,max_delays_ns,2.202
chroma_sampler_eco1,period_ns,0.952
chroma_sampler_eco1,power_mw,120.705
chroma_sampler_eco1,setup_slack_ns,0.077798
chroma_sampler_eco1,synth_cells,43934
chroma_sampler_eco1,timed_endpoints,33584
chroma_sampler_eco1,wire_length_um,451825
chroma_sampler_eco1_1200,bench_clipped_pixels,17404
chroma_sampler_eco1_1200,bench_gpixels_per_s,4.657
chroma_sampler_eco1_1200,bench_latency_cycles,12
chroma_sampler_eco1_1200,cell_area_um2,8324.54
chroma_sampler_eco1_1200,core_area_um2,28224.5
chroma_sampler_eco1_1200,die_area_um2,29787.5
chroma_sampler_eco1_1200,excepted_endpoints,4224
chroma_sampler_eco1_1200,exceptions,16
chroma_sampler_eco1_1200,hold_slack_ns,0.005139
chroma_sampler_eco1_1200,max_delays_ns,0.832
chroma_sampler_eco1_1200,period_ns,0.832
chroma_sampler_eco1_1200,power_mw,137.23
chroma_sampler_eco1_1200,setup_slack_ns,0.018052
chroma_sampler_eco1_1200,synth_cells,43934
chroma_sampler_eco1_1200,timed_endpoints,33584
chroma_sampler_eco1_1200,wire_length_um,451825
chroma_sampler_eco2,bench_clipped_pixels,17139
chroma_sampler_eco2,bench_gpixels_per_s,4.07
chroma_sampler_eco2,bench_latency_cycles,12
chroma_sampler_eco2,cell_area_um2,8333.08
chroma_sampler_eco2,core_area_um2,28224.5
chroma_sampler_eco2,die_area_um2,29787.5
chroma_sampler_eco2,excepted_endpoints,4224
chroma_sampler_eco2,exceptions,16
chroma_sampler_eco2,hold_slack_ns,0.006362
chroma_sampler_eco2,max_delays_ns,2.202
chroma_sampler_eco2,period_ns,0.952
chroma_sampler_eco2,power_mw,120.772
chroma_sampler_eco2,setup_slack_ns,0.07047
chroma_sampler_eco2,synth_cells,44540
chroma_sampler_eco2,timed_endpoints,33592
chroma_sampler_eco2,wire_length_um,446287
chroma_sampler_eco2_1200,bench_clipped_pixels,17404
chroma_sampler_eco2_1200,bench_gpixels_per_s,4.657
chroma_sampler_eco2_1200,bench_latency_cycles,12
chroma_sampler_eco2_1200,cell_area_um2,8333.08
chroma_sampler_eco2_1200,core_area_um2,28224.5
chroma_sampler_eco2_1200,die_area_um2,29787.5
chroma_sampler_eco2_1200,excepted_endpoints,4224
chroma_sampler_eco2_1200,exceptions,16
chroma_sampler_eco2_1200,hold_slack_ns,0.006362
chroma_sampler_eco2_1200,max_delays_ns,0.832
chroma_sampler_eco2_1200,period_ns,0.832
chroma_sampler_eco2_1200,power_mw,137.3
chroma_sampler_eco2_1200,setup_slack_ns,0.01547
chroma_sampler_eco2_1200,synth_cells,44540
chroma_sampler_eco2_1200,timed_endpoints,33592
chroma_sampler_eco2_1200,wire_length_um,446287
