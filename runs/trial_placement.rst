..
   ==========================================================================
   trial_placement.rst
   First synthesis and trial placement of olr
   ==========================================================================

==========================================
First synthesis and trial placement of olr
==========================================

1 Run
=====

The run took the RTL of commit ``ce2a49e`` (``LANDERS`` = 3) through
synthesis, floorplan, scan swap, power grid, global placement, scan stitch
and detailed placement with ``make place``. Timing at placement uses
estimated wire parasitics and ideal clocks, setup at the slow corner and hold
at the fast corner, on the implementation constraints that time all clocks
together. The early sign-off check (``make signoff-early``) ran on the placed
DEF.

A first attempt stopped at the global placement stage check, because the
east column of SRAMs stood 0.04 um outside the core. The floorplan puts
``u_log_ram`` flush with the east core edge, and ``place_macro`` then moved
the column by 0.36 um to align the macro pins with the tracks. The column now
stands two sites inside the edge.

2 Instance counts
=================

The placed-to-synthesized ratio that sets ``LANDERS`` (design review item
DR-13) comes from the counts below. Both counts include the seven macros, and
the placed count has no fill or decap cells yet.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Instances
   * - Synthesized netlist
     - 59,198
   * - Floorplan, after the buffers of synthesis are removed
     - 56,474
   * - Detailed placement, after scan, port buffers and repair
     - 66,645
   * - Ratio of placed to synthesized
     - 1.126

Synthesis reported 10,337 registers, of which 10,317 became scan flops in 31
stitched chains (longest 355 flops). Repair inserted 8,567 buffers in 1,943
nets, mostly the trees of ``scan_en`` and the resets. The placed count is more
than twice the planned 31,000 instances at three landers, so the lander count
and the outline need the architects' decision before RTL freeze.

3 Outline and utilization
=========================

The outline follows from the synthesized area at 52% starting utilization
and an aspect of 1.5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,145.60 x 1,440.18 um
   * - Core
     - 2,125.44 x 1,417.50 um (3,012,811 um2)
   * - Cell area entering the floorplan
     - 974,126 um2
   * - Macro area
     - 592,413 um2
   * - Starting utilization
     - 52.0%
   * - Utilization after detailed placement
     - 61.2%
   * - Design area after detailed placement
     - 1,825,997 um2
   * - Global placement overflow
     - 0.100

The core is 2,125 um wide, above the 1,850 to 2,000 um for which the macro
placement rules of the plan were derived.

4 Timing at placement
=====================

The worst slack of each clock is given in the table below, with its
endpoint. Setup counts the clock's own paths, the crossing bounds and the
recovery checks of the resets.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup slack (ns)
     - Setup endpoint
     - Hold slack (ns)
     - Hold endpoint
   * - clk_core
     - -2.25
     - ``u_estimator.residual[17]``/D
     - -0.29
     - ``u_sched_ram`` A_DIN[3]
   * - clk_smp
     - 5.31
     - ``u_frontend.integ3_i[17]``/RESET_B (recovery)
     - 0.08
     - ``u_occ_smp.u_rst.stage[1]``/D
   * - clk_ring
     - 4.83
     - ``u_ring_node.line[11][8]``/RESET_B (recovery)
     - 0.15
     - ``u_ring_node.summary_mine``/SCD
   * - clk_shift
     - 1.43
     - ``u_recorder.log_ram_men``/RESET_B (recovery)
     - -0.29
     - ``u_sched_ram`` A_DIN[3]

Total negative setup slack was -149.90 ns, all of it in ``clk_core``.
Synthesis had already estimated the clock missed by 1.52 ns, on a path from
``u_context.expected_index[2]`` to ``u_context.expected_index[30]``. The hold
misses into the schedule SRAM are expected before the clock tree, since no
hold repair runs before it.

The stage summary of the flow printed +1.107 ns for ``clk_core`` setup,
because it took the first path group that the timer returned (the reset
recovery checks) instead of the worst. It now takes the worst of all groups.

5 Not checked
=============

No clock tree was built and nothing was routed, so clock latency, skew, DRC,
IR drop and the parasitics of routed wires are unknown. The SRAM timing rests
on the kit's Liberty views at the slow and fast corners. The equivalence of
the placed netlist with the RTL is reported in the run table once it ends
with a verdict.
