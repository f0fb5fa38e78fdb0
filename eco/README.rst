================================
Functional ECOs of the olr block
================================

1 Design
========

A functional ECO changes the logic of the routed olr layout without a new
synthesis or placement. The RTL and flow scripts of the release stay as they
are, so that make still rebuilds its database ``build/flow/6_final.odb``.
Each ECO lives in a folder ``eco/NAME/`` that holds the files below.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``changes.eco``
     - gate-level change list, read by ``eco/eco_map.py``
   * - ``rtl.patch``
     - the same change on the RTL, applied with ``patch -p1`` to a copy of ``rtl/``
   * - ``tb.patch``
     - testbench change, applied the same way to a copy of ``tb/`` (optional)
   * - ``broken.eco``
     - pins to move in a copy of the changed netlist, which equivalence must refuse
   * - ``olr_eco.toml``
     - sign-off configuration of the changed layout, with its ``[frozen]`` table

The ECOs that a release applies are listed in ``ECO_RELEASE`` in
``eco/eco.mk``. The list is empty on the main line, and ``make signoff``
applies no ECO. Release 1.1 applied ``status_w1c`` alone to the layout of
release 1.0. ``slip_record`` was a trial of the path on that layout, and its
function was never part of the specification. Both folders were removed from
the main line when the change of release 1.1 was taken into the RTL. They
stand in commit ``c5a0767``, which ``make release-1.1`` rebuilds, and the
formal proof of the STATUS clear moved to ``tests/status``. The next
metal-only change will be made on the layout of release 2.0.

The layout placed about 1% spare cells in clusters over the core
(``flow/spares.tcl``). Every spare instance name starts with ``spare_``, and
the inputs of each spare are tied low by ``sg13g2_tielo`` cells named
``spare_*_tie*``. The outputs are left open. A normal ECO is metal-only: each
new gate is taken from the nearest free spare of its type, and only wires
change. The option ``ECO_SITES=free-sites`` places new cells on free row
sites instead, which changes the base layers as well.

2 Change list
=============

The change list is plain text with one change a line. Text after ``#`` is a
comment. Instance, pin and net names are those of the routed netlist,
written without DEF escapes (``u_context.epoch_loads[2][1]``). The four
kinds of line are given in the table below.

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``gate NAME CELL PIN=NET ...``
     - new gate of library cell ``CELL``, with every pin given connected to its net
   * - ``connect INST/PIN NET``
     - the pin leaves its net and joins ``NET``
   * - ``disconnect INST/PIN``
     - the pin is left open
   * - ``invert NAME NET [INST/PIN ...]``
     - an ``sg13g2_inv_1`` named ``NAME`` is driven by ``NET`` and drives the
       net ``NAME_y``, to which the listed loads move (every cell input on
       ``NET`` if none is listed, while ports stay on ``NET``)

A net that the layout lacks is created, and it must be driven by the change.
After the change every touched net must have exactly one driver where it has
loads, so a mistyped net name stops the map. The gate's ``NAME`` is used for
a cell on free sites. A spare keeps its own instance name. On a spare, input
pins that the line does not name stay on their tie net. On free sites every
input pin must be named.

The trial ECO ``slip_record`` of commit ``c5a0767`` reads as follows:

.. code-block:: text

   gate    eco_slip_set_n  sg13g2_a21oi_1  A1=u_resampler.slip A2=u_regs.record_enable B1=u_regs.slip_seen Y=eco_slip_set_n
   gate    eco_slip_set    sg13g2_inv_1    A=eco_slip_set_n Y=eco_slip_set
   connect u_regs.slip_seen$_DFF_PP0_/D  eco_slip_set

3 Mapping
=========

``eco/eco_map.py`` reads the DEF of the routed layout and the LEF files of
the technology, the cells and the SRAMs. It uses only the Python standard
library. Gates are mapped in the order of the list, so each gate must
connect to a pin of the layout or to a gate listed before it. The points of
a gate are the driver of each net on its inputs and the loads of each net on its
outputs, at their pin positions. A gate that was mapped earlier counts at
its own place. The spare or site with the smallest sum of Manhattan
distances to these points is chosen.

Greedy mapping in list order sees only the gates listed before each one.
Once every gate is placed, the map therefore moves each gate to another free
spare of its type, or swaps two gates of one type, while the summed distance
of all gates to all their pins falls.

A spare is free when none of its outputs is connected and every input is
open or on a net driven by a tie cell. A spare used by an earlier ECO is
therefore never taken again. On free sites, filler cells count as free and
placement blockages do not. The fillers under a new cell are removed by the
stage, and the gap that is left is filled again.

The map writes two files into the ECO's build folder: ``eco.tcl``, the
stage script, and ``map.tsv``, which lists each gate's cell and place, its
distance to its pins (``reach_um``) and the touched nets with their drivers
and load counts. Its exit status is given in the table below.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - every gate was mapped, and both files were written
   * - 2
     - the change list, DEF or LEF can't be read, or the change leaves a net
       with no driver or several
   * - 3
     - a gate found no free spare of its type, or no free sites, and nothing is written

4 Stage
=======

``eco.tcl`` runs in the layout tool with ``STAGE_IN`` and ``STAGE_OUT`` like
the flow's stages. It loads the database with ``flow/back_end_load.tcl``,
opens an incremental global route, removes the fillers under new cells,
creates the new nets, and moves each pin. The wires of every touched net
are then destroyed, the tie nets of the used spares included, and the
incremental global route is closed. ``eco/eco_route.tcl`` follows with the
detailed route, antenna repair where needed, fill, ``global_connect``,
extraction and the flow's stage checks, and writes ``6_eco.odb``, ``.def``,
``.v`` and ``.spef``. The stage fails on any router DRC or antenna
violation, after the views are written.

The dont_touch mark is lifted from each used spare for good, since the gate
is now part of the logic. Touched nets that carried the mark get it back
after the edits. The gate whose output a change replaces is left in place,
without loads.

5 Make targets
==============

The targets are in ``eco/eco.mk``, which the top Makefile includes. They take
the variables below.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``ECO``
     - first of ``ECO_RELEASE``, none while it is empty
     - folder of the ECO under ``eco/``
   * - ``ECO_BUILD``
     - ``build/eco``
     - build folder, written as ``ECO_BUILD/ECO``
   * - ``ECO_START``
     - ``build/flow/6_final``
     - routed layout to start from, without extension (``.odb``, ``.def``,
       ``.v``, ``.spef`` and ``.gds`` are copied)
   * - ``ECO_SITES``
     - ``spares``
     - ``spares`` or ``free-sites``

The targets are given in the table below. Every one works on the copy in
``ECO_BUILD/ECO``. A build folder inside ``build/flow`` is refused.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``eco-source``
     - copies ``rtl/`` and ``tb/``, applies the patches, and writes the
       design file ``source/design.json`` that names the copies
   * - ``eco-synth``
     - synthesizes the patched RTL into ``synth/1_synth.v`` with the flow's
       own script and settings
   * - ``eco-map``
     - copies the start layout and writes ``eco.tcl`` and ``map.tsv``
   * - ``eco-map-bad``
     - maps ``tests/cases/eco_missing_spare.eco`` onto spares and passes only
       if the map stops with status 3
   * - ``eco-apply``
     - runs the stage into ``6_eco.*`` with its log in ``logs/6_eco.log``
   * - ``eco-gds``
     - streams ``6_eco.gds`` out as the flow streams its final GDS
   * - ``eco-equivalence``
     - proves ``6_eco.v`` equal to the patched RTL, guided by the stages of
       ``eco-synth``; only exit status 0 passes
   * - ``eco-equivalence-bad``
     - moves the pins of ``broken.eco`` in a copy of ``6_eco.v``
       (``eco/eco_break.py``) and passes only if the proof ends with a
       difference (status 1); no answer (status 2) fails
   * - ``eco-signoff``
     - every group of ``signoff run eco/ECO/olr_eco.toml`` into ``signoff/``
   * - ``eco-signoff-record``
     - the same run, writing its figures to ``runs/signoff.csv``
   * - ``eco-signoff-design``
     - lock, design file and bench of the patched RTL, with no layout (CI)
   * - ``eco-signoff-quick``
     - slack, electrical and frozen only, while working
   * - ``eco-signoff-start``
     - slack and electrical of the start layout, for the figures before the change
   * - ``eco-netlist-tests``
     - scan shift, clock controllers, four-state reset and capture benches on
       ``6_eco.v``, with the chain table of the released layout
   * - ``eco-check-targets``
     - floorplan, keep-out, pin and chain targets on ``6_eco.def``
   * - ``eco-masks``, ``eco-masks-bad``
     - GDS of the start and changed layouts compared layer by layer
       (``scripts/gds_masks.py``), and its two broken inputs
   * - ``eco-views``, ``eco-lef-check``
     - hand-off views of ``6_eco`` with their check, and the LEF compared
       with the released LEF
   * - ``eco-endpoint-slack``, ``eco-endpoint-slack-bad``
     - setup and hold at the D pins of ``ECO_SOURCE/endpoints.txt`` on the
       start and changed layouts, func and capture, slow and fast, one
       session each (``scripts/endpoint_slack.tcl``), and its refusal of a
       missing pin
   * - ``eco-picture``, ``eco-picture-fail``
     - ``doc/eco_ECO.png``, the spares used and the touched nets, and its
       refusal of a map that names a missing instance
   * - ``eco-release``
     - every ECO of ``ECO_RELEASE`` through apply, equivalence, sign-off and
       the project's checks; ``make signoff`` runs it after the released layout

``make signoff`` from a clean checkout rebuilds the layout, signs it off,
runs the project's checks on it, and then runs ``eco-release``, which does
nothing while ``ECO_RELEASE`` is empty.

6 Sign-off configuration
========================

``olr_eco.toml`` includes ``signoff/olr.limits.toml`` and repeats the modes,
clocks, macros, scan, crossing, offset and bench entries of
``signoff/olr.toml``. It must follow that file when it changes. Its design
file is the one that ``eco-source`` writes, so the bench, coverage, mutants
and the ``rtl`` check read the patched RTL and testbench, and ``files.synth``
is the netlist of ``eco-synth``, against which the ``equiv`` check compares
the changed layout. Its ``[files]`` point at the ECO's DEF and GDS through the
variables ``eco_dir`` and ``eco_layout``, which the make targets set. Its
``[frozen]`` table compares the changed layout with the copy of the start
layout, and its goals hold the change to spare cells (no cell added, removed,
moved or resized). The entries kept by each kind of ECO are given in the
table below.

.. list-table::
   :header-rows: 1

   * - Kind
     - ``keep``
     - ``except``
   * - spare cells
     - ports, placement, base_layers, clock_tree, pins, pin_order, outline
     - ``spare*`` only where a spare flop joins the clock tree
   * - free sites
     - ports, placement, clock_tree, pins, pin_order, outline
     - ``FILLER_*``, the fillers removed under the new cells

Logic and netlist are not kept, because the ECO changes them on purpose.
The faults of ``signoff/olr.toml`` are planted in ``rtl/`` and ``tb/``, which
the patched copy does not read, so the ECO's configuration lists none.
A bench run beyond the twelve of the design file is an extra bench, which
sign-off counts for coverage and mutants alone. The STATUS run of
``status_w1c`` was one. On the main line it is an extra bench of the block's
own configuration, and ``status-cover`` and ``status-netlist`` run it as the
project's own checks.

7 Caveats
=========

A spare flop is tied low on every input, its clock and reset included, and
is on no scan chain. A flop taken from the spares must be given its clock,
reset and scan pins in the change list, and the chains stay as they are.
The clock tree check of ``[frozen]`` then needs ``spare*`` under
``except``.

The map estimates pin positions from the LEF pin shapes, and takes no
account of routing congestion. The router decides the real wire length,
which the extracted timing of the stage and of sign-off includes.
