..
   ==========================================================================
   hold_classes.rst
   Hold buffers of the final layout by class
   ==========================================================================

=====================
Hold buffers by class
=====================

1 Run
=====

The signed-off layout of the first full pass holds 2,804 hold buffers
(``hold<N>``), 809 delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``) and
1,995 buffers, with 27,606 um2 of cell area. They were added by the hold
repair of the clock tree stage (4_cts), of global routing (5_1) and of the
routed-timing ECO (5_4). ``scripts/hold_classes.py`` sorts them by the
endpoint that they serve and times each class with and without its buffers:

.. code-block:: text

   make hold-classes ANALYSIS_IN=/var/cache/olr-analysis/base
   make hold-classes-fail

The run takes 28 timer sessions, four at a time on one thread each: 9
minutes on a quiet machine and 25 beside other jobs. Two runs gave the same
tables. The second target gives the timer a SPEF that holds one net and must
fail. It did, with ``hold classes: 80536 loaded nets have no parasitics``.

2 Method
========

2.1 Classes
-----------

The timer loads the final DEF and SPEF at one mode and corner, as the clock
report does. Each hold buffer's loads are followed through combinational
cells to the first timing checks (SRAM pins, register data pins, clock gate
enables, output ports). Every such endpoint gets its worst hold path in func
and in shift mode at the fast corner, and each register its domain from the
clock mux that drives its tree (``SCAN_DOMAINS``). A buffer takes the class
of its endpoints, by the first that applies:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoint
     - Mode timed
   * - SRAM inputs
     - a macro pin
     - func
   * - ADC inputs
     - a register whose worst func path starts at ``adc_i`` or ``adc_q``
     - func
   * - ring to core
     - a ``D`` pin of a core register whose worst shift path starts at a
       ring register
     - shift
   * - shift paths between trunks
     - any other data pin whose worst shift path starts in another domain
     - shift
   * - scan data inside a domain
     - an ``SCD`` pin whose worst shift path starts in the same domain
     - shift
   * - other
     - the rest, named in section 3
     - func and shift

Of the 2,804 buffers, 68 serve endpoints of more than one class. Each of
them counts in the class of those that comes first in the tables of
section 3.

2.2 Without the buffers
-----------------------

For each class the timer is loaded again with that class's buffers taken
out of its netlist. The loads of each buffer move to the net that drives it
(for a buffer that drives an output port, the driver moves to the port's
net), and the buffer and the other net are deleted. The SPEF read with it is
a copy in which the two nets of every such buffer are joined at the buffer's
place, so the routed wire stays as it was with the buffer replaced by a
short. Coupling capacitance inside a joined net is grounded, as the reader
does with every coupling capacitor.

The error of the method was measured on the 1,494 buffers of the ECO stage,
whose layout before them is 5_3_route. That layout and the final one were
both extracted in the timer with ``RCX_RULES``, and the slack before the ECO
was read on the final extraction by adding the difference of the two
extractions of the final layout. Over the 1,541 endpoints that the ECO's
buffers serve, the method then reads as follows (method minus layout).

.. list-table::
   :header-rows: 1

   * - Mode
     - Median
     - 5% to 95%
     - Extremes
   * - func, fast
     - +0.002 ns
     - -0.001 to +0.005 ns
     - -0.004 and +0.015 ns
   * - shift, fast
     - +0.002 ns
     - -0.001 to +0.005 ns
     - -0.004 and +0.015 ns

The method reads a few picoseconds optimistic, because the routed wire to the
buffer's place is longer than a route made without it. The difference also
holds the ECO's resizing and rerouting, so it bounds the error from above.

3 Results
=========

The table gives each class at the fast corner in its own mode, and at the
slow corner in the same mode. Slacks are those of the mode's constraints
(0.05 ns hold uncertainty, 5% derate). The repair aimed at
``HOLD_SLACK_MARGIN`` = 0.05 ns above them, and at 0.15 ns at the SRAM
inputs, whose clock pins carry ``HOLD_SRAM_MARGIN`` = 0.1 ns of extra
uncertainty in the flow.

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Buffers (delay cells)
     - Area (um2)
     - Endpoints
     - Without, fast (ns)
     - With, fast (ns)
     - Without, slow (ns)
     - With, slow (ns)
   * - SRAM inputs
     - func
     - 795 (657)
     - 11,667
     - 376
     - -0.220 (231 below 0)
     - +0.171
     - -0.479
     - +0.541
   * - scan data inside a domain
     - shift
     - 1,593 (1)
     - 11,569
     - 1,591
     - +0.084
     - +0.163
     - +0.306
     - +0.454
   * - shift paths between trunks
     - shift
     - 27 (1)
     - 203
     - 11
     - +0.029 (2 below 0.05)
     - +0.149
     - +0.122
     - +0.421
   * - ring to core
     - shift
     - 29 (4)
     - 240
     - 21
     - +0.096
     - +0.140
     - +0.359
     - +0.467
   * - ADC inputs
     - func
     - 21 (17)
     - 307
     - 20
     - +0.781
     - +1.050
     - +0.567
     - +1.183
   * - other
     - func
     - 339 (129)
     - 3,622
     - 325
     - +0.093
     - +0.164
     - +0.352
     - +0.447
   * - other, shift
     - shift
     -
     -
     -
     - +0.044
     - +0.147
     -
     -
   * - total
     -
     - 2,804 (809)
     - 27,606
     - 2,344
     -
     -
     -
     -

The other class holds 171 buffers on ``D`` pins inside the ring domain (the
ring node's shift line), 144 on ``D`` pins inside the core, 11 behind the
``scan_in`` ports, 9 in front of output ports and 4 behind ``ring_in_valid``.
The shift paths between trunks are all ``D`` pins of first synchroniser
stages (``u_sample_fifo`` pointer and echo synchronisers between core and
clk_smp, ``u_ring_node`` acknowledge and ready synchronisers from core to
ring). No scan chain crosses a domain, so no ``SCD`` pin is in that class.

The stage that added each buffer was found by comparing the names in
4_cts.def, 5_3_route.def and 6_final.def. No buffer of an earlier stage was
removed later, and one was resized.

.. list-table::
   :header-rows: 1

   * - Class
     - 4_cts
     - 5_1 global route
     - 5_4 ECO
   * - SRAM inputs
     - 745
     - 39
     - 11
   * - scan data inside a domain
     - 6
     - 241
     - 1,346
   * - shift paths between trunks
     - 1
     - 21
     - 5
   * - ring to core
     - 14
     - 15
     - 0
   * - ADC inputs
     - 2
     - 18
     - 1
   * - other
     - 179
     - 29
     - 131
   * - total
     - 947
     - 363
     - 1,494

4 Findings
==========

Only the SRAM inputs need their buffers to meet hold at all. Without them
231 of 376 macro pins fail, by up to 0.220 ns at the fast corner and
0.479 ns at the slow one. The kit's SRAM hold times (0.13 to 0.39 ns on the
paths looked at) are the cause, and these 795 buffers are 42% of the hold
buffer area.

The 1,593 buffers on scan data inside a domain, 1,346 of them from the ECO,
are not needed by the constraints or by the 0.05 ns margin at this
extraction, because without them the class reads +0.084 ns. The ECO log
counts 1,740 endpoints that met hold and were padded all the same, by the
router's own allowance for coupling and variation on top of
``HOLD_SLACK_MARGIN``. Sign-off, on its own extraction, gave the
block's worst hold as +0.032 ns on a ring to core path in shift mode
(*First full pass: routed layout, sign-off*), where this timer reads that
class at +0.140 ns. An offset of that size would take the scan class below
zero without its buffers, so the padding can only be called surplus once
sign-off has timed the class without it, which was not done.

The paths between trunks keep +0.029 ns without their 27 buffers, above
zero but below the margin. The ring to core paths keep +0.096 ns. Both rest
on the padding of the clk_smp and ring trees at their roots, which the
trunk report (*Trunk risk in shift mode, final pass*) gives per pair of
domains.

The 21 buffers on the ADC inputs are not needed at either corner of the
final layout. The 48 ADC delay cells of the clock tree stage carry that
hold, and 18 of the buffers were added on the estimates of global routing.

4a Closure layout
================

The closure layout (flow of ``c9fbd72``: kit via values, hold margin 0.05
ns and 0.1 ns at the SRAM inputs, no padding of ends that meet it) holds
818 hold buffers, 806 from the clock tree stage, 7 from global routing and
5 from the routed repair. ``make hold-classes`` classes them as below, each
in its own mode at the fast corner. The check of the method against the
layout before the routed repair read a median error of +0.001 ns.

==========================  =========  =================  =================
Class                       Buffers    Without, fast (ns)  With, fast (ns)
==========================  =========  =================  =================
SRAM inputs                 645        -0.192 (181 ends)  +0.162
scan data inside a domain   3          +0.084             +0.121
shift paths between trunks  3          +0.035             +0.078
ring to core                0          none               none
ADC inputs                  0          none               none
other (D pins in the ring)  167        -0.390 in shift    +0.081 in shift
==========================  =========  =================  =================

The scan data class fell from 1,593 buffers to 3, because it met hold
without them and the padding is off. The SRAM inputs are now the largest
class. Their hold times at the fast corner are 0.34 ns (address) to 0.41 ns
(data and bit mask) in the kit's views, and the SRAM clock pins already see
the clock 0.2 to 0.4 ns ahead of their taps' registers, so the delay cells
stay.

5 Not checked
=============

- Only instances named ``hold<N>`` are counted. Hold repair also resized
  existing cells into delay cells, which keep their names: 65 ``load_slew``,
  1 ``max_cap`` and 24 ``input`` cells of the final layout are delay cells.
  The 48 ``adc_delay`` cells and the delay cells at the roots of the
  clk_smp and ring trees are counted nowhere here.
- The classes use the worst path of each endpoint. An endpoint with a second
  path of another class, close in slack, counts once.
- Slacks are read on the flow's SPEF with one timer session per mode and
  corner. The sign-off extraction and its capacitance scaling were not
  applied.
- The runs read the platform's SRAM Liberty views in place of the flow's
  copies in the build folder, which restate only the output capacitance
  limit.
- Capture mode was not timed, because its functional paths are those of
  func and its scan paths do not shift.
