..
   ==========================================================================
   signoff_40.rst
   Sign-off report excerpts of release 4.0
   ==========================================================================

==================================
Sign-off report excerpts of 4.0
==================================

The lines below are the check summaries that ``signoff`` printed in
``make signoff`` of a clean checkout of commit 33c306e on 2026-12-24, one
block for each grade, in the order the target runs them. Notes under each
check are left out. The target ended by printing the final DEF and GDS
sha256, ``2565b52b568ac95f…`` and ``c75212943c75fa67…``, equal to those of
the working build.

``olrc150``
-----------

.. code-block:: text

   signoff 1.6d: olrc150 (block, ihp-sg13g2); logs in /var/cache/olr-clean40/signoff/full150
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  placement    3 of 3 items passed, 38 s
   PASS  grid         7 of 7 items passed, 85 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  bench        18 of 18 items passed, 90 s
   PASS  crossings    12 of 12 items passed, 203 s
   PASS  parasitics   3 of 3 items passed, 246 s
   PASS  corners      15 of 15 items passed, 246 s
   PASS  electrical   28 of 28 items passed, 246 s
   PASS  slack        57 of 57 items passed, 246 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  lvs          13 of 13 items passed, 757 s
   PASS  power        5 of 5 items passed, 1108 s
   PASS  routing      6 of 6 items passed, 1469 s
   PASS  coverage     3 of 3 items passed, 1470 s
   PASS  clocks       27 of 27 items passed, 1636 s
   PASS  constrained  26 of 26 items passed, 1637 s
   PASS  sdc          32 of 32 items passed, 1637 s
   PASS  exceptions   3 of 3 items passed, 1637 s
   PASS  ir           2 of 2 items passed, 1665 s
   PASS  macros       19 of 19 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 1718 s
   PASS  gatesim      24 of 24 items passed, 1975 s
   PASS  mutants      2 of 2 items passed, 2337 s
   PASS  rtl          7 of 7 items passed, 2455 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 76 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_fft_cycles=2104 bench_update_latency_cycles=23 bench_lost_samples=0 bench_update_offset_spread=0 synth_cells=56692 die_area_um2=2.7806e+06 core_area_um2=2.7073e+06 cell_area_um2=1.3148e+06 wire_length_um=3.5614e+06 power_mw=47.414 period_ns=6.667 setup_slack_ns=0.27143 hold_slack_ns=0.025102 timed_endpoints=94773 exceptions=44 excepted_endpoints=42503 max_delays_ns=57.884
   SIGNOFF PASS olrc150: 31 passed; not applicable: frozen, rebuilt, levels

``olrc``
--------

.. code-block:: text

   signoff 1.6d: olrc (block, ihp-sg13g2); logs in /var/cache/olr-clean40/signoff/full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 39 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  bench        18 of 18 items passed, 90 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  crossings    12 of 12 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 189 s
   PASS  lvs          13 of 13 items passed, 423 s
   PASS  parasitics   3 of 3 items passed, 502 s
   PASS  electrical   28 of 28 items passed, 503 s
   PASS  corners      15 of 15 items passed, 503 s
   PASS  slack        57 of 57 items passed, 503 s
   PASS  routing      6 of 6 items passed, 544 s
   PASS  macros       19 of 19 items passed, 1126 s
   PASS  power        5 of 5 items passed, 1543 s
   PASS  ir           2 of 2 items passed, 1610 s
   PASS  clocks       27 of 27 items passed, 1627 s
   PASS  constrained  26 of 26 items passed, 1627 s
   PASS  sdc          32 of 32 items passed, 1627 s
   PASS  exceptions   3 of 3 items passed, 1627 s
   PASS  gatesim      24 of 24 items passed, 2072 s
   PASS  drc          3 of 3 items passed, 2232 s
   PASS  mutants      2 of 2 items passed, 2430 s
   PASS  rtl          7 of 7 items passed, 2473 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       5 of 5 items passed, 85 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_fft_cycles=2104 bench_update_latency_cycles=23 bench_lost_samples=0 bench_update_offset_spread=0 synth_cells=56692 die_area_um2=2.7806e+06 core_area_um2=2.7073e+06 cell_area_um2=1.3148e+06 wire_length_um=3.5614e+06 power_mw=43.792 period_ns=7.518 setup_slack_ns=1.0964 hold_slack_ns=0.025102 timed_endpoints=94773 exceptions=44 excepted_endpoints=42503 max_delays_ns=59.586
   SIGNOFF PASS olrc: 31 passed; not applicable: frozen, rebuilt, levels
