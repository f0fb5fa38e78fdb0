==========================================
olr integration notes
==========================================

Notes for the chip team on placing and connecting the receiver block
``olr``. The function and all limits are in *olr open-loop recording
receiver* (the specification), and the port behaviour in *olr interface*.
The outline comes from the trial placement (*First synthesis and trial
placement of olr*). The block was first taken through floorplan, placement,
clock tree, routing, a routed-timing repair and GDS in the first full pass
(commit ``8ceeda0``, *First full pass: routed layout, sign-off*), and was
then rebuilt in the closure pass (*Closure pass: every class of miss at its
cause*), whose layout is built by the flow of commit ``c9fbd72``. Figures
below are those of the closure pass unless a figure names the first full
pass. The clock figures come from the clock report of the closure layout,
and the timing, functional power and IR drop figures from the sign-off run
of the closure pass. Other figures name their own run.


1  The block
============

The block is one flat hard macro in IHP SG13G2 with seven SRAM macros of
the kit inside, built with three landers. Its outline is a 3:2 rectangle
sized for 52% starting utilization. The trial placement gave a core of
2,125.44 × 1,417.50 µm in a die of 2,145.60 × 1,440.18 µm, with 66,645
placed instances, and the outline is fixed at RTL freeze. The hand-off
views are listed in section 8.

In the sign-off run of the closure pass the worst setup slack is
+0.163 ns (func and capture, slow corner). The worst hold slack at the fast
corner is +0.043 ns in shift mode and +0.073 ns in func and capture modes.

The block expects its ADC and clock pads at the south-west corner of the
chip, the downlink formatter across the die to the east, and the ring and
test pads to the south.

Release 1.1 changes two registers (section 7) by a metal-only change of the
1.0 layout, made on spare cells that the 1.0 layout already holds. It keeps
the LEF, the pins, the placement and the base layers of release 1.0, so a
chip that floorplanned 1.0 takes 1.1 without change. Only the wiring inside
the block differs, and with it the GDS, the netlists, the SPEF and the
timing models. The views of 1.1 are built in the release's own commit
(``c5a0767``), where ``make eco-views`` writes them and checks them as for
1.0, and ``make eco-lef-check`` shows its LEF equal to that of 1.0 byte for
byte. ``make release-1.1`` places the files of that commit in
``build/release_1_1``, where these targets can be run. The views check of
1.1 gave a worst arc difference of 9.1 ps in every mode and corner, as for
1.0. On the main line ``make views`` builds the views of the layout that its
own RTL gives, which is not a signed-off release.


2  Pins and clocks
==================

2.1  Pins by edge
-----------------

Every signal pin is on the die edge, on Metal3 on the west and east edges
and on Metal2 on the south edge. The north edge has no pins. The table
below is written by ``make integration-pins`` (``scripts/pin_table.py``)
from the PINS section of the final DEF of the closure layout. Positions are
pin centres along the edge in µm, counted from the south-west corner of the
die, and for a bus they are those of its lowest and its highest bit.

=====  ======================  ======  =========  =========  =========  ============
Edge   Pins                    Layer   Direction  From (µm)  To (µm)    Pitch (µm)
=====  ======================  ======  =========  =========  =========  ============
west   ``clk_core``            Metal3  input      21.12
west   ``clk_smp``             Metal3  input      25.92
west   ``clk_ring``            Metal3  input      30.72
west   ``clk_shift``           Metal3  input      35.52
west   ``rst_core_n``          Metal3  input      40.32
west   ``rst_ring_n``          Metal3  input      45.12
west   ``rst_smp_n``           Metal3  input      49.92
west   ``adc_i[11:0]``         Metal3  input      54.72      107.52     4.80
west   ``adc_q[11:0]``         Metal3  input      112.32     165.12     4.80
south  ``ring_in_data[7:0]``   Metal2  input      30.24      63.84      4.62 to 5.04
south  ``ring_in_valid``       Metal2  input      68.46
south  ``ring_out_data[7:0]``  Metal2  output     73.08      106.68     4.62 to 5.04
south  ``ring_out_valid``      Metal2  output     111.72
south  ``test_mode``           Metal2  input      116.34
south  ``scan_en``             Metal2  input      121.38
south  ``scan_in[31:0]``       Metal2  input      1,503.18   1,651.86   4.62 to 5.04
south  ``scan_out[31:0]``      Metal2  output     1,656.90   1,805.58   4.62 to 5.04
east   ``rec_data[63:0]``      Metal3  output     253.44     555.84     4.80
east   ``rec_ready``           Metal3  input      560.64
east   ``rec_valid``           Metal3  output     565.44
=====  ======================  ======  =========  =========  =========  ============

There are 181 signal pins, each a 0.3 × 1.0 µm rectangle that reaches 1.0
µm into the die. The planned pitch is 4.8 µm on every edge. The positions of
the south pins are multiples of 0.42 µm, so their steps alternate between
4.62 and 5.04 µm. The supply pins are given in section 5.

``make integration-pins-fail`` runs the script on a DEF without a PINS
section (``tests/cases/def_no_pins.def``), which it must refuse.

2.2  Clock pins
---------------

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
the figures measured by the clock report (``make clock-report``) of the
closure layout (commit ``c9fbd72``). The report reads that layout with the
flow's extracted parasitics, one mode and corner at a time with the mode's
own constraints. Insertion is the latest arrival at any register or SRAM
clock pin, and skew is the spread of the latest arrivals over the
registers. The registers of the clock controllers, which run ahead of the
OCC multiplexers, are not counted.

=======  ==============  ======  ==========  ===============  ==========  ===============  ==========
Mode     Clock           Sinks   Plan, slow  Insertion, slow  Skew, slow  Insertion, fast  Skew, fast
=======  ==============  ======  ==========  ===============  ==========  ===============  ==========
func     ``clk_core``    8,514   2.3 ns      2.067 ns         0.209 ns    0.991 ns         0.097 ns
func     ``clk_smp``     1,421   2.3 ns      2.020 ns         0.054 ns    0.905 ns         0.036 ns
func     ``clk_ring``    391     2.3 ns      2.332 ns         0.012 ns    1.022 ns         0.010 ns
shift    ``clk_shift``   10,326  2.3 ns      2.529 ns         0.248 ns    1.170 ns         0.123 ns
capture  ``clk_core``    8,514   2.3 ns      2.411 ns         0.209 ns    1.133 ns         0.097 ns
capture  ``clk_smp``     1,421   2.3 ns      2.342 ns         0.054 ns    1.038 ns         0.036 ns
capture  ``clk_shift``   391     2.3 ns      2.529 ns         0.012 ns    1.107 ns         0.010 ns
=======  ==============  ======  ==========  ===============  ==========  ===============  ==========

The ``clk_shift`` figure in shift mode is taken over all 10,326 scan flops
(8,514 core, 1,421 smp and 391 ring), and in capture mode over the ring
domain. The limit is 2.7 ns for ``clk_core`` and ``clk_smp``, OCC included,
which the closure layout meets by 0.289 ns (``clk_core`` in capture mode),
and the skew within a domain is at most 0.6 ns in every mode, met by
0.352 ns (``clk_shift`` in shift mode). ``clk_smp`` and ``clk_ring`` are
padded to the ``clk_core`` latency. At the clock tree stage of the first
full pass ``clk_shift`` reached the flops of each domain at the same mean
time within 0.07 ns at both corners, on estimated wires. The register clock
arrival on port paths must be within ±0.3 ns of the mean. In the sign-off
of the first full pass the port registers lie within 0.056 ns of the mean
on ``clk_core``, 0.018 ns on ``clk_smp`` and 0.011 ns on ``clk_ring`` in
func and capture modes, and within 0.112 ns on ``clk_shift`` in shift mode,
all at the slow corner. These port skew figures were not taken again on the
closure layout.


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

5.1  Supply pins and grid
-------------------------

The supply pins are vertical TopMetal1 straps that span the core height.
The table below gives them as ``make integration-pins`` reads them from the
final DEF of the closure layout, with positions in µm from the south-west
corner of the die.

=========  =========  ======  ==========  ============  ============  ==========  ===================
Net        Straps     Width   Pitch       First centre  Last centre   From y      To y
=========  =========  ======  ==========  ============  ============  ==========  ===================
``VSS``    28         2.2     75.6        23.68         2,064.88      10.71       1,429.06
``VDD``    28 and 1   2.2     75.6        61.48         2,102.68      11.12       1,429.06 to 1,429.47
=========  =========  ======  ==========  ============  ============  ==========  ===================

The first ``VSS`` strap is centred 13.6 µm from the west core edge, since
the core starts 10.08 µm inside the die, and each ``VDD`` strap lies
37.8 µm east of a ``VSS`` strap. ``VDD`` has one further short piece in its
pin, at x = 847.34 µm from y = 11.12 to 144.27 µm in nine segments, in the
gap between ``u_sincos_ram`` and ``u_sched_ram`` on the south side. The
chip must connect to the full-height straps.

The grid inside the block is built by ``flow/grid.tcl`` from the settings
of the power grid stage in ``flow/settings.mk``, as below.

=================  ==========  ==========  =====  ===============  ==================================
Part               Layer       Direction   Width  Pitch, each net  Placement
=================  ==========  ==========  =====  ===============  ==================================
Rails              Metal1      horizontal  0.44   7.56 (two rows)  on every row boundary
Core straps        Metal5      horizontal  2.0    52.92            first (``VSS``) 17.01 above the
                                                                   lowest row
Supply pin straps  TopMetal1   vertical    2.2    75.6             first (``VSS``) 13.6 from the west
                                                                   core edge
SRAM straps        Metal5      horizontal  2.0    20.0             over each macro with a 2 µm halo,
                                                                   first 10.0 from its grid origin
=================  ==========  ==========  =====  ===============  ==================================

Widths and pitches are in µm. The two nets alternate, so the Metal5 core
straps lie 26.46 µm (seven rows) apart, midway between two rails. The
Metal1 rails reach the TopMetal1 straps through via stacks where they
cross. The Metal5 core straps join only the TopMetal1 straps, because a
via stack along a whole Metal5 strap would close every Metal2 to Metal4
track that crosses it. The SRAM supply pins (core, array and ground, on
Metal4) are joined by the SRAM straps, which join the TopMetal1 straps
above. The grid is given in the specification, section 8.5.

5.2  Power and IR drop
----------------------

The table below gives the power of the block at the typical corner
(1.20 V, 25 °C) in functional operation and in scan shift. The functional
figure comes from the sign-off run of the closure pass, with the activity
of the sustained workload run of the testbench. The shift figure comes from
``make shift-power`` on the final DEF and SPEF of the closure layout, with
the shift mode constraints and the activity of a scan shift simulation of
the final netlist at a ``clk_shift`` period of 40 ns (25 MHz), with
``clk_core`` and ``clk_smp`` running as on the tester. The simulation shifts
random bits through all 32 chains and the activity is taken over 400 shift
cycles (16 µs) once every chain is full, so that each scan flop output
changes in about half of the cycles.

=====================  =================  =======================
Figure                 Functional         Scan shift, 25 MHz
=====================  =================  =======================
Total                  79.68 mW           43.53 mW
Internal                                  32.95 mW
Switching                                 10.56 mW
Leakage                                   0.018 mW
Clock tree                                5.82 mW
Toggle rate                               0.497 per shift cycle
Run                    sign-off, closure  ``make shift-power``,
                       pass               closure layout
=====================  =================  =======================

The clock tree figure is the clock group of the timer's report, which is
included in the internal and switching figures. Of the shift total,
27.35 mW is in the registers, 6.76 mW in the logic and 3.61 mW in the SRAM
macros. The toggle rate is the mean number of transitions per ``clk_shift``
cycle over the Q outputs of the 10,442 scan flop cells, the spare flops
included. Only the total of the functional run is given here, because the
other figures of that run were not read again for these notes.

The shift figure is an estimate on the kit's typical SRAM views. The 400
SRAM read-data outputs and their nets get no activity from the VCD reader,
although the simulation dumps them (as vectors, unknown for part of the
shift), so they are counted as idle in shift. Every other connected register output
of the block takes its activity from the simulation, and the script stops
when one does not. ``make shift-power-fail`` reads a VCD whose scopes do not
hold the block (``tests/cases/vcd_other_scope.vcd``), which the script
refuses.

The block's static IR drop limit is 3% per rail, measured from its own
supply pins. The chip's drop to those pins adds to it, so the chip budget
must hold its own share separately. In the sign-off run of the closure
pass the static drop of the block, with ideal supplies at its TopMetal1
pins and the activity of the sustained workload at the typical corner
(79.68 mW), is 2.99 mV (0.25%) on ``VDD``. The static drop with the
activity of scan shift was not analysed.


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
the closure layout (commit ``c9fbd72``), as stitched after global
placement, are given below. The first full pass had the same counts.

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
(``make scan-shift``) passes every one of the 32 chains over 419 shift
cycles on the placed, stitched netlist of the first full pass, and over
755 shift cycles on the final netlist of the closure layout in the run
that gives the shift power of section 5.2.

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

6.1  Capture simulation on the netlist
--------------------------------------

The capture testbench (``tests/capture``) runs the capture pattern above
on the scan-stitched block netlist, one domain per run, and compares every
bit shifted out with a next state worked out without the scan path. It
checks the test structures: the chain order against the chain files, the
pulse count of each OCC, and that the domains not under test hold their
state. The patterns are random. No ATPG patterns or fault coverage are
produced.

The next state comes from a second copy of the same netlist in the
testbench. Each flop of the copy is loaded by forcing its data input, behind
the scan multiplexer, for one edge at the three clock roots (the outputs of
the two OCC mode multiplexers and of ``u_ring_clk_mux``). The root of the
domain under test then gets as many edges as the block receives in the
capture, and the other roots stay low. The copy stays in capture mode
(``test_mode`` high, ``scan_en`` low), because ``test_mode`` also bypasses
the reset synchronisers and runs each side of the sample FIFO alone. In a
trial run with ``test_mode`` low in the copy, 5,094 of its flops did not
take the load, because the loaded state of a reset synchroniser held their
domain in reset.

The SRAM contents are set to random words before the first load. The shift
clocks the macros with whatever the chains hold, so after every load the
memory arrays and read registers of all seven macros are copied from the
block into the copy. The 400 read-data flops of the SRAM wrappers, which
take the macro output at the first capture pulse, are therefore compared
like every other flop, and the macro contents are compared after the
capture. No chained flop is left out. Spare flops, whose clock pin is tied,
are in no chain and are not compared.

Each run loads two patterns (seed 1). Every shift of 355 cycles unloads the
previous pattern while it loads the next, with ``clk_shift`` low for the
minimum 63 ns at each ``scan_en`` edge. The capture of each run is given
below.

======  ===========================  =================================================  ================
Run     Enable bits (core, smp)      Capture edges at the flops                         ``scan_en`` low
======  ===========================  =================================================  ================
core    1, 0                         two ``clk_core`` pulses from ``u_occ_core``        94 ns
smp     0, 1                         two ``clk_smp`` pulses from ``u_occ_smp``          110 ns
ring    0, 0                         one ``clk_shift`` pulse, then two 40 ns apart      146 ns, 186 ns
======  ===========================  =================================================  ================

A pattern fails when any of the following is seen:

- a flop output, read after any shift edge of a load, differs from the bit
  that the chain files place at its position,
- a flop of the copy does not take the load, or its next state is unknown,
- an unloaded bit of the domain under test differs from the copy,
- an unloaded bit of another domain or of chain 31 differs from its loaded
  value,
- a macro word or read register differs from the copy after the capture,
- the clock roots of the block show other than two pulses in the domain
  under test (the given ``clk_shift`` pulses in the ring domain) and none
  in the others,
- the capture changes no flop of the domain under test.

``make capture-netlist NETLIST=... SCAN_CHAIN_FILE=...`` runs the three
domains, taking the chain order from ``3_2_scan_stitch.chains.tcl`` beside
the chain table. ``make capture-netlist-bad`` runs the two broken inputs.
Both are part of ``netlist-tests`` and ``netlist-tests-bad``. The results on
the final netlist (``6_final.v``) of a layout with the chains of this
section and 120 spare flops are given below. Each pattern compares 10,328
bits, the 10,326 stitched flops and the two capture-enable bits.

======  ==============  ===============  =============  ==========  ==========
Run     Domain flops    Changed by the   Mismatches     Run time    Run time
                        capture                         (final)     (placed)
======  ==============  ===============  =============  ==========  ==========
core    8,514           1,539 and 1,508  0              48 s        58 s
smp     1,421           354 and 301      0              53 s        60 s
ring    391             122 and 119      0              46 s        57 s
======  ==============  ===============  =============  ==========  ==========

The placed netlist (``3_3_detail_place.v``) of the same layout gives the
same figures. Both broken inputs fail on both netlists. The first is the
chain order with cells 10 and 20 of chain 0 swapped, and the second a copy
of the netlist in which the model of ``tests/cases/occ_three_pulses.sv``
stands in for the core OCC. Their core runs on the final netlist give the
results below.

=================  ===================================================================
Broken input       Result
=================  ===================================================================
Swapped cells      673 flop outputs differ from the pattern during the loads, no
                   capture mismatch at seed 1
Three-pulse OCC    3 pulses at the core root, 1,411 unloaded bits and 4 macro words or
                   read registers differ
=================  ===================================================================

The simulation has no delays, since the timing blocks of the cell models are
off. It shows the pulse sequence at the functional periods but not whether
the paths meet them, which static timing in capture mode covers. Paths
between domains are not exercised, because the protocol excludes them.
The copy shares the logic of the block, so a logic fault common to both is
not seen. That is left to the equivalence check. The macro activity during
the shift is not checked, because the copy takes its macro state from the
block. The pulse widths are checked by the OCC bench.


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

The STATUS flags (late update, late epoch, slip) are sticky, and
``rst_core_n`` clears them. In release 1.0 nothing else does, so clearing a
flag also costs the schedule. From release 1.1 the host clears a flag by
writing 1 to its bit of STATUS. The write is answered done and leaves the
other flags and the schedule as they are (*olr interface*, section 5). In
release 1.0 the same write is answered error and changes nothing. Software
tells the releases apart by ID, which reads 0x4F4C5201 in release 1.0 and
0x4F4C5202 in release 1.1.

In the test modes the reset synchronisers are bypassed and the reset pins
drive the flops directly, so the tester must hold them high throughout
shift and capture.


8  Hand-off views
=================

``make views`` writes the views below into ``build/flow/views/`` from the
final database of the layout, ``build/flow/6_final.odb``, and the DEF, SPEF
and GDS written beside it. ``VIEWS`` and ``VIEWS_IN`` name another folder
and database. The run takes about five minutes.

===================================  =========================================
View                                 Content
===================================  =========================================
``olr.gds``, ``olr.def``             final layout, with the kit's standard
                                     cells and SRAMs in the GDS and the block
                                     pins also drawn on the drawing datatype
``olr.lef``                          abstract with the pins, every layer from
                                     Metal1 to TopMetal1 blocked over the
                                     whole die, supply pins on TopMetal1 and
                                     nothing on TopMetal2
``olr.v``                            netlist with fill cells
``olr_nofill.v``                     netlist without fill cells, which are
                                     the only cells of the layout without a
                                     logic function
``olr.spef``                         extracted parasitics, for every corner
``olr_func.sdc``,                    constraints of each mode, with the port
``olr_shift.sdc``,                   budgets resolved to the reference pins
``olr_capture.sdc``                  of this layout
``olr_MODE_CORNER.lib``              timing model of one mode at one corner,
                                     nine files
``olr_clock_latency.tsv``            clock insertion delay of each mode,
                                     corner and clock
===================================  =========================================

The corners are those of the kit's Liberty views below. Each model is
written in a session with only its own corner loaded, from its mode's
constraints without the driving cell, which names a cell of the slow
library.

======  ===============  ===============  ================
Corner  Standard cells   SRAMs            Extraction
======  ===============  ===============  ================
slow    1.08 V, 125 °C   1.08 V, 125 °C   nominal rules
typ     1.20 V, 25 °C    1.20 V, 25 °C    nominal rules
fast    1.32 V, −40 °C   1.32 V, −55 °C   nominal rules
======  ===============  ===============  ================

The kit's extraction rules (``RCX_RULES`` of the flow) are nominal only, so
one extraction serves all three corners and ``olr.spef`` is the only SPEF.
Sign-off times the slow corner with the capacitance of that extraction
raised by 12% and the fast corner with it lowered by 12%. Against the
block's sign-off, the setup arcs of the slow models and the hold arcs of
the fast models are therefore slightly optimistic.

Each mode has its own models. In shift mode ``clk_shift`` clocks every
flop, and ``clk_core`` and ``clk_smp`` reach only the registers of their
OCC. In capture mode the ring domain runs on ``clk_shift``. ``scan_en`` and
``test_mode`` are constant in every mode, so no model has an arc on them,
and their timing is the protocol of section 6. The setup, hold and minimum
period arcs include the block's 5% derates and no clock uncertainty. The
clock-to-output and clock tree arcs carry no derate, because the chip
applies its own to them.

``olr_clock_latency.tsv`` gives the earliest and the latest arrival of each
clock's rising edge at the tree sinks, every register and SRAM clock pin
behind the OCC multiplexers and the ring test multiplexer. It is measured
from an ideal edge at the block pin on the extracted layout, without
derate, and agrees with the latest clock tree arc of the models at zero
slew. The OCCs' own registers run ahead of the multiplexers, about 0.15 ns
from the pin at the slow corner, and are not counted. They give the models'
earliest clock tree arc. Section 3 gives the same insertion with the
sign-off derates and the input driver. The table below gives the figures of
the closure layout (commit ``c9fbd72``, ``make views``) in ns.

=======  =============  ======  ===========  ===========  ===========
Mode     Clock          Sinks   Slow         Typ          Fast
                                min to max   min to max   min to max
=======  =============  ======  ===========  ===========  ===========
func     ``clk_core``   8,514   1.362–1.847  0.928–1.237  0.677–0.899
func     ``clk_smp``    1,421   1.762–1.817  1.135–1.176  0.788–0.822
func     ``clk_ring``   391     2.179–2.193  1.389–1.400  0.953–0.964
shift    ``clk_shift``  10,326  1.850–2.374  1.231–1.541  0.879–1.102
capture  ``clk_core``   8,514   1.695–2.181  1.129–1.439  0.815–1.038
capture  ``clk_smp``    1,421   2.073–2.129  1.320–1.362  0.917–0.952
capture  ``clk_shift``  391     2.359–2.374  1.498–1.510  1.031–1.042
=======  =============  ======  ===========  ===========  ===========

``make views-check`` refuses a missing or empty view, a pin that the LEF
or a model lacks against the DEF, supply pins off TopMetal1, a layer from
Metal1 to TopMetal1 that is not blocked over the die, and any pin or
obstruction on TopMetal2 or TopVia2. It then times the layout with its SPEF
in one session for each mode and corner, with every port delay replaced by
a zero delay against the same clock at the block pin and no clock
uncertainty. The setup and hold arc of every timed input, the late and
early clock-to-output arc of every timed output, the minimum period of
every clock with tree sinks and the latest clock tree arc must agree with
the model within 20 ps or 2%, whichever is larger. Ports that the mode
times against no clock, such as the resets and the scan ports outside shift
mode, are not compared. Neither is the minimum period of ``clk_core`` and
``clk_smp`` in shift mode, where they clock only their OCC's registers and
the model counts the OCC's half-cycle path as 4.78 ns at the slow corner
against 2.52 ns in the timer. With ``-j4`` the check takes about two and a
half minutes. The results on the closure layout (commit ``c9fbd72``) are
given below.

=======  ======  ========  ================
Mode     Corner  Arcs      Worst difference
=======  ======  ========  ================
func     slow    438       3.4 ps
func     typ     438       9.1 ps
func     fast    438       6.5 ps
shift    slow    330       5.6 ps
shift    typ     330       3.1 ps
shift    fast    330       1.6 ps
capture  slow    438       3.1 ps
capture  typ     438       9.1 ps
capture  fast    438       6.5 ps
=======  ======  ========  ================

``make views-check-fail`` must see every broken case in
``tests/cases/views_pins`` refused. One of them is a fast func model whose
late clock-to-output arc on ``rec_valid`` comes from the slow model
(2.377 ns against 1.038 ns). A fast model written with both corners loaded
is refused in the same way on its minimum periods, which it takes from the
slow corner (7.140 ns against 2.946 ns on ``clk_core``).

The mode constraints are written back by the timer, which drops the
written reason of every timing exception. The reasons stay in the block's
constraints (``constraints/``), which are the reference.


9  Known risks and how they were closed
=======================================

The specification names three risks of the block. Every clock enters at
the south-west corner while the FFT buffers, the recorder SRAMs and the
Farrow multipliers spread toward the east edge, so each tree carries a
long common trunk through its OCC multiplexer, and hold in shift mode
between domains rests on the difference of two such trunks. The NCO phase
accumulate with its lander select is fixed to one core cycle. The model
update is fixed at no more than 28 core cycles from the last FFT bin to new
coefficients in the context. The table below gives the figure that shows
each risk closed on the closure layout and the run that gives it.

=============================  ============  ===============================  ============================
Risk                           Limit         Closure layout                   Run
=============================  ============  ===============================  ============================
Insertion, corner-fed trees    2.7 ns        2.411 ns (``clk_core``)          ``make clock-report``, slow
                                             2.342 ns (``clk_smp``)
Skew, corner-fed trees         0.6 ns        0.248 ns (``clk_shift``)         ``make clock-report``, slow
Hold in shift across trunks    0 ns          +0.052 ns (smp to core)          ``make trunk-report``, fast
NCO phase accumulate           one cycle     +1.775 ns setup                  ``make timing-classes``, slow
Model update loop              28 cycles     23 cycles, slowest stage         ``make timing-classes``, slow
                                             +0.235 ns setup (buffer read)
=============================  ============  ===============================  ============================

The insertion figures are those of capture mode and the skew that of shift
mode, the largest of each on the layout.
All four runs time the final DEF of the closure layout with the flow's
extraction (SPEF), not with that of sign-off.

In shift mode every pair of domains parts at the buffer on the
``clk_shift`` pin, with 0.89 to 1.05 ns of unshared clock delay on each
side at the fast corner. The worst hold between domains at the fast corner
is given below (``make trunk-report`` on the closure layout, flow
extraction, *Trunk risk in shift mode*, section 3a).

========================  ==========  ==========
Launch to capture         Hold (ns)   Endpoints
========================  ==========  ==========
core to smp               +0.084      7
core to ring              +0.095      51
smp to core               +0.052      40
ring to core              +0.064      67
========================  ==========  ==========

The margin rests on the padding of the tree roots and on hold buffers on
the crossings. A change of 0.1 ns in the root padding of one tree, or in
the ``clk_core`` trunk, moves every crossing of that domain by the same
amount, so the trunk report is run again after any change to the clock
trees. The sign-off run of the closure pass, on its own extraction, gives
+0.043 ns as the worst hold in shift mode, at a scan input port.

The NCO and update loop figures come from ``make timing-classes`` on the
closure layout with the flow's extraction (*Timing by class at the first
pass*, section 4a). The phase accumulate loop meets the 7.518 ns period with
+1.775 ns at the slow corner, and its lander select with +1.177 ns. The
update schedule of the estimator offers new coefficients in cycle 23 after
the last bin write, against the limit of 28, and the sustained workload run
of the testbench measured the same 23 cycles. Every stage of the loop meets the period in one cycle.
The slowest is the read of ``u_fft_buf1``, which the loop shares with the
transform, at +0.235 ns. The schedule is fixed in the RTL, so the 23 cycles
do not depend on the layout.

