name,figure,value
bme_chain,bench_lane_samples_per_kcycle,800
bme_chain,bench_score_cycles,794
bme_chain,cell_area_um2,4239.32
bme_chain,core_area_um2,7059.64
bme_chain,die_area_um2,7260.32
bme_chain,excepted_endpoints,116
bme_chain,exceptions,13
bme_chain,hold_slack_ns,0.007628
bme_chain,max_delays_ns,12.8483
bme_chain,period_ns,0.8138
bme_chain,power_mw,8.51166
bme_chain,setup_slack_ns,0.032033
bme_chain,synth_cells,22395
bme_chain,timed_endpoints,21922
bme_chain,wire_length_um,104259
bme_top,bench_lane_samples_per_kcycle,800
bme_top,bench_score_cycles,794
bme_top,cell_area_um2,6881.38
bme_top,core_area_um2,58060
bme_top,die_area_um2,59106.7
bme_top,excepted_endpoints,45
bme_top,exceptions,13
bme_top,hold_slack_ns,0.004864
bme_top,max_delays_ns,12.8483
bme_top,period_ns,0.8138
bme_top,power_mw,86.9457
bme_top,setup_slack_ns,0.033082
bme_top,synth_cells,38955
bme_top,timed_endpoints,39176
bme_top,wire_length_um,484397
bme_top.eco,bench_lane_samples_per_kcycle,800
bme_top.eco,bench_score_cycles,794
bme_top.eco,cell_area_um2,6827.87
bme_top.eco,core_area_um2,58060
bme_top.eco,die_area_um2,59106.7
bme_top.eco,excepted_endpoints,40
bme_top.eco,exceptions,12
bme_top.eco,hold_slack_ns,0.004816
bme_top.eco,max_delays_ns,12.8483
bme_top.eco,period_ns,0.8138
bme_top.eco,power_mw,86.724
bme_top.eco,setup_slack_ns,0.02117
bme_top.eco,synth_cells,37942
bme_top.eco,timed_endpoints,38952
bme_top.eco,wire_length_um,481849
