name,figure,value
olr,bench_fft_cycles,2104
olr,bench_lost_samples,0
olr,bench_update_latency_cycles,23
olr,bench_update_offset_spread,0
olr,cell_area_um2,1.31701e+06
olr,core_area_um2,3.01281e+06
olr,die_area_um2,3.09005e+06
olr,excepted_endpoints,42503
olr,exceptions,44
olr,hold_slack_ns,0.043586
olr,max_delays_ns,59.586
olr,period_ns,7.518
olr,power_mw,43.4769
olr,setup_slack_ns,1.07314
olr,synth_cells,56692
olr,timed_endpoints,94773
olr,wire_length_um,3.78911e+06
olr-status_w1c,bench_fft_cycles,2104
olr-status_w1c,bench_lost_samples,0
olr-status_w1c,bench_update_latency_cycles,23
olr-status_w1c,bench_update_offset_spread,0
olr-status_w1c,cell_area_um2,1.31315e+06
olr-status_w1c,core_area_um2,3.01281e+06
olr-status_w1c,die_area_um2,3.09005e+06
olr-status_w1c,excepted_endpoints,42387
olr-status_w1c,exceptions,44
olr-status_w1c,hold_slack_ns,0.042617
olr-status_w1c,max_delays_ns,59.586
olr-status_w1c,period_ns,7.518
olr-status_w1c,power_mw,79.6796
olr-status_w1c,setup_slack_ns,0.163203
olr-status_w1c,synth_cells,59345
olr-status_w1c,timed_endpoints,94620
olr-status_w1c,wire_length_um,4.00693e+06
olr150,bench_fft_cycles,2104
olr150,bench_lost_samples,0
olr150,bench_update_latency_cycles,23
olr150,bench_update_offset_spread,0
olr150,cell_area_um2,1.31701e+06
olr150,core_area_um2,3.01281e+06
olr150,die_area_um2,3.09005e+06
olr150,excepted_endpoints,42503
olr150,exceptions,44
olr150,hold_slack_ns,0.043586
olr150,max_delays_ns,57.884
olr150,period_ns,6.667
olr150,power_mw,47.0698
olr150,setup_slack_ns,0.24814
olr150,synth_cells,56692
olr150,timed_endpoints,94773
olr150,wire_length_um,3.78911e+06
olrc,bench_fft_cycles,2104
olrc,bench_lost_samples,0
olrc,bench_update_latency_cycles,23
olrc,bench_update_offset_spread,0
olrc,cell_area_um2,1.32257e+06
olrc,core_area_um2,2.70728e+06
olrc,die_area_um2,2.7806e+06
olrc,excepted_endpoints,42541
olrc,exceptions,44
olrc,hold_slack_ns,0.055644
olrc,max_delays_ns,59.586
olrc,period_ns,7.518
olrc,power_mw,45.1181
olrc,setup_slack_ns,1.00458
olrc,synth_cells,56336
olrc,timed_endpoints,94861
olrc,wire_length_um,3.54573e+06
olrc150,bench_fft_cycles,2104
olrc150,bench_lost_samples,0
olrc150,bench_update_latency_cycles,23
olrc150,bench_update_offset_spread,0
olrc150,cell_area_um2,1.32257e+06
olrc150,core_area_um2,2.70728e+06
olrc150,die_area_um2,2.7806e+06
olrc150,excepted_endpoints,42541
olrc150,exceptions,44
olrc150,hold_slack_ns,0.055644
olrc150,max_delays_ns,57.884
olrc150,period_ns,6.667
olrc150,power_mw,48.9187
olrc150,setup_slack_ns,0.179583
olrc150,synth_cells,56336
olrc150,timed_endpoints,94861
olrc150,wire_length_um,3.54573e+06
