==========================================
olr integration notes
==========================================

Notes for the chip team on placing and connecting the receiver block
``olr``. The function and all limits are in *olr open-loop recording
receiver* (the specification), and the port behaviour in *olr interface*.
The outline comes from the trial placement (*First synthesis and trial
placement of olr*). The block has since been taken through floorplan,
placement, clock tree, routing, a routed-timing repair and GDS in the first
full pass (commit ``8ceeda0``), and the clock figures below come from the
clock report of that routed layout. The timing, port skew and IR drop
figures come from the sign-off of that layout (*First full pass: routed
layout, sign-off*), which passed setup, hold, DRC and LVS.


1  The block
============

The block is one flat hard macro in IHP SG13G2 with seven SRAM macros of
the kit inside, built with three landers. Its outline is a 3:2 rectangle
sized for 52% starting utilization. The trial placement gave a core of
2,125.44 × 1,417.50 µm in a die of 2,145.60 × 1,440.18 µm, with 66,645
placed instances, and the outline is fixed at RTL freeze. The hand-off
views are listed in section 8.

The block expects its ADC and clock pads at the south-west corner of the
chip, the downlink formatter across the die to the east, and the ring and
test pads to the south.


2  Clocks and their pins
========================

All clock pins are on the west edge at the south-west corner. Each clock
enters one cell within 100 µm of its pin: the OCC of ``clk_core`` and
``clk_smp``, and the ring test multiplexer of ``clk_ring``. ``clk_shift``
feeds all three. In the first full pass every cell of the OCCs and the
multiplexer lies within 96.5 µm of a clock pin.

===============  ===========  =========================  =====================================
Pin              Frequency    Source on the chip         First cell in the block
===============  ===========  =========================  =====================================
``clk_core``     133 MHz      oscillator pad             ``u_occ_core`` (OCC)
``clk_smp``      64 MHz       ADC forwarded clock        ``u_occ_smp`` (OCC)
``clk_ring``     20 MHz       register ring              ``u_ring_clk_mux``
``clk_shift``    25 MHz       test pad                   both OCCs and ``u_ring_clk_mux``
===============  ===========  =========================  =====================================

The clock pins are on Metal3 at the west die edge, at the heights below
from the south-west corner of the die. The reset and ADC pins follow
upwards at the same pitch of 4.8 µm.

==============  ==========
Pin             y (µm)
==============  ==========
``clk_core``    21.12
``clk_smp``     25.92
``clk_ring``    30.72
``clk_shift``   35.52
==============  ==========

``clk_smp`` must reach its pin together with the ADC bus, because the bus
is timed against that pin (section 4). The three functional clocks are
asynchronous to each other, and the block needs no phase relation between
them.


3  Insertion delay
==================

The record stream, ring and scan ports are timed against the mean clock
arrival at their registers, so the chip must balance its own trees against
the block's insertion delay, from the clock pin to the register clock pins.
The table gives the planned figure at the slow corner with late derate and
the figures measured by the clock report of the routed layout of the first
full pass (commit ``8ceeda0``). The report reads that layout with its
extracted parasitics, one mode and corner at a time with the mode's own
constraints. Insertion is the latest arrival at any register or SRAM clock
pin, and skew is the spread of the latest arrivals over the registers. The
registers of the clock controllers, which run ahead of the OCC
multiplexers, are not counted.

==============  =======  ==========  ===============  ==========  ===============  ==========
Clock           Mode     Plan, slow  Insertion, slow  Skew, slow  Insertion, fast  Skew, fast
==============  =======  ==========  ===============  ==========  ===============  ==========
``clk_core``    func     2.3 ns      1.967 ns         0.225 ns    0.867 ns         0.105 ns
``clk_core``    capture  2.3 ns      2.291 ns         0.225 ns    1.001 ns         0.105 ns
``clk_smp``     func     2.3 ns      1.945 ns         0.029 ns    0.831 ns         0.014 ns
``clk_smp``     capture  2.3 ns      2.260 ns         0.029 ns    0.960 ns         0.014 ns
``clk_ring``    func     2.3 ns      2.088 ns         0.009 ns    0.894 ns         0.006 ns
``clk_shift``   shift    2.3 ns      2.392 ns         0.225 ns    1.046 ns         0.105 ns
``clk_shift``   capture  2.3 ns      2.278 ns         0.009 ns    0.975 ns         0.006 ns
==============  =======  ==========  ===============  ==========  ===============  ==========

The ``clk_shift`` figure in shift mode is taken over all 10,326 scan flops
(8,514 core, 1,421 smp and 391 ring), and in capture mode over the ring
domain. The limit is 2.7 ns for ``clk_core`` and ``clk_smp``, OCC included,
and the skew within a domain is at most 0.6 ns in every mode.
``clk_smp`` and ``clk_ring`` are padded to the ``clk_core`` latency. At the
clock tree stage of the same pass ``clk_shift`` reached the flops of each
domain at the same mean time within 0.07 ns at both corners, on estimated
wires. The register clock arrival on port paths must be within ±0.3 ns of
the mean. In the sign-off of the first full pass the port registers lie
within 0.056 ns of the mean on ``clk_core``, 0.018 ns on ``clk_smp`` and
0.011 ns on ``clk_ring`` in func and capture modes, and within 0.112 ns on
``clk_shift`` in shift mode, all at the slow corner.


4  Port budgets
===============

The chip side must meet the budgets below at the block pins. Input delay
is the time after the reference edge at which the chip delivers the signal.
Output delay is the time after its edge that the chip needs before its own
capture edge, so the block delivers its outputs that long before the end of
the period.

==============================  ================================  ==============  ==============
Ports                           Reference edge                    Input (ns)      Output (ns)
==============================  ================================  ==============  ==============
``adc_i``, ``adc_q``            ``clk_smp`` at the block pin      1.0 to 7.0
``rec_ready``                   ``clk_core``, mean arrival        0.0 to 3.7
``rec_data``, ``rec_valid``     ``clk_core``, mean arrival                        3.7
ring ports, func                ``clk_ring``, mean arrival        0.0 to 20.0     20.0
ring ports, test modes          ``clk_shift``, mean arrival       0.0 to 16.0     16.0
``scan_in``, ``scan_out``       ``clk_shift``, mean arrival       0.0 to 16.0     16.0
==============================  ================================  ==============  ==============

The block assumes inputs driven by ``sg13g2_buf_4``, a load of 20 fF on
``rec_data`` and ``rec_valid`` and 10 fF on every other output. Larger loads
need a buffer on the chip side. The reset pins are asynchronous, and a
pulse reaches the flops within one core period. ``test_mode`` is static.


5  Supplies
===========

The block has one power net (``VDD``) and one ground net (``VSS``), with
its supply pins on TopMetal1 straps. TopMetal2 is free for the chip, and
the chip connects to the block by vias from its TopMetal2 straps down to
the block's TopMetal1 straps. Signals inside the block use Metal1 to
Metal5, so the chip must not route over the block below TopMetal2.

The supply pins are the vertical TopMetal1 straps below, which span the
core height.

======================  ==========================================
Item                    Value
======================  ==========================================
Layer                   TopMetal1, vertical
Width                   2.2 µm
Pitch, each net         75.6 µm
First strap (``VSS``)   centred 13.6 µm from the west core edge
Nets                    ``VDD`` and ``VSS``
======================  ==========================================

The first strap is centred 23.68 µm from the west die edge, since the
core starts 10.08 µm inside it. Inside the block the Metal1 rails join the
TopMetal1 straps through via stacks where they cross. Horizontal Metal5
straps lie between the rails and join only the TopMetal1 straps. The SRAM
supply pins (core, array and ground, on Metal4) are tied to ``VDD`` and
``VSS`` by Metal5 straps that cross them at a pitch of 20 µm for each net.
The grid is given in the specification, section 8.5.

The block's static IR drop limit is 3% per rail, measured from its own
supply pins. The chip's drop to those pins adds to it, so the chip budget
must hold its own share separately. In the sign-off of the first full
pass the static drop of the block, with ideal supplies at its TopMetal1
pins and the activity of the sustained workload run at the typical corner
(79.0 mW), is 2.65 mV (0.22%) on ``VDD`` and 1.96 mV (0.16%) on ``VSS``.


6  Test protocol
================

The block has three modes, set by ``test_mode`` and ``scan_en`` as in the
specification, section 2.4. In the test modes the tester drives
``clk_shift`` and holds the three reset pins high, and the reset
synchronisers are bypassed.

There are 32 scan chains, ``scan_in[k]`` to ``scan_out[k]``, each of at
most 400 flops (planned at most 360). Chain 31 holds the two
capture-enable bits, first the one of ``u_occ_core`` and then the one of
``u_occ_smp``. Each chain holds flops of one domain only. The chains of
the first full pass (commit ``8ceeda0``), as stitched after global
placement, are given below.

=========================  ======  ======  =============
Group                      Chains  Flops   Flops a chain
=========================  ======  ======  =============
``clk_core`` domain        24      8,514   354 or 355
``clk_smp`` domain         5       1,421   284 or 285
``clk_ring`` domain        2       391     195 or 196
Capture-enable bits        1       2       2 (chain 31)
=========================  ======  ======  =============

Chains 0 to 30 hold 10,326 flops, the longest 355 against the limit of 400
flops. A full load at 25 MHz takes 355 shift cycles (14.2 µs) at these
lengths and at most 400 (16 µs) at the limit. The scan shift simulation
on the placed, stitched netlist passes every one of the 32 chains over
419 shift cycles.

The functional clocks keep running in the test modes, because each OCC
counts its capture pulses on its own functional clock.

A capture pattern runs as follows, with the times of the specification,
section 2.5.

1. Shift the pattern in with ``scan_en`` high, setting the capture-enable
   bit of the domain under test and clearing the other. A ring pattern
   clears both.
2. Stop ``clk_shift`` low and wait the stated time before the ``scan_en``
   edge.
3. Lower ``scan_en``. The OCC of the enabled domain gives exactly two pulses
   of its functional clock within 6 of its periods.
4. In a ring pattern only, give one ``clk_shift`` pulse, away from both
   ``scan_en`` edges by the stated time.
5. Keep ``scan_en`` low for at least the capture window, raise it and keep
   ``clk_shift`` low for the stated time after the edge.
6. Shift the response out.

For ``clk_smp`` patterns a capture window of at least 110 ns is
recommended, because at the minimum of 94 ns the second capture edge can
leave the OCC within 0.25 ns of the ``scan_en`` rise, before the clock tree
latency to the flops is added, and static timing does not check this
margin. Paths between domains are not tested at speed, because a
pattern captures in one domain only.

The capture run of the top testbench follows these steps on the RTL, with
``clk_shift`` low for 70 ns around each ``scan_en`` edge and a window of
200 ns. Each core pattern gave exactly two core pulses and the smp and ring
patterns none, as seen at the record stream. The OCC bench passes its 15
cases on the RTL and on the placed, stitched netlist, with exactly two
full-width pulses per capture request.


7  Reset sequencing
===================

The three resets are independent, and the block needs no order between
them. Each is asserted asynchronously and released through a two-flop
synchroniser in its domain, so its clock must run for the release to take
effect. A reset pulse of any width reaches both sides of the crossings. A
pulse of at least one period of the domain's clock is recommended, so that
every flop sees a full clear.

At power-up all three resets are held low until the clocks run, and are
then released in any order. The sample path starts when both
``rst_smp_n`` and ``rst_core_n`` are released and each side of the sample
FIFO has seen the other. The ring node answers core accesses with the error
status until the core has been out of reset for 31 core cycles and the
node has seen it ready, which takes about 0.4 µs. The first ring access
should therefore wait 1 µs after the later of ``rst_core_n`` and
``rst_ring_n``.

A reset of one domain alone in operation has the effects given in the
specification, section 2.3. The host must note three of them:

- After ``rst_core_n`` the input sample index restarts at 0, the registers
  return to their reset values with recording and closed loop off, and the
  block clears the valid word of every schedule set. The schedule must be
  loaded again with epoch starts relative to the new index (read
  ``INPUT_INDEX``). The sine table is kept.
- After ``rst_smp_n`` alone the index runs on, and the recording carries a
  GAP record with the number of input samples lost.
- After ``rst_ring_n`` alone the core registers keep their values, and a
  packet in flight in the node is lost and must be sent again.

In the test modes the reset synchronisers are bypassed and the reset pins
drive the flops directly, so the tester must hold them high throughout
shift and capture.


8  Hand-off views
=================

``make views`` writes the views below from the final database of the
layout into ``build/flow/views/``, and lists them with the GDS, which the
GDS stage writes as ``build/flow/6_final.gds``.

=========================  ======================================================
View                       Content
=========================  ======================================================
``olr.lef``                abstract with the pins, every layer up to TopMetal1
                           blocked over the whole die, supply pins on TopMetal1
``olr_slow.lib``,          timing model at one corner each, written in a session
``olr_fast.lib``           with only that corner loaded
``olr.v``                  netlist with fill cells
``olr_nofill.v``           netlist without fill cells
``olr_slow.spef``,         extracted parasitics of the final layout
``olr_fast.spef``
``olr_func.sdc``,          constraints of each mode, with the port budgets
``olr_shift.sdc``,         resolved to the reference pins of this layout
``olr_capture.sdc``
``6_final.gds``            layout with the kit's standard cells and SRAMs, block
                           pins also drawn on the drawing datatype
=========================  ======================================================

``make views-check`` refuses a missing or empty view, a pin that the LEF or
Liberty lacks against the DEF, and supply pins off TopMetal1. The chip team
must note the following limits of these views:

- The two SPEF files are copies of one extraction. One set of extraction
  rules serves both corners, so the fast corner is timed on the same
  parasitics as the slow one.
- The mode constraints are written back by the timer, which drops the
  written reason of every timing exception. The reasons stay in the
  block's constraints (``constraints/``), which are the reference.
- The timing models are built from the func constraints alone, without a
  driving cell on the inputs. Shift and capture timing must be taken from
  the netlist, the SPEF and the mode constraints.
