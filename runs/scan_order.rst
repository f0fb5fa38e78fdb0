..
   ==========================================================================
   scan_order.rst
   Scan order along the leaf clock trees
   ==========================================================================

=====================================
Scan order along the leaf clock trees
=====================================

1 Runs
======

The synthesized netlist of the first 3.0 layout was built twice to GDS at
the 150 MHz grade, once with the scan stitch by place (before) and once with
the stitch along the leaf clock trees (after). Both builds started from the
same netlist through ``SYNTH_NETLIST``, so every stage up to global
placement is the same, and the before layout is byte for byte the first 3.0
layout (final DEF sha256 ``0dcb6b9ad70b…``, after ``a297cb850424…``).

.. code-block:: text

   make BUILD=build/scan_order/before SYNTH_NETLIST=build/flow/1_synth.v back-end
   make BUILD=build/scan_order/after  SYNTH_NETLIST=build/flow/1_synth.v back-end
   make hold-classes ANALYSIS_IN=build/scan_order/{before,after}
   make check-targets BUILD=build/scan_order/{before,after}
   make netlist-tests NETLIST=build/scan_order/after/6_final.v \
        SCAN_CHAIN_FILE=build/scan_order/after/3_2_scan_stitch.chains.tsv
   make scan-shift-netlist-bad NETLIST=build/scan_order/after/6_final.v \
        SCAN_CHAIN_FILE=build/scan_order/after/3_2_scan_stitch.chains.tsv

Each build took 3 to 4 minutes with 4 threads. No sign-off run of either
layout exists, so ``scripts/bank_trees.py`` was run on its own without
``--power``, with the func and shift arrival tables of
``scripts/bank_trees.tcl`` at the fast corner, the hold report and the
chain lists. Slacks come from the clock report of each build (flow
extraction, ``olr150`` constraints).

2 Cause
=======

The stitch cut each domain into chains along 40 um serpentine bands. A
100 um square of the core holds registers of 4.14 leaf trees on average
(16 taps of the ungated tree and 63 gated banks), so 4,390 of the 10,308
scan hops of the first 3.0 layout ran between leaf trees, against 4,233 in
2.0 (*Starting point of release 3.0*, section 4.3). Such a hop is timed
between two trees whose clock paths part near the end of the trunk, and 289
of the layout's 1,212 hold buffers sit on ``SCD`` pins.

3 Change
========

The stitch now writes the cell that drives each flop's clock pin into the
flop table (fifth column), which is the clock gate for a gated register and
the domain's clock mux otherwise. The plan takes every gate's bank as one
tree. For the ungated clk_core registers it repeats the tree stage's cut
into 16 tap clusters (quarters of quarters of equal count over all core
registers, across x and then y) on the global placement. Within a domain
the trees are taken whole, in serpentine order of their centres on 200 um
bands, and the flops of a tree are ordered by nearest neighbour from the
end of the previous tree and then improved by 2-opt. Chain count, the
400-flop limit and the 360-flop plan, the fixed chain 31, one domain per
chain and the rule that no chain ends on a synchronizer stage are kept as
they were. The plan takes 5 s.

The stitch reports 77 hops between trees by its own count, and the layout
has 137. The difference lies in the tap cut, which the tree stage makes
with the nine SRAM clock pins included and on the detailed placement. On
the first 3.0 layout, 43 of the 2,604 ungated core registers end up under
another tap than the one that the stitch's cut gives most of their cluster.

4 Results
=========

The table compares the two layouts. Scan wire is the Manhattan distance
from flop to flop along the chains on the final placement.

==========================================  ============  ============
Figure                                      Before        After
==========================================  ============  ============
Scan hops                                   10,308        10,308
Hops between leaf trees                     4,390         137
  between banks                             3,087         50
  between a tap and a bank                  1,151         25
  between taps                              152           62
Scan wire (mm)                              261.5         260.8
Longest chain wire (mm)                     17.45         18.21
Longest hop (um)                            1,112         963
Routed wire, all nets (m)                   3.920         3.938
Clock wire, all trees (mm)                  368.7         359.2
Design area (um2)                           1,910,700     1,913,349
==========================================  ============  ============

The next table gives the hold buffers by class of ``make hold-classes``,
with 2.0 from *Starting point of release 3.0*, section 4.1. The report
finds no domain for a gated register, so its ``SCD`` buffers fall under
"other".

==========================================  ========  ========  ========
Class                                       2.0       Before    After
==========================================  ========  ========  ========
SRAM inputs                                 790       662       744
scan data inside a domain                   2         8         13
shift paths between trunks                  2         7         8
ring to core, ADC inputs                    0         0         0
other                                       560       535       227
  ``SCD`` of gated registers                314       268       6
  ``D`` inside the ring                     177       167       158
  clock controller registers                --        85        50
  the rest                                  69        15        13
total                                       1,354     1,212     992
Buffers on any ``SCD`` pin                  --        289       21
==========================================  ========  ========  ========

By tree (``bank_trees.py --hold``), the ``SCD`` buffers before were 168
from a tap to a bank, 58 from a bank to a tap, 42 between banks and 8
inside a tap. After they are 13 inside a tap, 3 between banks and 3 from a
tap to a bank.

The last table gives the flow's final setup and hold slack (ns) from the
clock report. TNS is zero in every run.

=======  ======  ==============  ==============  ==============  ==============
Mode     Corner  Setup, before   Setup, after    Hold, before    Hold, after
=======  ======  ==============  ==============  ==============  ==============
func     slow    +0.307          +0.193          +0.217          +0.250
func     fast    +1.782          +1.883          +0.051          +0.055
capture  slow    +0.307          +0.193          +0.217          +0.248
capture  fast    +1.766          +1.880          +0.051          +0.055
shift    slow    +0.818          +0.791          +0.116          +0.195
shift    fast    +2.065          +2.163          +0.051          +0.055
=======  ======  ==============  ==============  ==============  ==============

``make check-targets`` passed on both builds (25 core chains of 341 or 342
flops, 4 smp chains of 355 or 356, 2 ring chains of 195 and 196, chain 31
of 2). On the after layout the netlist benches passed, the scan bench with
``RESULT PASS 32 chains, 420 shift cycles``, and the bench given a chain
table with the first chain one flop longer failed as it must
(``RESULT FAIL 1 of 32 chains``).

5 Open points
=============

Every stage after the stitch ran on other nets, so its repairs and the
clock tree came out differently. Three changes are not explained by the
scan order and were not traced.

- The worst func setup path moved from the ``u_fft_buf0`` read (+0.307 ns)
  to ``u_resampler.h0_i[2]`` to ``u_resampler.rs_i[5]`` (+0.193 ns, +0.554 ns
  before). Setup endpoints below 0.4 ns went from 4 to 50, all but a few
  in ``u_resampler`` behind three startpoints, two of which keep the same
  scan successor. The flow's own final stage reads +0.12 ns before and
  +0.19 ns after.
- The SRAM inputs took 82 more buffers. The SRAM clock pins lead the
  clk_core registers by 0.347 ns at the slow corner after, against
  0.423 ns before, and the register skew of clk_core rose from 0.213 to
  0.253 ns (slow) and from 0.122 to 0.201 ns (fast), within the
  specification's 0.6 ns.
- The clock controller registers took 35 fewer buffers.

Only one build of each order was made, so the spread of these figures
between runs is not known. No sign-off extraction or sign-off timing of
either layout was run, and the runs table was not updated.
