run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),instances
east_column,ce2a49e,2_3_grid,,,,,,,
trial_placement,ce2a49e,3_3_detail_place,-2.25,-149.90,-0.29,0.100,not routed,1825997,66645
placement_repair,a8bfc02,3_3_detail_place,0.119,0.00,-0.294,,not routed,1816480,67168
