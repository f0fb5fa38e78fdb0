..
   ==========================================================================
   signoff_30.rst
   Sign-off report excerpts of release 3.0
   ==========================================================================

==================================
Sign-off report excerpts of 3.0
==================================

The lines below are the check summaries that ``signoff`` printed in
``make signoff`` of a clean checkout of commit 5f863da on 2026-12-24, one
block for each grade, in the order the target runs them. Notes under each
check are left out.

``olr150``
----------

.. code-block:: text

   signoff 1.6d: olr150 (block, ihp-sg13g2); logs in build/signoff/full150
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 53 s
   PASS  antenna      1 of 1 items passed, 98 s
   PASS  crossings    12 of 12 items passed, 111 s
   PASS  grid         7 of 7 items passed, 161 s
   PASS  bench        18 of 18 items passed, 304 s
   PASS  parasitics   3 of 3 items passed, 460 s
   PASS  electrical   28 of 28 items passed, 461 s
   PASS  corners      15 of 15 items passed, 462 s
   PASS  slack        57 of 57 items passed, 462 s
   PASS  lvs          13 of 13 items passed, 487 s
   PASS  routing      6 of 6 items passed, 916 s
   PASS  coverage     3 of 3 items passed, 1023 s
   PASS  clocks       27 of 27 items passed, 1141 s
   PASS  constrained  26 of 26 items passed, 1142 s
   PASS  sdc          32 of 32 items passed, 1142 s
   PASS  exceptions   3 of 3 items passed, 1142 s
   PASS  macros       19 of 19 items passed, 1524 s
   PASS  placement    3 of 3 items passed, 1526 s
   PASS  power        5 of 5 items passed, 1960 s
   PASS  gatesim      24 of 24 items passed, 2025 s
   PASS  ir           2 of 2 items passed, 2040 s
   PASS  drc          3 of 3 items passed, 2346 s
   PASS  mutants      2 of 2 items passed, 2494 s
   PASS  rtl          7 of 7 items passed, 2559 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 107 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_fft_cycles=2104 bench_update_latency_cycles=23 bench_lost_samples=0 bench_update_offset_spread=0 synth_cells=56692 die_area_um2=3.0901e+06 core_area_um2=3.0128e+06 cell_area_um2=1.317e+06 wire_length_um=3.7891e+06 power_mw=47.07 period_ns=6.667 setup_slack_ns=0.24814 hold_slack_ns=0.043586 timed_endpoints=94773 exceptions=44 excepted_endpoints=42503 max_delays_ns=57.884
   SIGNOFF PASS olr150: 31 passed; not applicable: frozen, rebuilt, levels

``olr``
-------

.. code-block:: text

   signoff 1.6d: olr (block, ihp-sg13g2); logs in build/signoff/full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  crossings    12 of 12 items passed, 125 s
   PASS  grid         7 of 7 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 354 s
   PASS  parasitics   3 of 3 items passed, 486 s
   PASS  electrical   28 of 28 items passed, 486 s
   PASS  corners      15 of 15 items passed, 488 s
   PASS  slack        57 of 57 items passed, 488 s
   PASS  bench        18 of 18 items passed, 634 s
   PASS  lvs          13 of 13 items passed, 768 s
   PASS  placement    3 of 3 items passed, 1000 s
   PASS  clocks       27 of 27 items passed, 1123 s
   PASS  constrained  26 of 26 items passed, 1123 s
   PASS  sdc          32 of 32 items passed, 1123 s
   PASS  exceptions   3 of 3 items passed, 1123 s
   PASS  power        5 of 5 items passed, 1237 s
   PASS  coverage     3 of 3 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 1314 s
   PASS  routing      6 of 6 items passed, 1511 s
   PASS  macros       19 of 19 items passed, 1696 s
   PASS  gatesim      24 of 24 items passed, 1864 s
   PASS  rtl          7 of 7 items passed, 2113 s
   PASS  drc          3 of 3 items passed, 2170 s
   PASS  mutants      2 of 2 items passed, 2227 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 61 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_fft_cycles=2104 bench_update_latency_cycles=23 bench_lost_samples=0 bench_update_offset_spread=0 synth_cells=56692 die_area_um2=3.0901e+06 core_area_um2=3.0128e+06 cell_area_um2=1.317e+06 wire_length_um=3.7891e+06 power_mw=43.477 period_ns=7.518 setup_slack_ns=1.0731 hold_slack_ns=0.043586 timed_endpoints=94773 exceptions=44 excepted_endpoints=42503 max_delays_ns=59.586
   SIGNOFF PASS olr: 31 passed; not applicable: frozen, rebuilt, levels
