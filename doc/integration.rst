==========================================
olr integration notes
==========================================

Notes for the chip team on placing and connecting the receiver block
``olr``. The function and all limits are in *olr open-loop recording
receiver* (the specification), and the port behaviour in *olr interface*.
The block has been synthesized and placed once, in the trial placement
(*First synthesis and trial placement of olr*), and its outline comes from
that run. No clock tree, routing or sign-off timing has been run yet, so
the clock and supply figures below are plan figures, and those marked "to
be measured" are filled from the routed block's reports.


1  The block
============

The block is one flat hard macro in IHP SG13G2 with seven SRAM macros of
the kit inside, built with three landers. Its outline is a 3:2 rectangle
sized for 52% starting utilization. The trial placement gave a core of
2,125.44 × 1,417.50 µm in a die of 2,145.60 × 1,440.18 µm, with 66,645
placed instances, and the outline is fixed at RTL freeze. The hand-off
views are GDS, LEF, Liberty at the slow and fast corners, the netlist, SPEF
and one SDC per mode (func, shift, capture).

The block expects its ADC and clock pads at the south-west corner of the
chip, the downlink formatter across the die to the east, and the ring and
test pads to the south.


2  Clocks and their pins
========================

All clock pins are on the west edge at the south-west corner. Each clock
enters one cell within 100 µm of its pin: the OCC of ``clk_core`` and
``clk_smp``, and the ring test multiplexer of ``clk_ring``. ``clk_shift``
feeds all three.

===============  ===========  =========================  =====================================
Pin              Frequency    Source on the chip         First cell in the block
===============  ===========  =========================  =====================================
``clk_core``     133 MHz      oscillator pad             ``u_occ_core`` (OCC)
``clk_smp``      64 MHz       ADC forwarded clock        ``u_occ_smp`` (OCC)
``clk_ring``     20 MHz       register ring              ``u_ring_clk_mux``
``clk_shift``    25 MHz       test pad                   both OCCs and ``u_ring_clk_mux``
===============  ===========  =========================  =====================================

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
the places for the measured figures.

==============  =======  ============  ==============  ==============
Clock           Mode     Plan, slow    Measured, slow  Measured, fast
==============  =======  ============  ==============  ==============
``clk_core``    func     2.3 ns        to be measured  to be measured
``clk_core``    capture  2.3 ns        to be measured  to be measured
``clk_smp``     func     2.3 ns        to be measured  to be measured
``clk_smp``     capture  2.3 ns        to be measured  to be measured
``clk_ring``    func     2.3 ns        to be measured  to be measured
``clk_shift``   shift    2.3 ns        to be measured  to be measured
``clk_shift``   capture  2.3 ns        to be measured  to be measured
==============  =======  ============  ==============  ==============

The limit is 2.7 ns for ``clk_core`` and ``clk_smp``, OCC included, and the
skew within a domain is at most 0.6 ns in every mode. ``clk_smp`` and
``clk_ring`` are padded to the ``clk_core`` latency, so all four figures
are close to one value at each corner. The register clock arrival on port
paths is within ±0.3 ns of the mean.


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
the block's TopMetal1 straps. Inside the block the grid uses Metal5
horizontal straps and TopMetal1 vertical straps, and the SRAM supply pins
(core, array and ground, on Metal4) are tied to ``VDD`` and ``VSS`` by the
Metal5 straps that cross them. The strap pitch and width are given with the
LEF view. Signals inside the block use Metal1 to Metal5, so the chip must not
route over the block below TopMetal2.

The block's static IR drop limit is 3% per rail, measured from its own
supply pins. The chip's drop to those pins adds to it, so the chip budget
must hold its own share separately. The measured drop of the block is to be
measured at the slow corner with the activity of the sustained workload
run.


6  Test protocol
================

The block has three modes, set by ``test_mode`` and ``scan_en`` as in the
specification, section 2.4. In the test modes the tester drives
``clk_shift`` and holds the three reset pins high, and the reset
synchronisers are bypassed.

There are 32 scan chains, ``scan_in[k]`` to ``scan_out[k]``, each of at
most 400 flops (planned at most 360). Chain 31 holds the two
capture-enable bits, first the one of ``u_occ_core`` and then the one of
``u_occ_smp``. In the trial placement chains 0 to 30 held 10,317 flops,
the longest chain 355, and each chain holds flops of one domain only. A full load at 25 MHz takes at most 400 shift cycles (16 µs).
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
