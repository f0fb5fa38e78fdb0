=======================================================================
ECO status_w1c: STATUS write-one-to-clear and ID on spare cells
=======================================================================

1 Change
========

Release 1.1 makes the three STATUS flags write-one-to-clear and reads ID as
0x4F4C5202 (*olr interface*, section 5). It is made as a metal-only ECO on
the routed layout of release 1.0 (final DEF sha256 ``566002109d68…``). The
frozen RTL, testbench, constraints and flow are unchanged, and the change
is kept in ``eco/status_w1c``: the RTL patch, the testbench patch, the
gate-level change list, the broken netlist input of the equivalence check,
the formal proof of the clear and the sign-off configuration.

The RTL patch changes four files. The register file decodes a STATUS write
(EXECUTE, write, address 0x0004) and clears each flag whose data bit is 1,
with the flag's event taking priority in the same cycle. The STATUS write
is answered done. ID reads 0x4F4C5202. The sources of the flags in the
context (late update, late epoch) and the resampler (slip) become one-cycle
strobes, since they were held until a core reset and would set a cleared
flag again in the next cycle (R3-4). An index past the last lander gives
no slip, which is what the layout's logic gives there.

2 Change list and spares
========================

The change list maps onto 15 spare gates and moves 9 pins. The table gives
the gates by function and the spares used.

.. list-table::
   :header-rows: 1

   * - Function
     - Gates
     - Spares used (cluster)
   * - late strobes: hold inputs tied off
     - 1 inverter as constant one (two pins), one pin to a spare tie net
     - ``u_context_33``
   * - STATUS write decode
     - nand2, nor2 from existing decodes of EXECUTE, address and write
     - ``u_ring_node_38``, ``u_ring_node_31``
   * - clear of each flag
     - 2 nand2 per flag, ahead of the flag's existing nand2
     - ``u_ring_node_31``, ``u_context_32``, ``u_context_33``
   * - done answer of a STATUS write
     - inverter and a21oi on ``ack_status[1]``
     - ``u_ring_node_31``
   * - ID bits 1:0
     - inverter, nor2, 2 xor2 on ``ack_rdata[1:0]``
     - ``u_ring_node_31``, ``u_context_32``

All four clusters lie within 300 um of the register file's decode, so no
free site was needed and no base layer changed. The spares left after the
ECO are given in the table below.

.. list-table::
   :header-rows: 1

   * - Type
     - Placed
     - Used
     - Left
   * - ``sg13g2_inv_1``
     - 116
     - 3
     - 113
   * - ``sg13g2_nand2_1``
     - 116
     - 7
     - 109
   * - ``sg13g2_nor2_1``
     - 116
     - 2
     - 114
   * - ``sg13g2_a21oi_1``
     - 58
     - 1
     - 57
   * - ``sg13g2_xor2_1``
     - 58
     - 2
     - 56
   * - ``sg13g2_mux2_1``, ``sg13g2_buf_2``
     - 58 each
     - 0
     - 58 each
   * - ``sg13g2_sdfrbp_1``
     - 116
     - 0
     - 116
   * - ``sg13g2_slgcp_1``
     - 15
     - 0
     - 15

The map first placed the gates greedily in list order. A gate then saw only
the gates before it, and two flag-clear gates went 570 um from their flag.
The map now exchanges spares while the summed distance of all gates to
their pins falls (``eco/eco_map.py``). The picture ``doc/eco_status_w1c.png``
shows the gates and the touched nets.

3 Steps
=======

Every step ran through the make targets of ``eco/eco.mk`` in the working
tree, at four threads (sign-off at six jobs). The table gives each result.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``eco-apply``
     - incremental global route, 43 nets touched, 0 DRC and 0 antenna
       violations
     - 20 s
   * - ``eco-synth``
     - patched RTL synthesized with the flow's script, 59,345 cells
     - 40 s
   * - ``eco-equivalence``
     - patched synthesis EQUIVALENT to the patched RTL, changed netlist
       EQUIVALENT to the patched synthesis
     - 2 min
   * - ``eco-equivalence-bad``
     - the changed netlist with the constant of the late strobes also on the
       ``rec_valid`` port buffer: NOT-EQUIVALENT (exit 1) with a trace
     - 28 s
   * - ``eco-signoff`` (``--record``)
     - every group: 29 checks passed and ``equiv`` failed on the first RTL
       patch, then ``equiv`` passed (6 of 6) on the corrected patch with the
       same layout
     - 53 min
   * - ``eco-status-cover``, ``eco-status-netlist``
     - the STATUS run passes on the patched RTL (3 cycles of an event met
       by its clear) and on ``6_eco.v``
     - 3 s, 23 s
   * - ``eco-proof``, ``eco-proof-bad``
     - the clear check holds (k-induction, depth 2), covers reached at step
       38, the copy with the clear winning fails at step 39
     - 3 s, 2 s
   * - ``eco-masks``
     - 9 metal and via layers changed, no base layer
     - 48 s
   * - ``eco-lef-check`` (views and views check)
     - views check passes, worst arc difference 9.1 ps; LEF equal to 1.0
     - 15 min

``make signoff`` in a clean checkout of commit ``c5a0767`` then ran the
whole path: the 1.0 layout rebuilt bit for bit and signed off (SIGNOFF
PASS, 30 checks), the ECO applied (the same changed DEF, sha256
``b73fba555aff…``), both equivalence steps EQUIVALENT and the broken input
NOT-EQUIVALENT, the ECO's configuration signed off (SIGNOFF PASS, 30
checks, record 19 of 19), and every bench, target check, STATUS run, proof
and mask comparison passed, in 126 minutes.

.. code-block:: text

   SIGNOFF PASS olr: 30 passed; not applicable: lock, frozen, rebuilt, levels
   SIGNOFF PASS olr-status_w1c: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a checkout outside the project's folder.
It passed 1 of 1 in the working tree.

4 Before and after
==================

The sign-off of the changed layout gives the figures below. The figures
before are those of the release 1.0 sign-off of the same layout before the
change (``runs/signoff.csv``, name ``olr``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 44
   * - worst setup, func and capture, slow (ns)
     - +0.163
     - +0.163
   * - worst setup, shift, slow (ns)
     - +1.302
     - +1.302
   * - worst hold, func and capture, fast (ns)
     - +0.073
     - +0.073
   * - worst hold, shift, fast (ns)
     - +0.043
     - +0.043
   * - slack items, electrical
     - 57 of 57, 28 of 28
     - 57 of 57, 28 of 28
   * - wire length (um)
     - 4,003,060
     - 4,006,926
   * - power, sustained workload, typical (mW)
     - 79.68
     - 79.68
   * - static IR drop, VDD
     - 0.25%
     - 0.25% (2.99 mV)
   * - coverage, lines and branches
     - 97.0%, 96.0%
     - 97.2%, 96.3%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The worst paths of every mode are those of 1.0 and lie outside the change.
At the endpoints that the change feeds, the project's timer
(``make eco-endpoint-slack``, flow extraction without sign-off's corner
scaling) gives the table below, in ns, for mode func. Capture gives the
same figures at these endpoints.

.. list-table::
   :header-rows: 1

   * - Endpoint (D pin)
     - Setup slow, before / after
     - Hold fast, before / after
   * - ``u_regs.late_update_seen``
     - 6.423 / 2.431
     - 0.195 / 0.177
   * - ``u_regs.late_epoch_seen``
     - 6.538 / 2.546
     - 0.176 / 0.170
   * - ``u_regs.slip_seen``
     - 6.497 / 2.524
     - 0.171 / 0.196
   * - ``u_regs.ack_status[1]``
     - 3.396 / 2.937
     - 0.246 / 0.334
   * - ``u_regs.ack_rdata[0]``
     - 2.542 / 1.900
     - 0.315 / 0.475
   * - ``u_regs.ack_rdata[1]``
     - 2.879 / 2.375
     - 0.258 / 0.374
   * - ``u_context.late_update``
     - 2.111 / 2.111
     - 0.197 / 0.209
   * - ``u_context.late_epoch``
     - 3.773 / 3.771
     - 0.188 / 0.254
   * - ``u_resampler.slip``
     - 3.016 / 3.016
     - 0.224 / 0.357

The flags lose about 4 ns of setup through spares up to 700 um of wire
away, and keep more than 1.9 ns at every changed endpoint.

The GDS of 1.0 and 1.1 were compared layer by layer
(``scripts/gds_masks.py``). The changed layers are Metal1 (via landing
pads only, no XOR area), Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3
and Via4. Activ, GatPoly, Cont, the implants, NWell, TopVia1, TopMetal1 and
TopMetal2 show no difference.

.. code-block:: text

   gds_masks: build/flow/6_final.gds against build/eco/status_w1c/6_eco.gds, top olr, 33 layers, 9 changed, 48 s
   gds_masks: changed metal layers: Metal1.drawing Metal2.drawing Via1.drawing Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing
   gds_masks: changed base layers: none

5 What failed on the way
========================

The first RTL patch changed the register file alone. The STATUS run of the
patched testbench found that a cleared flag was set again in the next
cycle, because its source in the context or the resampler held the event
until a core reset. The sources were made strobes (R3-4), three more pins
moved in the change list, and one spare inverter serves as the constant.

The first equivalence proof of the changed netlist against the patched RTL,
guided by the released synthesis alone, ended with no answer after 15
minutes. With the stages of the patched RTL's own synthesis as well, it
passed for the first patch and again ended with no answer for the second.
Its diagnosis then named the slip register. The whole sign-off failed
``equiv`` at the same register:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 711 s
           fail registers: 1 of 10350 registers' next states differ from the synthesised netlist: u_resampler.slip

The patch's slip strobe differed from the layout's logic only where the
lander index is past the last lander or its unused high bit is set, states
that are never reached. A random comparison of the two netlists' next-state
functions, register names aligned, showed no difference over 6,400 states
with the index in range. The patch now takes the index as the layout does,
with no slip past the last lander, and ``equiv`` passes 6 of 6. The
project's proof was split in two steps, the patched synthesis against the
RTL and the changed netlist against that synthesis, and each passes in
under a minute.

The broken input of the equivalence check took three tries. Moving the data
bit of the late-update clear differs only after a late update and a STATUS
write, deeper than the search reaches from reset, and the check ended with
no answer, which now fails it. Holding the slip register's tied input at one
differs at a register in the first cycle after reset, but the checker,
with registers free, judges only the ports, and again gave no answer. With
registers paired by name it named the slip register's data as the point
that differs, and still gave no answer (exit 2), because the spare flops and
the OCC clock gates have no partner. The broken input now puts the constant
of the late strobes on the ``rec_valid`` port buffer as well, a wrong pin of
the change that the port shows in the first cycle after reset, and the check
ends with a difference and its trace (exit 1) in 28 s.

The testbench's count of events that meet their clear reads a register
inside the design, which a sign-off bench may not do. The count is compiled
in only for ``eco-status-cover``. The sign-off's STATUS run is an extra
bench, which counts for coverage and mutants alone.

6 Not checked
=============

- Slip can't be raised from the ports (the rate word holds the step at 0.5
  or more, and the model gives no slip), so the clear of bit 2 is shown by
  the formal proof and by a write of bit 2 that keeps the other flags.
- A late update is raised only with ``clk_core`` slowed to 12 ns for about
  40 us, with the RTL's assertions off in that window.
- That a STATUS write answered error during or just after a core reset is
  not executed is checked only by its answer, since no flag can be set in
  that window.
- The event that meets its clear in one core cycle is placed by the bench
  through a stretched ring clock phase and counted by the register file's
  check. The sign-off bench can't count it.
- The endpoint table uses the flow's extraction without sign-off's corner
  scaling.

7 On the main line
==================

The folder ``eco/status_w1c`` was removed from the main line when the change
was taken into the RTL. It stands in commit ``c5a0767``, which
``make release-1.1`` rebuilds. The formal proof of the clear moved to
``tests/status``, and ``status-cover`` and ``status-netlist`` make the
STATUS run on the main line's RTL and final netlist.
