name,figure,value
bme_chain,bench_lane_samples_per_kcycle,800
bme_chain,bench_score_cycles,794
bme_chain,cell_area_um2,4180.84
bme_chain,core_area_um2,6004.1
bme_chain,die_area_um2,6188.63
bme_chain,excepted_endpoints,114
bme_chain,exceptions,12
bme_chain,hold_slack_ns,0.007042
bme_chain,max_delays_ns,12.8483
bme_chain,period_ns,0.8138
bme_chain,power_mw,8.46644
bme_chain,setup_slack_ns,0.039555
bme_chain,synth_cells,22395
bme_chain,timed_endpoints,21922
bme_chain,wire_length_um,100802
