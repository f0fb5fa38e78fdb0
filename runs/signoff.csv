name,figure,value
olr,bench_fft_cycles,2104
olr,bench_lost_samples,0
olr,bench_update_latency_cycles,23
olr,bench_update_offset_spread,0
olr,cell_area_um2,1.31124e+06
olr,core_area_um2,3.01281e+06
olr,die_area_um2,3.09005e+06
olr,excepted_endpoints,42387
olr,exceptions,44
olr,hold_slack_ns,0.032121
olr,max_delays_ns,149.586
olr,period_ns,7.518
olr,power_mw,78.9906
olr,setup_slack_ns,0.22222
olr,synth_cells,59571
olr,timed_endpoints,94620
olr,wire_length_um,4.02221e+06
