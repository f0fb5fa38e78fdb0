name,figure,value
olr,bench_fft_cycles,2104
olr,bench_lost_samples,0
olr,bench_update_latency_cycles,23
olr,bench_update_offset_spread,0
olr,cell_area_um2,1.30761e+06
olr,core_area_um2,3.01281e+06
olr,die_area_um2,3.09005e+06
olr,excepted_endpoints,42503
olr,exceptions,44
olr,hold_slack_ns,0.051594
olr,max_delays_ns,59.586
olr,period_ns,7.518
olr,power_mw,43.9591
olr,setup_slack_ns,0.497961
olr,synth_cells,54352
olr,timed_endpoints,94773
olr,wire_length_um,3.80111e+06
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
