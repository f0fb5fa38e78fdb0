..
   ==========================================================================
   signoff_41.rst
   Sign-off report excerpts of release 4.1
   ==========================================================================

==================================
Sign-off report excerpts of 4.1
==================================

The lines below are the check summaries that ``signoff`` printed in ``make
signoff-record`` on the layout of commit ``cbcc246`` (final DEF sha256
``e9fa6df8e777…``) with the configurations of commit ``01afa29``, on
2026-12-25, one block for each grade, in the order the run printed them.
Notes under each check are left out.

``olrc150``
-----------

.. code-block:: text

   signoff 1.6d: olrc150 (block, ihp-sg13g2); logs in /var/cache/olr-build/signoff/full150
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  structure    6 of 6 items passed, 74 s
   PASS  antenna      1 of 1 items passed, 128 s
   PASS  grid         7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  crossings    12 of 12 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 1199 s
   PASS  electrical   28 of 28 items passed, 1199 s
   PASS  corners      15 of 15 items passed, 1200 s
   PASS  slack        57 of 57 items passed, 1201 s
   PASS  routing      6 of 6 items passed, 1556 s
   PASS  bench        18 of 18 items passed, 1805 s
   PASS  power        5 of 5 items passed, 1893 s
   PASS  clocks       27 of 27 items passed, 1968 s
   PASS  constrained  26 of 26 items passed, 1968 s
   PASS  sdc          32 of 32 items passed, 1968 s
   PASS  exceptions   3 of 3 items passed, 1968 s
   PASS  coverage     3 of 3 items passed, 2045 s
   PASS  ir           2 of 2 items passed, 2277 s
   PASS  lvs          13 of 13 items passed, 2420 s
   PASS  macros       19 of 19 items passed, 2711 s
   PASS  drc          3 of 3 items passed, 2806 s
   PASS  gatesim      24 of 24 items passed, 3555 s
   PASS  mutants      2 of 2 items passed, 3808 s
   PASS  rtl          7 of 7 items passed, 3916 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 103 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_fft_cycles=2104 bench_update_latency_cycles=23 bench_lost_samples=0 bench_update_offset_spread=0 synth_cells=56336 die_area_um2=2.7806e+06 core_area_um2=2.7073e+06 cell_area_um2=1.3226e+06 wire_length_um=3.5457e+06 power_mw=48.919 period_ns=6.667 setup_slack_ns=0.17958 hold_slack_ns=0.055644 timed_endpoints=94861 exceptions=44 excepted_endpoints=42541 max_delays_ns=57.884
   SIGNOFF PASS olrc150: 30 passed; not applicable: frozen, rebuilt, levels, record

``olrc``
--------

.. code-block:: text

   signoff 1.6d: olrc (block, ihp-sg13g2); logs in /var/cache/olr-build/signoff/full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  placement    3 of 3 items passed, 73 s
   PASS  bench        18 of 18 items passed, 75 s
   PASS  grid         7 of 7 items passed, 93 s
   PASS  antenna      1 of 1 items passed, 106 s
   PASS  crossings    12 of 12 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  parasitics   3 of 3 items passed, 252 s
   PASS  electrical   28 of 28 items passed, 252 s
   PASS  corners      15 of 15 items passed, 252 s
   PASS  slack        57 of 57 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 323 s
   PASS  lvs          13 of 13 items passed, 488 s
   PASS  macros       19 of 19 items passed, 780 s
   PASS  clocks       27 of 27 items passed, 1510 s
   PASS  constrained  26 of 26 items passed, 1510 s
   PASS  sdc          32 of 32 items passed, 1510 s
   PASS  exceptions   3 of 3 items passed, 1511 s
   PASS  power        5 of 5 items passed, 1519 s
   PASS  routing      6 of 6 items passed, 1580 s
   PASS  ir           2 of 2 items passed, 1937 s
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  gatesim      24 of 24 items passed, 2576 s
   PASS  mutants      2 of 2 items passed, 2812 s
   PASS  rtl          7 of 7 items passed, 3050 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       7 of 7 items passed, 112 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_fft_cycles=2104 bench_update_latency_cycles=23 bench_lost_samples=0 bench_update_offset_spread=0 synth_cells=56336 die_area_um2=2.7806e+06 core_area_um2=2.7073e+06 cell_area_um2=1.3226e+06 wire_length_um=3.5457e+06 power_mw=45.118 period_ns=7.518 setup_slack_ns=1.0046 hold_slack_ns=0.055644 timed_endpoints=94861 exceptions=44 excepted_endpoints=42541 max_delays_ns=59.586
   SIGNOFF PASS olrc: 30 passed; not applicable: frozen, rebuilt, levels, record

