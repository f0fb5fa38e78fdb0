run,commit,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2),instances
east_column,ce2a49e,2_3_grid,,,,,,,
trial_placement,ce2a49e,3_3_detail_place,-2.25,-149.90,-0.29,0.100,not routed,1825997,66645
placement_repair,a8bfc02,3_3_detail_place,0.119,0.00,-0.294,,not routed,1816480,67168
back_end_first_route 1,uncommitted,6_final,-0.462,-1.69,0.049,461 (waived),0,1881434,71381
back_end_first_route 2,uncommitted,6_final,-0.764,-4.51,0.07,465 (waived),0,1887735,71912
back_end_first_route 3,uncommitted,6_final,-0.664,-2.03,0.088,575 (waived),0,1888249,72351
back_end_first_route 4,uncommitted,6_final,-0.306,-0.40,0.073,787 (waived),0,1887866,71532
back_end_first_route 5,uncommitted,6_final,-0.299,-1.44,0.079,444 (waived),0,1888728,71670
back_end_first_route 6,uncommitted,5_1_global_route,,,,10756,not routed,,
first_signoff,1bcede8,signoff (layout/decks/timing),-0.575,-6.18,0.044,444 (waived),0,3011500,71670
channel_groups,37b1fa8,3_3_detail_place,0.418,,-0.295,,not routed,,
grid_between_rails,b96899a,5_1_global_route,,,,330,not routed,,
floorplan_corridor,b96899a,5_1_global_route,,,,1,not routed,,
full_pass 1,6825ded,signoff,-0.122,-0.15,,1 (accepted),0,1904090,
full_pass 2,9e3cbe6,signoff (DRC not run),0 (met),0.00,0 (met),1 (accepted),0,,
full_pass 3,8ceeda0,signoff (PASS with 49eeaa2),0.222,0.00,0.032,2 (accepted),0,1903649,74070
closure rebuild 1,49c90b1,6_final (flow),-9.721,-260.94,-0.031,0,0,,
closure rebuild 2,361b84d,signoff slack and electrical,-0.077,-0.16,0.009,0,0,,
closure rebuild 3,040e7e2,5_1_global_route,,,,1 (stopped),not routed,,
closure rebuild 6,c9fbd72,signoff slack and electrical,0.163,0.00,0.043,1 (accepted),0,1313150,73231
closure,64aba57,signoff (PASS),0.163,0.00,0.043,1 (accepted),0,1313150,73231
eco status_w1c,c5a0767,signoff of the ECO (every group),0.163,0.00,0.043,1 (accepted),0,1313150,73231
gating trial four units,working tree,signoff slack (57 of 57),0.138 (flow),0.00,0.051 (flow),1 (accepted),0,,
gating full pass 1,11ae88d,6_final,-0.141 (flow),,0.050 (flow),0,0,,
gating full pass 2,6f719bd,signoff (FAIL: goals pending row and record),0.498,0.00,0.052,1 (accepted),0,1307609,68925
release 2.0,4ac8e22,make signoff clean checkout (PASS),0.498,0.00,0.052,1 (accepted),0,1307609,68925
trial 150 MHz (2.0 netlist),28f4333,4_cts (placement estimate; olr150 func/capture slow),0.200,0.00,-0.004 (slow; fast not repaired),,,1899467 (cells and macros at the tree; 2.0: 1885854),68167
release 2.0 rebuild (make release-2.0),4ac8e22 (run from 28f4333),make signoff in a clone (PASS; DEF digest equal),0.498,0.00,0.052,1 (accepted),0,1307609,68925
3.0 first route at 150 MHz,c55e839,signoff olr150 whole run (FAIL: clocks slew at an OCC register; record not applicable),0.275,0.00,0.027,,0,1318287,70852
3.0 both OCC test muxes held in the flow,9f692be,signoff olr150 slack/electrical/clocks (FAIL: adc_i[4] hold capture slow; tap fanout 9),0.435,0.00,-0.060,,,,
3.0 core OCC test mux held,22d70c6,6_final (flow clock check FAIL: clk_core insertion 2.726 ns),0.333 (flow),0.00,0.052 (flow),,,,
3.0 latest group moved to the trunk end,22d70c6 + tree stage,signoff olr150 slack/electrical/clocks (PASS; insertion 2.721 ns on sign-off extraction over 2.7),0.339,0.00,0.049,,,,
3.0 up to three groups moved,22d70c6 + tree stage,signoff olr150 slack/electrical (FAIL: rec_ready hold capture fast -0.0001),,0.00,-0.0001,,,,
3.0 measured signal wire RC,9da2373,signoff olr150 slack/electrical/clocks (PASS; skew over every sink 0.629 ns over 0.6),0.252,0.00,0.017,,,,
3.0 final,307cc39,signoff olr150 whole run --record (PASS),0.248,0.00,0.044,,0,1317011,70553
release 3.0 (make signoff clean checkout),5f863da (layout of 307cc39),make signoff: SIGNOFF PASS olr150 and olr; every project check passed,0.248 (150 MHz) / 1.073 (133 MHz),0.00,0.044,,0,1317011,70553
4.0 outline 3.0 flow density 0.72,268462c (trial folder),signoff olrc150 slack/clocks/routing (PASS),0.231,0.00,0.075,3,0,,
4.0 outline 3.0 flow density 0.80,268462c (trial folder),signoff olrc150 slack/clocks/routing (PASS),0.275,0.00,0.037,1,0,,
4.0 SRAM arrival plan and held registers,60ad829,signoff olrc150 slack/clocks/electrical/routing (PASS),0.271,0.00,0.025,1,0,,
4.0 FFT multiply gate at its bank (trial),60ad829 + CLOCK_GATES_AT_BANK,signoff olrc150 slack/clocks (PASS; setup -0.081 against the rule; not kept),0.190,0.00,0.033,,,,
4.0 final (make signoff-record),d071874,signoff olrc150 and olrc whole runs --record (PASS both),0.271 (150 MHz) / 1.096 (133 MHz),0.00,0.025,1,0,1314800,70521
release 4.0 (make signoff clean checkout),33c306e (layout of d071874),make signoff: SIGNOFF PASS olrc150 and olrc; every project check passed; DEF and GDS digests equal,0.271 (150 MHz) / 1.096 (133 MHz),0.00,0.025,1,0,1314800,70521
release 3.0 rebuild (make release-3.0),5f863da (run from 268462c),make signoff in a clone (PASS olr150 and olr; DEF digest equal; GDS equal but for write dates),0.248 (150 MHz) / 1.073 (133 MHz),0.00,0.044,,0,1317011,70553
4.0 rebuild on a new machine (make back-end),a4adbdd,6_final (final DEF equal to release 4.0: 2565b52b…),0.284 (flow),,0.053 (flow),1,,,
4.1 final (make signoff-record),cbcc246 (configurations of 01afa29),signoff olrc150 and olrc whole runs --record (PASS both),0.180 (150 MHz) / 1.005 (133 MHz),0.00,0.056,2,0,1322569,70610
deep-store trial on the repaired RTL,a34a6e5,signoff olrd150 --only slack clocks routing (PASS); clk_core capture insertion 2.582 ns,0.327 (150 MHz),0.00,0.073,0,0,,
