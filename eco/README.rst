================================
Functional ECOs of the olr block
================================

1 Design
========

A functional ECO changes the logic of the routed olr layout without a new
synthesis or placement. The frozen RTL and flow scripts stay as they are, so
that make still rebuilds the released database ``build/flow/6_final.odb``.
Each ECO lives in a folder ``eco/NAME/`` that holds three files:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``changes.eco``
     - gate-level change list, read by ``eco/eco_map.py``
   * - ``rtl.patch``
     - the same change on the RTL, applied with ``patch -p1`` to a copy of ``rtl/``
   * - ``olr_eco.toml``
     - sign-off configuration of the changed layout, with its ``[frozen]`` table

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

The trial ECO ``slip_record`` reads as follows:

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
     - ``slip_record``
     - folder of the ECO under ``eco/``
   * - ``ECO_BUILD``
     - ``build/eco``
     - build folder, written as ``ECO_BUILD/ECO``
   * - ``ECO_START``
     - ``build/flow/6_final``
     - routed layout to start from, without extension (``.odb``, ``.def``,
       ``.v`` and ``.spef`` are copied)
   * - ``ECO_SITES``
     - ``spares``
     - ``spares`` or ``free-sites``

The targets are given in the table below. Every one works on the copy in
``ECO_BUILD/ECO``. A build folder inside ``build/flow`` is refused.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``eco-map``
     - copies the start layout and writes ``eco.tcl`` and ``map.tsv``
   * - ``eco-map-bad``
     - maps ``tests/cases/eco_missing_spare.eco`` onto spares and passes only
       if the map stops with status 3
   * - ``eco-apply``
     - runs the stage into ``6_eco.*`` with its log in ``logs/6_eco.log``
   * - ``eco-equivalence``
     - proves ``6_eco.v`` equal to the patched copy of the RTL, with the
       project's equivalence job (``tools/equivalence_job.py``)
   * - ``eco-equivalence-bad``
     - the same proof against the unpatched RTL, which must end as not equal
       (status 1), or with no answer (status 2) and a diagnosis that names a
       register whose pin the change list moves
   * - ``eco-signoff``
     - ``signoff run eco/ECO/olr_eco.toml --only slack,electrical,frozen``
       into ``ECO_BUILD/ECO/signoff``
   * - ``eco-signoff-start``
     - the same configuration on the start layout, for the figures before the
       change (``--only slack,electrical``)

The trial ECO is run from the released layout as follows. Its outputs land
in ``build/eco/slip_record`` unless ``ECO_BUILD`` names another folder.

.. code-block:: text

   make eco-map eco-map-bad eco-apply eco-equivalence eco-equivalence-bad eco-signoff ECO=slip_record

6 Sign-off configuration
========================

``olr_eco.toml`` includes ``signoff/olr.limits.toml`` and repeats the modes,
clocks, macros, scan, crossing and offset entries of ``signoff/olr.toml``. It
must follow that file when it changes. Its ``[files]`` point at the ECO's
DEF through the variables ``eco_dir`` and ``eco_layout``, which the make
targets set. Its ``[frozen]`` table compares the changed layout with the
copy of the start layout. The entries kept by each kind of ECO are given in
the table below.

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
The equivalence of the new netlist with the patched RTL is proved by
``eco-equivalence`` instead. The ``files.synth`` entry names the flow's
synthesized netlist, so the ``equiv`` and ``rtl`` checks of a whole run
would compare against the unchanged design and must not be read for an
ECO.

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
