..
   ==========================================================================
   trunk_risk.rst
   Hold between clock trunks in shift and capture
   ==========================================================================

========================
Trunk risk in shift mode
========================

1 Run
=====

In shift mode ``clk_shift`` reaches the core, clk_smp and ring flops
through three trees of their own. Each OCC passes it through its shift gate,
test mux and mode mux into the ``clk_core`` trunk or the clk_smp tree, and
the ring test mux passes it into the ring tree. Hold on a path between two domains rests
on the difference of two such clock paths of about 0.9 ns each at the fast
corner (DR-12). ``scripts/trunk_report.tcl`` finds, for every pair of
domains, the worst hold path in shift mode, the last pin that its launch
and capture clock paths share, and the delay of each clock path after that
pin. In capture mode it does the same for each OCC's own sequence and for
each domain under its pulses.

.. code-block:: text

   make trunk-report ANALYSIS_IN=/var/cache/olr-analysis/base
   make trunk-report-fail

The first target runs four timer sessions (shift and capture, slow and
fast) on the final DEF and SPEF with the mode's constraints and one corner
each, as the clock report does. The second gives the timer a SPEF that holds
one net, and stopped as it must, with ``trunk report: 80536 loaded nets
have no parasitics``. A domain is the set of registers whose clock net
leads back through buffers, inverters and delay cells to its clock mux
(``SCAN_DOMAINS``): 8,523 core, 1,421 clk_smp and 391 ring registers.

2 Shift mode
============

2.1 Where the trunks part
-------------------------

Every pair of domains parts at the output of ``clk_shift_port13659``, the
``sg13g2_buf_4`` that the clock tree stage put on the ``clk_shift`` pin.
Behind it each domain has a clock path of its own, as follows.

- core: the ``u_occ_core`` shift gate, test mux and mode mux, three trunk
  buffers, spine, tap, tap pads and leaves
- clk_smp: the ``u_occ_smp`` gate and muxes, two buffers and a delay cell
  of root padding, and the clk_smp tree
- ring: the ring test mux, four buffers and a delay cell of root padding,
  and the ring tree

The shared part is 0.07 ns long, so clock reconvergence pessimism removal
gives back only 0.0075 ns (fast) and 0.0174 ns (slow).

2.2 Worst hold between domains
------------------------------

The table gives the worst hold path of each pair with the clock delay of
each side after ``clk_shift_port13659/X`` (launch early, capture late, 5%
derate included). Endpoints counts the endpoints that paths from the launch
domain reach. No pair has a path from ``clk_smp`` to ring or back.

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Corner
     - Hold slack (ns)
     - Launch side (ns)
     - Capture side (ns)
     - Capture minus launch (ns)
   * - core to clk_smp
     - 7
     - fast
     - +0.159
     - 0.785
     - 0.914
     - +0.129
   * -
     -
     - slow
     - +0.421
     - 1.824
     - 2.153
     - +0.329
   * - core to ring
     - 51
     - fast
     - +0.132
     - 0.794
     - 0.893
     - +0.099
   * -
     -
     - slow
     - +0.400
     - 1.867
     - 2.093
     - +0.226
   * - clk_smp to core
     - 40
     - fast
     - +0.145
     - 0.826
     - 0.870
     - +0.044
   * -
     -
     - slow
     - +0.438
     - 1.943
     - 2.052
     - +0.109
   * - ring to core
     - 67
     - fast
     - +0.140
     - 0.808
     - 0.931
     - +0.123
   * -
     -
     - slow
     - +0.434
     - 1.887
     - 2.053
     - +0.166

The worst paths are these:

.. list-table::
   :header-rows: 1

   * - Pair
     - Startpoint
     - Endpoint (fast corner)
   * - core to clk_smp
     - ``u_sample_fifo.rd_up``
     - ``u_sample_fifo.u_wr_peer_up_sync.stage[0]`` ``D``
   * - core to ring
     - ``u_regs.ack_rdata[11]``
     - ``u_ring_node.result_rdata[11]`` ``D``
   * - clk_smp to core
     - ``u_sample_fifo.wr_up``
     - ``u_sample_fifo.u_rd_peer_up_sync.stage[0]`` ``D``
   * - ring to core
     - ``u_ring_node.req_wdata[32]``
     - ``u_regs.access_wdata[32]`` ``D``

Every path between domains ends on a ``D`` pin. No scan chain crosses a
domain (each chain of ``3_2_scan_stitch.chains.tsv`` holds one domain), so
no ``SCD`` pin has a launch flop in another domain. The data pins are timed
in shift mode because the scan flop's ``D`` hold check has no condition on
``SCE``.

For comparison, the worst hold inside each domain at the fast corner is
+0.158 ns (core), +0.139 ns (clk_smp) and +0.145 ns (ring), where the
clock paths part at a leaf or a tree buffer at most 0.17 ns from the
flops.

2.3 What the margin rests on
----------------------------

On every pair the capture side is the later one, so the crossings need hold
delay on top of their own logic. That delay came from hold buffers (27 on
paths between trunks and 29 on ring to core, see *Hold buffers of the final
pass by class*). The 5% derate works on the whole unshared delay. With about
0.85 ns on each side at the fast corner, it takes 0.05 x (0.85 + 0.89) =
0.087 ns from the ring to core path, about as much as its slack of
+0.140 ns. A change of 0.1 ns in the root padding of one tree, or in the
``clk_core`` trunk, moves every crossing of that domain by the same amount.
The clock tree stage padded the roots so that the mean ``clk_shift``
arrival of the clk_smp and ring trees matches the core's within 0.068 ns at
both corners (4_cts log):

.. code-block:: text

   clock_smp: clk_shift behind clk_core by -0.059 ns slow, 0.019 ns fast after padding
   clock_ring: clk_shift behind clk_core by 0.062 ns slow, 0.068 ns fast after padding

2.4 Capture-enable bits
-----------------------

The two capture-enable bits are clocked by ``clk_shift`` through each OCC's
enable gate, which also parts from the others at ``clk_shift_port13659/X``.
The shift from ``u_occ_core.capture_enable`` to ``u_occ_smp.capture_enable``
holds +0.162 ns at the fast corner, with 0.063 ns and 0.070 ns of unshared
clock. Each bit reaches its own OCC's sequence on the functional clock
through a bound of one functional period without clock latency, met by
5.98 ns (core) and 13.72 ns (clk_smp) at the slow corner.

3 Capture mode
==============

Each OCC passes two pulses of its functional clock through its functional
gate, test mux and mode mux into its trunk. The table gives the arrival at
the mode mux output, where the trunk starts, early and late, on the paths
reported.

.. list-table::
   :header-rows: 1

   * - Domain
     - Trunk root, fast (ns)
     - Trunk root, slow (ns)
     - Worst hold, fast (ns)
     - Worst setup, slow (ns)
   * - core (``u_occ_core`` pulses)
     - 0.236 to 0.262
     - 0.570 to 0.630
     - +0.158
     - +0.380
   * - clk_smp (``u_occ_smp`` pulses)
     - 0.224 to 0.249
     - 0.551 to 0.613
     - +0.139
     - +5.298
   * - ring (``clk_shift`` through the ring mux)
     - 0.141 to 0.155
     - 0.340 to 0.375
     - +0.145
     - +34.223

The OCCs' own registers run on the functional clock ahead of the muxes and
are not in the trees. Their paths part at the clock pin or at the buffer that
drives their registers (``clk_core_registers13657``,
``clk_smp_registers13658``), so almost nothing is unshared.

.. list-table::
   :header-rows: 1

   * - Path
     - Hold, fast (ns)
     - Setup, slow (ns)
     - Parting point
   * - ``u_occ_core`` sequence
     - +0.090
     - +1.659
     - ``clk_core`` pin or ``clk_core_registers13657``
   * - ``u_occ_core`` gate enable (``func_gate_open`` to the functional gate)
     - +4.026
     - +2.561
     - ``clk_core`` pin
   * - ``u_occ_smp`` sequence
     - +0.091
     - +5.629
     - ``clk_smp`` pin or ``clk_smp_registers13658``
   * - ``u_occ_smp`` gate enable
     - +8.082
     - +6.367
     - ``clk_smp`` pin

The worst hold of each sequence is the ``scan_en`` synchroniser, whose clock
paths part at the register buffer. The gate enable leaves on the falling
edge and is checked at the gate's clock pin, half a period later. In capture
mode the capture-enable bits are not clocked (``scan_en`` is 0 and closes
their gates), so the timer finds no path from them, and their rows stay
empty by design.

3a Closure layout
================

The closure layout (flow of ``c9fbd72``, kit via values, ``make
trunk-report``) gives the worst hold between domains in shift mode below.
Every pair still parts at the ``clk_shift`` pin buffer, with 0.89 to 1.05
ns of unshared delay on each side at the fast corner and 1.98 to 2.34 ns at
the slow corner.

========================  ==========  ==========  ==========
Pair, launch to capture   Fast (ns)   Slow (ns)   Endpoints
========================  ==========  ==========  ==========
core to smp               +0.084      +0.171      7
core to ring              +0.095      +0.165      51
smp to core               +0.052      +0.328      40
ring to core              +0.064      +0.386      67
========================  ==========  ==========  ==========

In capture mode the OCCs' own sequences hold +0.092 ns (core) and +0.089 ns
(clk_smp) at the fast corner. Sign-off's worst shift hold on this layout is
+0.043 ns, at a scan input port.

4 Not checked
=============

- Only the worst path of each pair is broken down. Other crossing
  endpoints may part at the same pin with other delays on each side.
- Slacks use the flow's SPEF with the constraints' derate. Sign-off, on its
  own extraction, read the worst shift hold at +0.032 ns on a ring to core
  path, 0.108 ns below this timer's +0.140 ns, and was not broken down.
- The runs read the platform's SRAM Liberty views in place of the flow's
  copies in the build folder, which restate only the output capacitance
  limit.
- The trunk report does not change the layout or check a limit. It lists
  what the margin rests on.
