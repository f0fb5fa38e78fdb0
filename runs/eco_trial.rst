===================================
ECO trial: slip flag on spare cells
===================================

1 Cause
=======

The functional ECO path (``eco/``) was tried once on the routed layout with
spare cells, to see the map, the metal-only stage, the equivalence proof and
the quick sign-off work together before a real change needs them. The
change chosen for the trial is small and reaches a register: the slip flag
of the STATUS register sets only while recording is enabled.

.. code-block:: text

   u_regs.slip_seen <= slip_seen || (slip && record_enable)

It is kept as the ECO ``eco/slip_record`` (change list, RTL patch and
sign-off configuration). It is a trial of the path, and the frozen RTL and
the released layout are not changed by it.

2 Start layout
==============

The trial started from the first routed layout that holds spare cells
(``build/flow/6_final`` as built at 19:29 from the working tree, copied to
the ECO's folder before the run). It holds 975 spare instances in 60
clusters: 735 gates, flops and clock gates, and 240 tie cells. The layout in
``build/flow`` was rebuilt later by the flow and was never written by the
ECO. The map was also run once on that later build, and found spares for
both gates there too.

The change list was first mapped onto the routed layout from before the
spares. There the map stopped as it must:

.. code-block:: text

   eco_map: no free spare sg13g2_a21oi_1 for gate eco_slip_set_n (line 7):
   the layout holds no instance named spare_*

3 Steps
=======

Every step ran through the make targets of ``eco/eco.mk`` with
``ECO_BUILD=/var/cache/olr-eco`` and the start layout copied into
``/var/cache/olr-eco/slip_record``. The table gives each step, its result
and its run time at four threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Run time
   * - ``eco-map``
     - a21oi on ``spare_u_resampler_30_a21oi0`` at (989.76, 627.48) um, 720 um
       from its three drivers, and the inverter on ``spare_u_resampler_30_inv0``,
       97 um from the a21oi and the register (8 nets touched)
     - 4 s
   * - ``eco-map-bad``
     - stops with status 3 on both start layouts (no ``sg13g2_and2_1`` spare)
     - 4 s
   * - ``eco-apply``
     - incremental global route, 8 nets routed again, no router DRC or antenna
       violation, stage checks passed
     - 11 to 16 s
   * - ``eco-equivalence``
     - proved equal (exit 0) to the patched RTL
     - 26 to 39 s
   * - ``eco-equivalence-bad``
     - no answer (exit 2) against the unpatched RTL, with a diagnosis at
       ``u_regs.slip_seen``, taken as the expected failure
     - 14 min 22 s to 14 min 52 s
   * - ``eco-signoff-start``
     - slack fails, electrical passes
     - 3 min 36 s
   * - ``eco-signoff``
     - slack fails as on the start, electrical and frozen pass
     - 5 min 5 s

The stage log ends with these lines:

.. code-block:: text

   eco route result: 0 DRC violations, 0 antenna violations
   stage checks passed

The whole detailed route of the stage took about one second, because the
router kept every wire that the edits left.

4 Before and after
==================

The table compares the start layout with the changed one, both timed by
``eco/slip_record/olr_eco.toml`` with the constraints of the working tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - After the ECO
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - spare cells used
     -
     - 2
   * - nets rerouted
     -
     - 8
   * - router DRC and antenna violations
     -
     - 0 and 0
   * - worst setup slack, func and capture, slow (ns)
     - -0.370
     - -0.370
   * - setup endpoints missed, total (ns)
     - 24, -3.547
     - 24, -3.547
   * - worst hold slack, every mode and corner (ns)
     - 0.044
     - 0.044
   * - setup slack at ``u_regs.slip_seen`` D, func, slow (ns)
     - 6.421
     - 5.467
   * - hold slack at ``u_regs.slip_seen`` D, func, fast (ns)
     - 0.177
     - 0.256
   * - electrical
     - 28 of 28
     - 28 of 28
   * - frozen (ports, placement, base layers, clock tree, pins, pin order, outline)
     -
     - 7 of 7

The setup misses are the start layout's own and are the same to the
picosecond after the ECO. Their worst path lies in the resampler, far from
the changed logic:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.36951 ns (at least 0),
        u_resampler.h0_i[1]$_DFF_PP0_/Q to u_resampler.rs_i[9]$_DFF_PP0_/D;
        24 of 21088 endpoints miss, by 3.547 ns in all

5 Findings
==========

The first sign-off of the changed layout failed ``frozen`` on its own
configuration, which had been written for new cells on free sites:

.. code-block:: text

   fail listed: 1 frozen.except names that match no change: FILLER_*

On spare cells no filler is removed, so the entry was dropped and
``base_layers`` was added to ``keep``. The second run passed 7 of 7.

Against the unpatched RTL the equivalence check ended with no answer
(exit 2) when its search budget ran out, after 858 to 889 s in each of
three runs. It found no relation that proves the designs equal, and
no trace that sets them apart. Its diagnosis listed one point that differs,
at the data input of ``u_regs.slip_seen``, and named as suspects that
register and the two spare cells.
The slip and a disabled recording must both be reached from reset, which
lies deeper than the search went. ``eco-equivalence-bad`` therefore accepts
exit 1, or exit 2 where the diagnosis names a register whose pin the change
list moves (``tools/equivalence_suspects.py``). A difference shown by a trace
was not seen.

The option ``ECO_SITES=free-sites`` was run through ``eco-map`` and
``eco-apply`` on the same start layout in a folder of its own. Both gates
took the sites of one ``sg13g2_fill_8``, which they fill exactly, and the
stage routed them with no violation in 16 s. That layout was not signed off.

6 Trial on the released layout
==============================

The trial was made again on the layout that the closure pass signs off
(flow of commit ``c9fbd72``, final DEF sha256 ``566002109d68…``, 58 spare
clusters), with ``ECO_BUILD=/var/cache/olr-eco2`` and the same change list.
The map put the a21oi on ``spare_u_context_32_a21oi0`` (605 um from its
farthest driver) and the inverter on ``spare_u_context_32_inv1``, and
touched 8 nets. The table gives the results.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``eco-map-bad``
     - stops with status 3, as it must
   * - ``eco-apply``
     - 15 s; 0 DRC and 0 antenna violations
   * - ``eco-equivalence``
     - EQUIVALENT to the patched RTL (exit 0)
   * - ``eco-signoff-start``
     - slack 57 of 57, electrical 28 of 28; setup +0.1632 ns, hold +0.0426 ns
   * - ``eco-signoff``
     - frozen 7 of 7 (cells added, removed, resized and moved 0, nets
       rerouted 8), electrical 28 of 28, slack 57 of 57; setup +0.1632 ns,
       hold +0.0426 ns

``eco-equivalence-bad`` was not run again on this layout (about 15 minutes);
its result above stands for the first trial only.

7 Not checked
=============

The following were not run on the changed layout: the whole sign-off
(routing, antenna, DRC and LVS decks, GDS, gate-level simulation, crossings,
power and drop), the testbench on the patched RTL, the scan shift bench and
the clock report. The setup misses of the first trial's start layout were
that build's own and are gone from the released layout. The ECO is a trial
and is not signed off; the released layout is unchanged.

8 After the trial
=================

The trial's function, a slip flag set only while recording is enabled, was
never part of the specification. No release applies ``eco/slip_record``
(``ECO_RELEASE`` in ``eco/eco.mk``), and its folder and this record stay as
the history of the path. The make targets have changed since: the broken
input of the equivalence check is now a netlist with one pin of the change
moved, exit 2 no longer passes it (*olr design review*, R3-1), and the
script that read the diagnosis (``tools/equivalence_suspects.py``) is removed. Also,
``eco-signoff`` now runs every group. ``slip_record`` has no ``broken.eco``
and was not run with the new targets. The first ECO of a release is
recorded in *ECO status_w1c: STATUS write-one-to-clear and ID on spare
cells*.

The folder ``eco/slip_record`` was removed from the main line when the
change of release 1.1 was taken into the RTL. It stands in commit
``c5a0767``, which ``make release-1.1`` rebuilds, and no release applies it.
