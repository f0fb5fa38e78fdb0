..
   ==========================================================================
   placement_repair.rst
   Setup repair added at detailed placement
   ==========================================================================

========================================
Setup repair added at detailed placement
========================================

1 Cause
=======

The trial placement of commit ``ce2a49e`` read -2.25 ns on ``clk_core``,
and a later rebuild of commit ``d02ba89`` read -2.96 ns. The placement stage
ran ``repair_design`` (slew, capacitance and fanout) but no setup repair, so
the stage judged the synthesized gates as they were. The worst paths ran
from ``u_decim32.dec_lander`` through the FFT's block-fill enable into
``u_fft.blk_end_index`` and ``u_fft.blk_end_lander``. Their delay was in
weak drivers on long placed nets, not in logic depth:

.. code-block:: text

     5    1.513    3.120 ^ _077012_/Y (sg13g2_nor2b_1)
     5    1.422    6.201 ^ _097245_/Y (sg13g2_nor2_1)
     2    1.420    7.621 v _097246_/Y (sg13g2_inv_1)
                  -2.961   slack (VIOLATED)

2 Fix
=====

``flow/detail_place.tcl`` now runs ``repair_timing -setup`` on placed
wires after ``repair_design``, with a margin of 0.05 ns
(``PLACE_SETUP_MARGIN``). No RTL changed.

.. code-block:: text

   Iter | Removed | Resized | Inserted |   WNS  |  TNS  | Endpoint
      0 |       0 |       0 |        0 | -0.500 |  -6.7 | u_estimator.residual[17]
  final |    2197 |    9409 |     2182 |  0.545 |   0.0 | u_sched_ram.dout[1]

3 Result
========

The table gives the stage report of ``make place`` before and after the
change, on RTL commit ``d02ba89`` (flow commit ``a8bfc02``). Setup is at the
slow corner and hold at the fast corner, with ideal clocks, 5% derate, the
specification's uncertainty and scan flops in.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup before (ns)
     - Setup after (ns)
     - Hold after (ns)
   * - clk_core
     - -2.961
     - +0.119
     - -0.294
   * - clk_smp
     - +5.461
     - +5.106
     - +0.082
   * - clk_ring
     - +23.674
     - +5.338
     - +0.152
   * - clk_shift
     - +17.974
     - +1.658
     - -0.294

The clk_ring and clk_shift setup figures before the change came from a
report grouped by path group, and after it from the stage report, which
also counts the bounded paths between domains. The placed design has 67,168
components (seven of them macros) and 60.9% utilization.

4 Not checked
=============

Hold is not repaired before the clock tree, so the -0.294 ns (into the
``u_sched_ram`` data inputs at the fast corner) is expected here and is left
to the clock tree stage. Timing here uses estimated wires.
