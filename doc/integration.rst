==========================================
olr integration notes
==========================================

Notes for the chip team on placing and connecting the receiver block
``olr``. The function and all limits are in *olr open-loop recording
receiver* (the specification), and the port behaviour in *olr interface*.
The outline comes from the trial placement (*First synthesis and trial
placement of olr*). The block was first taken through floorplan,
placement, clock tree, routing, a routed-timing repair and GDS in the
first full pass (commit ``8ceeda0``, *First full pass: routed layout,
sign-off*), and was then rebuilt in the closure pass (*Closure pass: every
class of miss at its cause*), whose layout is built by the flow of commit
``c9fbd72``. That layout was released as 1.0 and, with a change in its
metals, as 1.1. Release 2.0 is a new layout in the same outline, built by
the flow of commit ``6f719bd`` and called the 2.0 layout below. Release
3.0 is a new layout of the 2.0 RTL in the same outline, built at 150 MHz
by the flow of commit ``307cc39`` and called the 3.0 layout, which serves
both grades of section 1.3. Release 4.0 is a new layout of the same RTL in
a smaller outline, the slot that the chip leaves the block, built by the
flow of commit ``d071874`` and called the 4.0 layout. Figures of
sections 1.4, 2.1, 3, 5.1 and 8 are those of the 4.0 layout unless they
name another layout. Figures of the earlier layouts are kept where 4.0 did
not change them or where the run was not repeated on 4.0, and every figure
names its run.


1  The block
============

The block is one flat hard macro in IHP SG13G2 with seven SRAM macros of
the kit inside, built with three landers. Its outline is a 3:2 rectangle
sized for 52% starting utilization. The trial placement gave a core of
2,125.44 × 1,417.50 µm in a die of 2,145.60 × 1,440.18 µm, with 66,645
placed instances, and the outline is fixed at RTL freeze. Releases 1.0 to
3.0 keep that outline, and release 4.0 takes a smaller one (section 1.4).
The hand-off views are listed in section 8.

The block expects its ADC and clock pads at the south-west corner of the
chip, the downlink formatter across the die to the east, and the ring and
test pads to the south.

1.1  Release 2.0
----------------

Release 2.0 clocks the ``clk_core`` registers that load new data in a small
share of cycles through functional clock gates, which takes 45% off the
power of the sustained workload (section 5.2). There are 63 gates (the kit's
``sg13g2_slgcp_1``), each in front of one bank of registers with a common
hold condition, and together they hold 5,923 of the 8,527 ``clk_core``
registers. The banks, their enables and the share of cycles in which each
gate is open are listed in the specification, section 2.6. The function, the
register map and ID (0x4F4C5202) are those of release 1.1, so software needs
no change and cannot tell 1.1 and 2.0 apart by ID.

The table below compares the two releases. The register counts and
utilizations come from synthesis of the 1.1 RTL (commit ``1ba0b48``) and of
the gated RTL (*Clock gating of 2.0*, section 1). The scan flops are those
of the chain tables of the closure layout and the 2.0 layout.

==============================================  ==============  ==============
Figure                                          Release 1.1     Release 2.0
==============================================  ==============  ==============
Registers after synthesis                       10,346          10,359
Functional clock gates                          none            63
``clk_core`` registers behind a gate            none            5,923
Starting utilization                            52.00%          50.91%
Scan flops in chains 0 to 30                    10,326          10,339
==============================================  ==============  ==============

The gates add 13 registers for their enables. Each gate drives one
``sg13g2_buf_16``, which drives the tree of its bank, and the gates take
the clock from a spine of their own at the end of the ``clk_core`` trunk
(specification, section 8.4). The clock trees of the 2.0 layout hold
2,381 cells and 378.6 mm of routed wire, against 1,995 cells and 258.3 mm
in release 1.0, and the layout holds 1,354 hold buffers against 818 in
1.0. At the end of the flow (``6_final``) the worst setup slack is
+0.407 ns and the worst hold slack +0.056 ns, and the clock report of the
same layout gives +0.560 ns and +0.056 ns. The gating checks (the gate's
enable against its clock pin) have at least +1.585 ns of setup slack at
the slow corner and +0.452 ns of hold slack at the fast corner, in the
flow's timing.

In the sign-off of the 2.0 layout the worst setup slack is +0.498 ns
(func and capture, slow corner) and the worst hold slack +0.052 ns (every
mode, fast corner), and sign-off times the gating checks with the other
paths (specification, section 9.1). ``make signoff`` in a clean checkout of
commit ``4ac8e22``, which rebuilt the same layout, gave SIGNOFF PASS with
31 checks passed, and every project check on its final netlist passed.

1.2  Drop-in for release 1.1
----------------------------

The LEF of release 2.0 is a drop-in for that of 1.1. ``make lef-compare``
compares the abstract of the 2.0 layout with the abstract of the 1.1
layout, built from commit ``c5a0767`` by ``make release-1.1-lef``
(section 8), and the macro places of the two final DEFs. On the 2.0
layout it read SIZE 2145.6 BY 1440.18, 183 pins and 246 pin shapes in both
abstracts and 7 macros in both DEFs, and printed "SIZE and every PIN equal,
every macro in the same place and orientation".

The outline, the 181 signal pins and 2 supply pins with their layers and
shapes, and the places and orientations of the seven SRAM macros are
therefore those of 1.1, and release 3.0 keeps them as well. Sections 2.1
and 5.1 give the pins of the 4.0 layout, which differ from these on the
east edge and in the supply straps (section 1.4). A chip that floorplanned
1.0 or 1.1 takes 2.0 without a change to its floorplan or its supply
connection. Everything inside the block is new, and with it the GDS, the
netlists, the SPEF and the timing models. The chip must take the 2.0 views
and balance its clock trees to the 2.0 latencies, which differ from those
of 1.1.

Release 1.1 changed two registers (section 7) by a metal-only change of the
1.0 layout, made on spare cells that the 1.0 layout already holds. It kept
the LEF, the pins, the placement and the base layers of release 1.0. The
views of 1.1 are built in the release's own commit (``c5a0767``), where
``make eco-views`` writes them and checks them as for 1.0, and
``make eco-lef-check`` shows its LEF equal to that of 1.0 byte for byte.
``make release-1.1`` places the files of that commit in
``build/release_1_1`` and rebuilds 1.1 there (section 8).


1.3  Release 3.0 and its two grades
-----------------------------------

Release 3.0 is one layout sold at two grades of ``clk_core``. The chip
picks the grade by its core oscillator and takes the timing views of that
grade (section 8). Everything else, the LEF, the GDS, the netlists and the
SPEF, is one set for both.

=========  =========  ===========  =========================  ============================
Grade      clk_core   Setup        Sign-off configuration     Timing views
                      uncertainty
=========  =========  ===========  =========================  ============================
133 MHz    7.518 ns   0.226 ns     ``signoff/olr.toml``       ``olr_MODE_CORNER.lib``
150 MHz    6.667 ns   0.200 ns     ``signoff/olr150.toml``    ``olr150_MODE_CORNER.lib``
=========  =========  ===========  =========================  ============================

``clk_smp``, ``clk_ring`` and ``clk_shift`` and every port budget in ns are
the same at both grades. The RTL is that of 2.0, so every latency counted
in core cycles keeps its count, and *olr interface*, section 10, gives the
latencies in ns at both grades. ``make lef-compare`` compares the 3.0
abstract with that of 2.0 (built from commit ``4ac8e22`` by ``make
release-2.0-lef``) and the macro places of the two final DEFs, and printed
"SIZE and every PIN equal, every macro in the same place and orientation"
(SIZE 2145.6 BY 1440.18, 183 pins, 7 macros). A chip that floorplanned 2.0
takes 3.0 without a change to its floorplan or its supply connection. It
must take the 3.0 views, the 3.0 chain files and the 3.0 latencies.

The figures of the 3.0 layout are summarized below. Timing comes from the
sign-off runs of the two grades, insertion and skew from the clock report
on sign-off's extraction (*Closure at 150 MHz*, section 4), and power from
sign-off's power check on the sustained workload at the typical corner.

==========================================  ================  ================  ================
Figure                                      2.0 at 133 MHz    3.0 at 133 MHz    3.0 at 150 MHz
==========================================  ================  ================  ================
Setup slack, every mode, slow               +0.498 ns         +1.073 ns         +0.248 ns
Hold slack, every mode, fast                +0.052 ns         +0.044 ns         +0.044 ns
Power, sustained workload, typical corner   43.96 mW          43.48 mW          47.07 mW
Clock power                                 18.90 mW          18.43 mW          20.37 mW
``clk_core`` insertion, capture, slow       2.488 ns          2.520 ns          2.520 ns
Skew, every sink, worst domain and mode     0.425 ns          0.434 ns          0.434 ns
``rec_ready`` setup, capture, slow          not run           +1.216 ns         +0.391 ns
Placed cells                                68,925            70,553            70,553
Hold buffers                                1,354             992               992
Clock wire                                  378.6 mm          369.7 mm          369.7 mm
Static IR drop                              0.26%             0.28%             0.31%
Shift power at 25 MHz                       45.76 mW          45.87 mW          45.87 mW
==========================================  ================  ================  ================

The record stream's ``rec_ready`` meets hold with +0.378 ns at the fast
corner at both grades, and the outputs keep +0.149 ns of hold. The scan
chains and capture enables are those of section 6, with new chain files.
Shift power is an estimate at the typical corner with the SRAM outputs
idle (``make shift-power``).

1.4  Release 4.0, the compact derivative
-----------------------------------------

Release 4.0 is a new layout of the 2.0 RTL for a chip whose floorplan
leaves the block a slot of at most 2,781,045 µm², 90% of the 3.0 die. The
function, register interface (ID 0x4F4C5202), clocks, modes, port budgets
and test protocol are those of 3.0. The outline, the places of the north
and east macros, the east pins, the extent of the supply straps, the
clock trees and the scan order are new. The outlines of the two layouts
compare as follows (*Floorplan of the compact derivative*, section 1).

=====================  ========================  ========================
Figure                 3.0 layout                4.0 layout
=====================  ========================  ========================
Die (µm)               2,145.60 × 1,440.18       2,043.36 × 1,360.80
Die area (µm²)         3,090,050                 2,780,605
Core (µm)              2,125.44 × 1,417.50       2,023.20 × 1,338.12
Core margins (µm)      10.08 in x, 11.34 in y    10.08 in x, 11.34 in y
Starting utilization   51.51%                    57.32%
=====================  ========================  ========================

The 4.0 outline does not meet the block's own outline rule, a 3:2
rectangle at 52% starting utilization (specification, section 8.1). The
netlist that enters the floorplan takes 1.552 mm² with its macros, and a
core at 52% would need a die of about 99% of the 3.0 die, so no netlist
of this RTL fits the slot at 52%. The 4.0 layout starts at 57.32%
instead. Release 3.0 meets the rule, and ``make release-3.0`` rebuilds it
from its signed-off commit (``5f863da``) for a chip that keeps the 3.0
outline (section 8).

The macros keep their neighbours, orientations and channels. The two FFT
buffers on the north edge move down with the outline, the east column
moves with the north and east edges, and the two SRAMs of the south edge
stay. The table gives the lower-left corner of each macro in µm from the
south-west corner of the die, as the two final DEFs place it.

================  ======  ====================  ====================  ===================
Macro             Orient  3.0 layout            4.0 layout            Move
================  ======  ====================  ====================  ===================
``u_fft_buf0``    N       310.16, 1,034.90      310.16, 955.52        0, −79.38
``u_fft_buf1``    N       310.16, 1,291.87      310.16, 1,212.49      0, −79.38
``u_log_ram``     N       1,241.04, 1,310.06    1,138.56, 1,230.68    −102.48, −79.38
``u_snap_ram1``   N       1,241.04, 1,071.28    1,138.56, 991.90      −102.48, −79.38
``u_snap_ram0``   N       1,241.04, 832.50      1,138.56, 753.12      −102.48, −79.38
``u_sincos_ram``  FS      410.28, 11.34         410.28, 11.34         none
``u_sched_ram``   FS      886.56, 11.34         886.56, 11.34         none
================  ======  ====================  ====================  ===================

Release 4.0 is again one layout sold at two grades of ``clk_core``. It is
signed off as ``olrc`` and ``olrc150``, whose limits are those of ``olr``
and ``olr150`` with the slot's die area in place of the 3.0 outline. The
top module stays ``olr``, and the timing views keep the names of 3.0, as
below.

=========  =========  ===========  =========================  ============================
Grade      clk_core   Setup        Sign-off configuration     Timing views
                      uncertainty
=========  =========  ===========  =========================  ============================
133 MHz    7.518 ns   0.226 ns     ``signoff/olrc.toml``      ``olr_MODE_CORNER.lib``
150 MHz    6.667 ns   0.200 ns     ``signoff/olrc150.toml``   ``olr150_MODE_CORNER.lib``
=========  =========  ===========  =========================  ============================

A chip that floorplanned 3.0 must change its floorplan where the table
below shows a change. Every west pin, the ring and test pins of the south
edge and the scan row keep their 3.0 offsets from the south-west corner
and their layers. The 66 record stream pins keep their order, pitch and
layer on the east edge and move 39.84 µm down with the recorder column.
The supply straps keep their x positions and end at the smaller core, and
the one strap of each net that lay beyond the new east edge is gone. The
chip must also take the 4.0 views, the 4.0 chain files and the 4.0
latencies of section 3.2.

=========================================  ===============================  ===============================
Item                                       3.0 layout                       4.0 layout
=========================================  ===============================  ===============================
Outline (µm)                               2,145.60 × 1,440.18              2,043.36 × 1,360.80
``rec_data[63:0]`` to ``rec_valid``,       253.44 to 565.44                 213.60 to 525.60
east edge, Metal3, y (µm)
``VDD`` straps, TopMetal1, x (µm)          28 from 61.48 to 2,102.68,       27 from 61.48 to 2,027.08,
                                           and the short piece              and the short piece
``VSS`` straps, TopMetal1, x (µm)          28 from 23.68 to 2,064.88        27 from 23.68 to 1,989.28
Top end of the straps, y (µm)              1,429.06 to 1,429.47             1,349.68 to 1,350.09
Supply pin shapes, ``VDD`` and ``VSS``     37 and 28                        36 and 27
Macro places                               as in the table above            as in the table above
=========================================  ===============================  ===============================

``make lef-compare-30`` compares the 4.0 abstract and macro places with
those of 3.0 and puts every pin in one class: equal, moved with the east
edge, or moved with a reason written in ``flow/compare.mk``. Run on the
abstract and final DEF of the 3.0 layout (final DEF sha256
``d14c608c49ab…``, that of the release), it gave 115 pins equal, the 66
record stream pins moved with the east edge by −39.84 µm in y, and
``VDD`` and ``VSS`` moved with their reason, and printed "Every pin equal,
moved with the east edge or moved with its reason; every macro in its
orientation".

The figures of the 4.1 layout are summarized below against 4.0. Timing
comes from the sign-off runs of the two grades, insertion and skew from
the clock report on sign-off's extraction (section 3.1), and power from
sign-off's power check on the sustained workload at the typical corner
(*Closure of the compact derivative*, *Repairs of release 4.1*).

==========================================  ================  ================  ================  ================
Figure                                      4.0 at 133 MHz    4.0 at 150 MHz    4.1 at 133 MHz    4.1 at 150 MHz
==========================================  ================  ================  ================  ================
Setup slack, every mode, slow               +1.096 ns         +0.271 ns         +1.005 ns          +0.180 ns
Hold slack, every mode, fast                +0.025 ns         +0.025 ns         +0.056 ns           +0.056 ns
Power, sustained workload, typical corner   43.79 mW          47.41 mW          45.12 mW          48.92 mW
Clock power                                 18.72 mW          20.68 mW          19.99 mW       22.12 mW
``clk_core`` insertion, capture, slow       2.449 ns          2.449 ns          2.641 ns          2.641 ns
Skew, every sink, worst domain and mode     0.463 ns          0.463 ns          0.571 ns          0.571 ns
``rec_ready`` setup, capture, slow          +1.438 ns         +0.613 ns         +1.313 ns          +0.488 ns
Placed cells                                70,521            70,521            70,610            70,610
Hold buffers                                943               943               938               938
Clock wire                                  335.7 mm          335.7 mm          not measured      not measured
Static IR drop                              0.26%             0.29%             0.27%             0.30%
Shift power at 25 MHz                       45.86 mW          45.86 mW          not measured      not measured
==========================================  ================  ================  ================  ================

In the 150 MHz sign-off of 4.1 the record stream's ``rec_ready`` meets
setup with +0.521 ns in func mode at the slow corner and hold with
+0.249 ns at the fast corner, and the outputs keep +0.161 ns of hold.
The placed cells are those of the final DEF without fill cells and macros.
The scan chains have the groups and lengths of section 6 in a new order in
each release, so a tester program needs the chain files of its release. Shift power is an estimate at the
typical corner with the SRAM outputs idle (``make shift-power``), made on
4.0 and not on 4.1.


2  Pins and clocks
==================

2.1  Pins by edge
-----------------

Every signal pin is on the die edge, on Metal3 on the west and east edges
and on Metal2 on the south edge. The north edge has no pins. The table
below is written by ``make integration-pins`` (``scripts/pin_table.py``)
from the PINS section of the final DEF of the 4.0 layout. The west and
south pins are those of every earlier layout, and the east pins lie
39.84 µm lower than in releases 1.0 to 3.0 (section 1.4). Positions are
pin centres along the edge in µm, counted from the south-west corner of
the die, and for a bus they are those of its lowest and its highest bit.

=====  ======================  ======  =========  =========  ========  ============
Edge   Pins                    Layer   Direction  From (µm)  To (µm)   Pitch (µm)
=====  ======================  ======  =========  =========  ========  ============
west   ``clk_core``            Metal3  input      21.12
west   ``clk_smp``             Metal3  input      25.92
west   ``clk_ring``            Metal3  input      30.72
west   ``clk_shift``           Metal3  input      35.52
west   ``rst_core_n``          Metal3  input      40.32
west   ``rst_ring_n``          Metal3  input      45.12
west   ``rst_smp_n``           Metal3  input      49.92
west   ``adc_i[11:0]``         Metal3  input      54.72      107.52    4.80
west   ``adc_q[11:0]``         Metal3  input      112.32     165.12    4.80
south  ``ring_in_data[7:0]``   Metal2  input      30.24      63.84     4.62 to 5.04
south  ``ring_in_valid``       Metal2  input      68.46
south  ``ring_out_data[7:0]``  Metal2  output     73.08      106.68    4.62 to 5.04
south  ``ring_out_valid``      Metal2  output     111.72
south  ``test_mode``           Metal2  input      116.34
south  ``scan_en``             Metal2  input      121.38
south  ``scan_in[31:0]``       Metal2  input      1,503.18   1,651.86  4.62 to 5.04
south  ``scan_out[31:0]``      Metal2  output     1,656.90   1,805.58  4.62 to 5.04
east   ``rec_data[63:0]``      Metal3  output     213.60     516.00    4.80
east   ``rec_ready``           Metal3  input      520.80
east   ``rec_valid``           Metal3  output     525.60
=====  ======================  ======  =========  =========  ========  ============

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
``clk_core``     133/150 MHz  oscillator pad             ``u_occ_core`` (OCC)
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
In release 2.0 most ``clk_core`` registers are clocked through a gate and
its bank buffer, and the rest directly from the taps. The clock tree stage
pads the gated banks and the ungated taps to one mean arrival at the slow
corner (specification, section 8.4), so the gates are balanced inside the
block and the chip sees one latency per clock, as in release 1.1. The skew
of section 3.1 is taken over gated and ungated registers together. The
chip needs no knowledge of the gates or of which registers they hold.

3.1  Insertion and skew
-----------------------

The table gives the figures of the clock report of the 4.1 layout (commit
``cbcc246``) on the extraction of its 150 MHz sign-off run (``make
clock-report-signoff``, one SPEF for each corner). The report reads the
layout one mode and corner at a time with the mode's own constraints,
derates and input driver.
Insertion is the latest arrival at any register or SRAM clock pin, gated
or not. Skew is the spread of the latest arrivals over every sink of the
domain, the SRAM clock pins included, and the register skew the same over
the registers alone. The registers of the clock controllers, which run
ahead of the OCC multiplexers, are not counted. Figures are in ns.

=======  ==============  ======  ==========  ==========  ==========  ==========  ==========  ==========
Mode     Clock           Sinks   Insertion   Skew        Registers   Insertion   Skew        Registers
                                 slow        slow        slow        fast        fast        fast
=======  ==============  ======  ==========  ==========  ==========  ==========  ==========  ==========
func     ``clk_core``    8,537   2.323       0.571       0.236       1.085       0.295       0.124
func     ``clk_smp``     1,421   2.130       0.065       0.065       0.932       0.040       0.040
func     ``clk_ring``    391     2.459       0.021       0.021       1.086       0.024       0.024
shift    ``clk_shift``   10,349  2.789       0.571       0.236       1.278       0.295       0.186
capture  ``clk_core``    8,537   2.641       0.571       0.236       1.216       0.295       0.124
capture  ``clk_smp``     1,421   2.459       0.065       0.065       1.066       0.040       0.040
capture  ``clk_shift``   391     2.634       0.021       0.021       1.161       0.024       0.024
=======  ==============  ======  ==========  ==========  ==========  ==========  ==========  ==========

The limit is 2.7 ns of insertion for ``clk_core`` and ``clk_smp``, OCC and
gate included, which the 4.1 layout meets by 0.059 ns (``clk_core`` in
capture mode; 4.0: 2.449 ns, 3.0: 2.520 ns), and 0.6 ns of skew per
domain, met by 0.029 ns (4.0: 0.463 ns). The ``u_snap_ram1`` clock pin
leads the latest register by 0.571 ns, against the 0.5 ns that the tree
stage plans. The ``clk_shift`` figure in shift mode is taken over all
10,349 scan flops, and in capture mode over the ring domain.
``clk_smp`` and ``clk_ring`` are padded to the ``clk_core`` latency.

Each of the nine SRAM clock pins of ``clk_core`` is now built to a planned
arrival. The tree stage plans every pin no earlier than the latest
register arrival of its domain less 0.5 ns at the slow corner, which keeps
0.1 ns of the 0.6 ns skew limit for the difference between its placement
estimate and sign-off's extraction. In 3.0 a pin arrived wherever its leaf
tree put it. The table gives each pin's offset from the latest register
arrival, planned and as built on sign-off's extraction, in capture mode
(func and shift give the same offsets).

========================  =======  ==============  ==============
SRAM clock pin            Planned  Built, slow     Built, fast
========================  =======  ==============  ==============
``u_fft_buf0`` A_CLK      −0.500   −0.372          −0.174
``u_fft_buf0`` B_CLK      −0.500   −0.374          −0.158
``u_fft_buf1`` A_CLK      −0.500   −0.310          −0.139
``u_fft_buf1`` B_CLK      −0.500   −0.318          −0.128
``u_log_ram`` A_CLK       −0.500   −0.388          −0.161
``u_sched_ram`` A_CLK     −0.500   −0.215          −0.093
``u_sincos_ram`` A_CLK    −0.500   −0.267          −0.126
``u_snap_ram0`` A_CLK     −0.500   −0.463          −0.212
``u_snap_ram1`` A_CLK     −0.500   −0.389          −0.170
========================  =======  ==============  ==============

Every pin arrives after its planned earliest arrival. The earliest pin,
``u_snap_ram0``, sets the skew of 0.463 ns at the slow corner. Against the
mean register arrival the SRAM clock pins lead by up to 0.367 ns at the
slow corner (3.0: 0.284 ns), and the register skew alone is 0.189 ns (3.0:
0.251 ns).

The register clock arrival on port paths must be within ±0.3 ns of the
mean. In the 150 MHz sign-off run of the 4.0 layout the record stream's
output stage lies within −0.019 to +0.017 ns of the mean on ``clk_core``
and −0.009 to +0.027 ns on ``clk_shift`` (``make port-offsets``). On 3.0
it was −0.041 to +0.003 ns and −0.039 to +0.012 ns.

3.2  Latency for the chip
-------------------------

The chip balances its trees against ``olr_clock_latency.tsv`` (section 8),
which gives the earliest and the latest arrival of each clock's rising edge
at the tree sinks, every register and SRAM clock pin behind the OCC
multiplexers and the ring test multiplexer, gated or not. It is measured
from an ideal edge at the block pin on the extracted layout, without derate
and without the input driver, and the chip applies its own derate to it.
The latest arrival agrees with the latest clock tree arc of the timing
models at zero slew, so a chip that times the block through its models
sees the same figure. The OCCs' own registers run ahead of the
multiplexers, about 0.15 ns from the pin at the slow corner, and are not
counted. They give the models' earliest clock tree arc. The table below
gives the figures of the 4.0 layout (commit ``d071874``, ``make
views``, the flow's extraction) in ns. Both grades have the same table
(``olr_clock_latency.tsv`` and ``olr150_clock_latency.tsv``).

=======  =============  ======  ===========  ===========  ===========
Mode     Clock          Sinks   Slow         Typ          Fast
                                min to max   min to max   min to max
=======  =============  ======  ===========  ===========  ===========
func     ``clk_core``   8,527   1.466–1.904  0.979–1.261  0.703–0.901
func     ``clk_smp``    1,421   1.752–1.789  1.127–1.157  0.783–0.808
func     ``clk_ring``   391     2.169–2.189  1.394–1.416  0.968–0.992
shift    ``clk_shift``  10,339  1.950–2.391  1.280–1.564  0.905–1.104
capture  ``clk_core``   8,527   1.780–2.221  1.168–1.452  0.834–1.033
capture  ``clk_smp``    1,421   2.068–2.107  1.316–1.347  0.914–0.940
capture  ``clk_shift``  391     2.341–2.361  1.498–1.521  1.043–1.067
=======  =============  ======  ===========  ===========  ===========

The minimum is the earliest arrival at any register or SRAM clock pin, and
the sinks are the registers, without the nine SRAM clock pins of
``clk_core``. The spread from min to max is therefore wider than the skew
of section 3.1, which is taken over the latest arrivals at the registers
alone. Every arrival of the table is earlier than in 3.0, by up to
0.09 ns (``clk_core`` in capture mode at the slow corner: 2.221 ns against
2.256 ns at the latest), so a chip that balanced its trees to 3.0 must
balance them again to this table.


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
final DEF of the 4.0 layout, with positions in µm from the south-west
corner of the die. Releases 1.0 to 3.0 have 28 full-height straps of each
net at the same x positions on their taller core (section 1.4).

=========  =========  ======  ==========  ============  ============  ==============  ===================
Net        Straps     Width   Pitch       First centre  Last centre   From y          To y
=========  =========  ======  ==========  ============  ============  ==============  ===================
``VSS``    27         2.2     75.6        23.68         1,989.28      10.71 to 11.12  1,349.68 to 1,350.09
``VDD``    27 and 1   2.2     75.6        61.48         2,027.08      11.12           1,349.68
=========  =========  ======  ==========  ============  ============  ==============  ===================

The first ``VSS`` strap is centred 13.6 µm from the west core edge, since
the core starts 10.08 µm inside the die, and each ``VDD`` strap lies
37.8 µm east of a ``VSS`` strap. ``VDD`` has one further short piece in its
pin, at x = 847.34 µm from y = 11.12 to 144.27 µm in nine segments, in the
gap between ``u_sincos_ram`` and ``u_sched_ram`` on the south side. The
``VDD`` pin therefore holds 36 shapes and the ``VSS`` pin 27. The chip
must connect to the full-height straps.

The grid inside the block is built by ``flow/grid.tcl`` from the settings
of the power grid stage in ``flow/settings.mk``, as below. The 4.0 layout
keeps the settings of 3.0 on its smaller core.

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

The power of the block is given at the typical corner (1.20 V, 25 °C)
only, on the kit's typical standard cell and SRAM views, so every figure
below is an estimate for that corner. The functional power comes from the
sign-off runs, with the activity of the sustained workload run of the
testbench. The table below gives it by group in mW for the sign-off run of
release 1.1 (configuration ``olr-status_w1c``, commit ``c5a0767``), that
of the 2.0 layout, and the two sign-off runs of the 3.0 layout (commit
``307cc39``), whose workload runs at each grade's period. The goal is
55.7 mW, at 150 MHz from release 3.0 on.

==================  =======  =======  ============  ============
Group               1.1      2.0      3.0, 133 MHz  3.0, 150 MHz
==================  =======  =======  ============  ============
Clock               28.05    18.90    18.43         20.37
Sequential          48.23    21.53    21.48         23.13
Combinational       3.23     3.36     3.40          3.40
Macro               0.171    0.167    0.167         0.159
Total               79.68    43.96    43.48         47.07
==================  =======  =======  ============  ============

The sign-off runs of the 4.0 layout (``olrc`` and ``olrc150``) give
43.79 mW at 133 MHz and 47.41 mW at 150 MHz, of which 18.72 mW and
20.68 mW are in the clock group (*Closure of the compact derivative*,
section 7).

The split of 3.0 by unit at 150 MHz is in *Closure at 150 MHz*, section
7. The paragraphs below describe 2.0, whose split by unit 3.0 follows
within 0.6 mW a unit once scaled to its clock.

Of the 35.72 mW saved, 26.70 mW comes from the registers and 9.15 mW from
the clock tree, while the logic takes 0.13 mW more.

The next table splits the power of 2.0 by unit and group in mW, as
``make power-by-unit`` reads the instance power of the 2.0 run with its
final netlist (``build/flow/6_final.v``), and gives the total of each unit
in 1.1 from *Power of release 1.1 by unit*, section 2. The unit of each
cell is that of its name or, for an unnamed cell such as a clock buffer,
that of its nearest named loads. A bank's gate, bank buffer and tree
therefore count with the unit whose registers they clock, and the buffers
of the gate spine with a unit of the gates they drive. The row of the
shared clock holds the trunk, the spine of the taps, the tap buffers, the
SRAM clock buffers and the buffers near the pins.

================  =========  ======  ==========  =============  ======  ======  ======
Unit              Registers  Clock   Sequential  Combinational  Macro   Total   Total
                                                                        2.0     1.1
================  =========  ======  ==========  =============  ======  ======  ======
SRAM wrappers           400    3.84        1.89           0.03    0.17    5.93    5.11
u_context             2,878    1.63        2.65           0.87    0.00    5.15   23.99
u_resampler           1,505    1.47        2.45           1.15    0.00    5.07   12.59
u_frontend              859    0.95        3.05           0.46    0.00    4.46    4.45
u_mixer                 394    1.39        2.14           0.47    0.00    4.00    3.71
u_recorder              936    1.74        1.84           0.01    0.00    3.59    7.18
clock, shared             0    3.46        0.00           0.00    0.00    3.46    2.44
u_nco                   444    0.71        1.73           0.07    0.00    2.51    2.81
u_sample_fifo           624    0.88        1.31           0.06    0.00    2.26    2.13
u_estimator             725    0.81        1.27           0.00    0.00    2.08    5.22
u_regs                  211    0.65        1.19           0.04    0.00    1.87    1.87
u_decim32               337    0.60        0.80           0.11    0.00    1.52    2.35
u_fft                   629    0.61        0.79           0.03    0.00    1.43    5.16
other                   537    0.15        0.46           0.02    0.00    0.63    0.68
total                10,479   18.88       21.58           3.33    0.17   43.96   79.68
sign-off                      18.90       21.53           3.36    0.17   43.96
================  =========  ======  ==========  =============  ======  ======  ======

Units below 0.5 mW in 2.0 are summed in the row "other" (ring node, OCCs,
reset synchronisers and the 120 spare flops of the top), and the seven SRAM
wrappers, with their port and output registers and the clock buffers that
drive them, in one row. The target checks that the instances sum to the
run's own figure within 1%. The context alone saves 18.84 mW. The shared
clock grows by 1.02 mW and the SRAM wrappers by 0.82 mW. The mixer and the
front end have no banks, and their power is unchanged within 0.3 mW.

The table below gives the power in scan shift of the 3.0 and 2.0 layouts.
It comes from ``make shift-power`` on the final DEF and SPEF of each, with
the shift mode constraints and the activity of a scan shift simulation of
the final netlist at a ``clk_shift`` period of 40 ns (25 MHz), with
``clk_core`` and ``clk_smp`` running as on the tester. The simulation
shifts random bits through all 32 chains and the activity is taken over
400 shift cycles (16 µs) once every chain is full, so that each scan flop
output changes in about half of the cycles. ``scan_en`` opens every
functional gate in shift, so every bank shifts and the gates save nothing
there. The 2.0 run is recorded in *Starting point of release 3.0*,
section 6, and the 3.0 run (commit ``307cc39``) in *Closure at 150 MHz*,
section 7. Shift power does not depend on the grade.

=====================  =======================  =======================
Figure                 3.0, scan shift, 25 MHz  2.0, scan shift, 25 MHz
=====================  =======================  =======================
Total                  45.87 mW                 45.76 mW
Internal               34.48 mW                 34.44 mW
Switching              11.37 mW                 11.30 mW
Leakage                0.019 mW                 0.019 mW
Clock tree             8.57 mW                  8.76 mW
Toggle rate            0.498 per shift cycle    0.497 per shift cycle
=====================  =======================  =======================

The clock tree figure is the clock group of the timer's report, which is
included in the internal and switching figures. On 3.0, 27.03 mW of the
shift total is in the registers, 6.78 mW in the logic and 3.48 mW in the
SRAM macros. On 2.0, 26.99 mW was in the registers, 6.55 mW in the logic and 3.45 mW in the SRAM
macros. The toggle rate is the mean number of transitions per ``clk_shift``
cycle over the Q outputs of the 10,459 scan flop cells, the spare flops
included. The same run on the 1.1 layout gave 43.53 mW, of which 5.82 mW
was in the clock tree. The gate spine, the bank buffers and the longer
leaf trees of 2.0 add 2.94 mW of clock power in shift. The same run on
the 4.0 layout gives 45.86 mW, 8.55 mW of it in the clock tree, with a toggle
rate of 0.497 over its 10,469 scan flop outputs (``make shift-power``).

The 400 SRAM read-data outputs and their nets get no activity from the VCD
reader, although the simulation dumps them (as vectors, unknown for part of
the shift), so they are counted as idle in shift. Every other connected
register output of the block takes its activity from the simulation, and
the script stops when one does not. ``make shift-power-fail`` reads a VCD
whose scopes do not hold the block (``tests/cases/vcd_other_scope.vcd``),
which the script refuses.

The block's static IR drop limit is 3% per rail, measured from its own
supply pins. The chip's drop to those pins adds to it, so the chip budget
must hold its own share separately. In the sign-off run of the 2.0 layout
the static drop of the block, with ideal supplies at its TopMetal1 pins and
the activity of the sustained workload at the typical corner, is 3.06 mV
(0.26%) on ``VDD`` and 2.34 mV (0.20%) on ``VSS``. The sign-off run of the
closure pass gave 2.99 mV (0.25%) on ``VDD``. In the sign-off runs of the
4.0 layout the static drop is 0.26% at 133 MHz and 0.29% at
150 MHz. The static drop with the activity of scan shift was not analysed.


6  Test protocol
================

The block has three modes, set by ``test_mode`` and ``scan_en`` as in the
specification, section 2.4. In the test modes the tester drives
``clk_shift`` and holds the three reset pins high, and the reset
synchronisers are bypassed.

There are 32 scan chains, ``scan_in[k]`` to ``scan_out[k]``, each of at
most 400 flops (planned at most 360). Chain 31 holds the two
capture-enable bits. ``scan_in[31]`` drives the ``clk_core`` OCC's bit
(``u_occ_core``), which drives the ``clk_smp`` OCC's bit (``u_occ_smp``),
which drives ``scan_out[31]``. Each chain holds flops of one domain only,
and the flops behind a functional clock gate belong to the domain of the
gate's clock.
The chains of the 2.0 layout (commit ``6f719bd``), as stitched after
global placement, are given below.

=========================  ======  ======  =============
Group                      Chains  Flops   Flops a chain
=========================  ======  ======  =============
``clk_core`` domain        25      8,527   341 or 342
``clk_smp`` domain         4       1,421   355 or 356
``clk_ring`` domain        2       391     195 or 196
Capture-enable bits        1       2       2 (chain 31)
=========================  ======  ======  =============

Chains 0 to 30 hold 10,339 flops, the longest 356 against the limit of 400
flops. The closure layout had 24 core chains of 354 or 355 flops and 5 smp
chains of 284 or 285, so a tester program written for 1.1 must take the
2.0 chain files. The chains of the 4.0 layout have the same groups and
lengths in a new order along its leaf trees, so a tester program written
for 3.0 must take the 4.0 chain files. A full load at 25 MHz takes 356
shift cycles (14.24 µs) at these lengths and at most 400 (16 µs) at the
limit. The scan shift
simulation (``make scan-shift``) passes every one of the 32 chains over
420 shift cycles on the final netlist of the 2.0 layout.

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

The capture window must be at least 110 ns, because in a ``clk_smp``
pattern at 94 ns the second capture edge can leave the OCC within 0.25 ns
of the ``scan_en`` rise, before the clock tree latency to the flops is
added, and static timing does not check this margin. Paths between
domains are not tested at speed, because a pattern captures in one domain
only.

The test enable of every functional clock gate is ``scan_en``, and the
gate's latch passes the OR of its enable and ``scan_en`` while its clock is
low. In shift mode every gate is therefore open and every flop shifts.
``scan_en`` falls while ``clk_shift`` and the OCC outputs are low, so each
latch takes the enable that the loaded state gives before the first capture
pulse, and no pulse is cut. During the two capture pulses each gate follows
its own enable, so a bank whose enable is low holds its loaded value, and
the enable logic is tested at speed with the rest of the domain. When
``scan_en`` rises every gate is open again before the first shift edge. The
protocol above needs no step of its own for the gates, but a pattern
generator must model them, because a bank with its enable low captures
nothing. The gate behaviour in every mode and at each reset is given in the
specification, section 2.6.

The capture run of the top testbench follows these steps on the RTL, with
``clk_shift`` low for 70 ns around each ``scan_en`` edge and a window of
200 ns. Each core pattern gave exactly two core pulses and the smp and ring
patterns none, as seen at the record stream. Its result on the 2.0 RTL was
not read for these notes. The OCC bench passes its 15 cases on the RTL and
on the final netlist of the 2.0 layout, with exactly two full-width pulses
per capture request. On the same netlist the four-state reset bench passes
its 5 cases and the STATUS run of the testbench passes.

6.1  Capture simulation on the netlist
--------------------------------------

The capture testbench (``tests/capture``) runs the capture pattern above
on the scan-stitched block netlist, one domain per run, and compares every
bit shifted out with a next state worked out without the scan path. It
checks the test structures: the chain order against the chain files, the
pulse count of each OCC, that the domains not under test hold their state,
and that a bank whose gate is closed holds its state. The patterns are
random. No ATPG patterns or fault coverage are produced.

The next state comes from a second copy of the same netlist in the
testbench. Each flop of the copy is loaded by forcing its data input, behind
the scan multiplexer, for one edge at the three clock roots (the outputs of
the two OCC mode multiplexers and of ``u_ring_clk_mux``). The root of the
domain under test then gets as many edges as the block receives in the
capture, and the other roots stay low. The copy stays in test mode
(``test_mode`` high), because ``test_mode`` also bypasses the reset
synchronisers and runs each side of the sample FIFO alone. In a trial run
with ``test_mode`` low in the copy, 5,094 of its flops did not take the
load, because the loaded state of a reset synchroniser held their domain in
reset. The copy's ``scan_en`` is high for the load edge, so that every gate
passes it and every flop takes the load, and low for the capture edges, so
that the copy's gates follow their enables as the block's do.

The SRAM contents are set to random words before the first load. The shift
clocks the macros with whatever the chains hold, so after every load the
memory arrays and read registers of all seven macros are copied from the
block into the copy. The 400 read-data flops of the SRAM wrappers, which
take the macro output at the first capture pulse, are therefore compared
like every other flop, and the macro contents are compared after the
capture. No chained flop is left out. Spare flops, whose clock pin is tied,
are in no chain and are not compared.

The copy has the same gates as the block, so a gate that passes an edge it
should have blocked changes both alike and the comparison does not see it.
The testbench therefore finds each gate and the flops of its bank in the
netlist, following the bank buffer and the tree below it, and samples every
gate's enable for each capture edge. A bank whose enable was low at both
edges must keep its loaded value in every flop, and every gate of the
domain must see exactly the capture edges at its clock pin.

Each run loads two patterns (seed 1). Every shift of 356 cycles unloads the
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
- a gate of the domain under test sees other than the capture edges, or a
  flop of a bank whose enable was low at every capture edge changes,
- the capture changes no flop of the domain under test.

``make capture-netlist NETLIST=... SCAN_CHAIN_FILE=...`` runs the three
domains, taking the chain order from ``3_2_scan_stitch.chains.tcl`` beside
the chain table. ``make capture-netlist-bad`` runs the four broken inputs.
Both are part of ``netlist-tests`` and ``netlist-tests-bad``. The results on
the final netlist (``6_final.v``) of the 2.0 layout (commit ``6f719bd``)
are given below. The testbench found the 63 gates with 5,923 flops, and
left out the 120 spare flops. Each pattern compares 10,341 bits, the
10,339 stitched flops and the two capture-enable bits. The smp and ring
domains have no gates.

======  ==============  ===============  ==================  ==========  ==========
Run     Domain flops    Changed by the   Banks with enable   Mismatches  Run time
                        capture          low, all held
======  ==============  ===============  ==================  ==========  ==========
core    8,527           1,541 and 1,813  37 and 38 of 63     0           130 s
smp     1,421           333 and 348                          0           152 s
ring    391             60 and 95                            0           62 s
======  ==============  ===============  ==================  ==========  ==========

Every broken input fails. Each runs in the core domain on the final
netlist, with the results below.

==================================  ====================================================================
Broken input                        Result
==================================  ====================================================================
Chain order with cells 10 and 20    330 and 331 flop reads differ from the pattern during the loads,
of chain 0 swapped                  and 1 bank flop
Three-pulse OCC                     3 pulses at the core root, 587 and 1,088 unloaded bits, 1 and 2
                                    macro words or read registers, 111 and 260 bank flops differ
Test enable of                      the bank misses the shift, 54,879 and 56,773 flop reads differ
``u_recorder.u_gate_skip`` tied     during the loads, 11 and 9 flops of the copy miss the load, and
low                                 unloaded bits, macro words and bank flops differ as well
Test enable of every gate tied      no unloaded bit differs, 1,133 and 1,129 flops of banks with their
high                                enable low change, 7 and 6 banks held
==================================  ====================================================================

In the three-pulse input the model of ``tests/cases/occ_three_pulses.sv``
stands in for the core OCC. With every test enable tied high the block and
its copy take both capture edges in every bank alike, so only the bank
check sees the fault.

The simulation has no delays, since the timing blocks of the cell models are
off. It shows the pulse sequence at the functional periods but not whether
the paths meet them, which static timing in capture mode covers, gating
checks included. Paths between domains are not exercised, because the
protocol excludes them. The copy shares the logic of the block, so a logic
fault common to both is not seen. That is left to the equivalence checks.
The one of sign-off compares the final netlist with the synthesised netlist,
with ``scan_en`` low only. The macro activity during the shift is not
checked, because the copy takes its macro state from the block. The pulse
widths are checked by the OCC bench. The placed netlist
(``3_3_detail_place.v``) of the 2.0 layout was not run.


7  Reset sequencing
===================

The three resets are independent, and the block needs no order between
them. Each is asserted asynchronously and released through a two-flop
synchroniser in its domain, so its clock must run for the release to take
effect. The core reset is applied to the core at the first ``clk_core``
edge after ``rst_core_n`` falls, and released at the third edge after it
rises, so ``clk_core`` must also run while ``rst_core_n`` is low. A reset
pulse of any width reaches both sides of the crossings. A pulse of at least
one period of the domain's clock is recommended, so that every flop sees a
full clear.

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
and database. The run takes about eight minutes. The views of release
4.0 are those that ``make views`` wrote from the 4.0 layout (commit
``d071874``), with the file names of 3.0. The layout views are one
set, and each grade has its own constraints, models and latency table,
named after its constraints (``olr`` for 133 MHz, ``olr150`` for 150 MHz,
``VIEW_GRADES`` in ``flow/views.mk``).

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
``GRADE_func.sdc``,                  constraints of each mode, with the port
``GRADE_shift.sdc``,                 budgets resolved to the reference pins
``GRADE_capture.sdc``                of this layout, for each grade
``GRADE_MODE_CORNER.lib``            timing model of one mode at one corner,
                                     nine files for each grade
``GRADE_clock_latency.tsv``          clock insertion delay of each mode,
                                     corner and clock, for each grade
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
clock at the tree sinks, without derate. How it is measured, and its
figures for the 4.0 layout, are given in section 3.2.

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
against 2.52 ns in the timer on the closure layout. With ``-j4`` the check
takes about two and a half minutes.

On the 4.0 layout (commit ``d071874``, ``make views views-check``)
the check passed for both grades, which give the same arcs, with the
results below. A difference is the model's arc less the timer's, and every arc is
within the tolerance. Each mode SDC of a view carries the clock periods and
uncertainties of its grade's constraints (``--sdc``), the only check that
tells the two grades' views apart: their models differ only in the
minimum period of ``clk_core``.

=======  ======  ========  ================  ===============================
Mode     Corner  Arcs      Worst difference  Arc
=======  ======  ========  ================  ===============================
func     slow    438       +3.7 ps           ``ring_in_data[2]`` hold, fall
func     typ     438       +7.2 ps           ``rec_ready`` hold, rise
func     fast    438       +4.5 ps           ``rec_ready`` hold, rise
shift    slow    330       +6.0 ps           ``scan_out[31]`` late, rise
shift    typ     330       +4.3 ps           ``ring_in_data[2]`` hold, fall
shift    fast    330       +1.9 ps           ``ring_in_data[2]`` hold, fall
capture  slow    438       +3.9 ps           ``ring_in_data[2]`` hold, fall
capture  typ     438       +8.8 ps           ``rec_ready`` hold, rise
capture  fast    438       +4.8 ps           ``rec_ready`` hold, rise
=======  ======  ========  ================  ===============================

The worst difference over all modes and corners is 8.8 ps (3.0: 5.0 ps,
2.0: 6.3 ps).

``make views-check-fail`` must see every broken case in
``tests/cases/views_pins`` refused. One of them is a fast func model whose
late clock-to-output arc on ``rec_valid`` comes from the slow model
(2.377 ns against 1.038 ns). A fast model written with both corners loaded
is refused in the same way on its minimum periods, which it takes from the
slow corner (7.140 ns against 2.946 ns on ``clk_core``).

The mode constraints are written back by the timer, which drops the
written reason of every timing exception. The reasons stay in the block's
constraints (``constraints/``), which are the reference.

Release 1.1 is rebuilt from its own commit. ``make release-1.1`` extracts
commit ``c5a0767`` into ``build/release_1_1``, runs that commit's
``make signoff`` there with a cleared environment, which rebuilds the 1.0
layout and applies the change of 1.1, and then checks the sign-off verdicts
and the sha256 of both final DEFs against those of the release.
``make release-1.1-lef`` then builds the 1.1 abstract in the same folder
with that commit's makefile, and ``make lef-compare-1.1`` compares it and
the 1.1 macro places with the current layout. ``make release-2.0-lef``
builds the 2.0 abstract in the clone of ``make release-2.0``, and ``make
lef-compare`` compares it and the 2.0 macro places with the layout in the
build folder, which for 3.0 found them equal (section 1.3), after checking
the digest of the 2.0 final DEF. ``make lef-compare-fail`` must see a LEF
that lost a pin and a DEF with a flipped macro refused.

Release 3.0 is rebuilt in the same way. ``make release-3.0`` clones the
repository into ``build/release_3_0`` at the signed-off commit
(``5f863da``), runs that commit's ``make signoff``, which signs off both
grades, and checks both verdicts and the digest of the final DEF.
``make release-3.0-lef`` then builds the 3.0 abstract there, and ``make
lef-compare-30`` compares it and the 3.0 macro places with the 4.0 layout
(section 1.4). ``make lef-compare-30-fail`` must see a west pin moved, a
record stream pin off the east edge and supply pins moved without a reason
refused.


9  Known risks and how they were closed
=======================================

9.1  Risks of the floorplan and the loops
-----------------------------------------

The specification names three risks of the block. Every clock enters at
the south-west corner while the FFT buffers, the recorder SRAMs and the
Farrow multipliers spread toward the east edge, so each tree carries a
long common trunk through its OCC multiplexer, and hold in shift mode
between domains rests on the difference of two such trunks. The NCO phase
accumulate with its lander select is fixed to one core cycle. The model
update is fixed at no more than 28 core cycles from the last FFT bin to new
coefficients in the context. The table below gives the figure that shows
each risk closed on the closure layout and on the 2.0 layout, and the run
that gives it.

=============================  ============  ==========================  ==========================  ============================
Risk                           Limit         Closure layout              2.0 layout                  Run
=============================  ============  ==========================  ==========================  ============================
Insertion, corner-fed trees    2.7 ns        2.411 ns (``clk_core``)     2.488 ns (``clk_core``)     ``make clock-report``, slow
                                             2.342 ns (``clk_smp``)      2.434 ns (``clk_smp``)
Skew, corner-fed trees         0.6 ns        0.248 ns (``clk_shift``)    0.238 ns (``clk_core``,     ``make clock-report``, slow
                                                                         ``clk_shift``)
Hold in shift across trunks    0 ns          +0.052 ns (smp to core)     not run                     ``make trunk-report``, fast
NCO phase accumulate           one cycle     +1.775 ns setup             not run                     ``make timing-classes``, slow
Model update loop              28 cycles     23 cycles, slowest stage    not run                     ``make timing-classes``, slow
                                             +0.235 ns setup (buffer
                                             read)
=============================  ============  ==========================  ==========================  ============================

The insertion figures are those of capture mode and the skew figures those
of shift mode, the largest of each on the layout. On the 2.0 layout
``clk_core`` has the same skew in func and capture modes. All runs time the
final DEF of their layout with the flow's extraction (SPEF), not with that
of sign-off. The trunk report and the timing classes were not run on the 2.0
layout. There the sign-off run stands in for them, because it times every
path of the loops and every crossing in shift mode. Its worst hold slack in
shift mode at the fast corner (section 1.1) lies on a scan path inside the
core domain (``u_recorder.gap_ready`` to ``u_context.log_offset[6]``), so
every crossing between domains has at least that margin. Its testbench
measured the update loop at 23 cycles.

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
+0.043 ns as the worst hold in shift mode, at a scan input port. The 2.0
clock trees are new, and their trunk report is still to be run.

The NCO and update loop figures come from ``make timing-classes`` on the
closure layout with the flow's extraction (*Timing by class at the first
pass*, section 4a). The phase accumulate loop meets the 7.518 ns period with
+1.775 ns at the slow corner, and its lander select with +1.177 ns. The
update schedule of the estimator offers new coefficients in cycle 23 after
the last bin write, against the limit of 28, and the sustained workload run
of the testbench measured the same 23 cycles. Every stage of the loop meets
the period in one cycle. The slowest is the read of ``u_fft_buf1``, which
the loop shares with the transform, at +0.235 ns. The schedule is fixed in
the RTL, so the 23 cycles do not depend on the layout. The testbench gave
the same 23 cycles on the gated RTL of 2.0 (*Clock gating of 2.0*,
section 3).

9.2  Risks of the clock gating
------------------------------

The gates of release 2.0 were shown to keep the function of 1.1 by a hold
proof of every bank and a comparison of each gated unit with its 1.1 form
(*Clock gating of 2.0*, section 2). Three points of that work rest on less
than a full proof or on a workaround, and are listed below.

================================  ==========================================  ================================
Risk                              What stands in                              Record
================================  ==========================================  ================================
Simulator fault on the gated      RTL widens ``mu`` before the sign cast      *Clock gating of 2.0*, section 3
clocks of the resampler
Resampler against 1.1             comparison over 400,000 cycles from reset   *Clock gating of 2.0*, section 2
                                  in place of an equivalence proof
Bad copies of the context         nine of ten fail by induction only          *Clock gating of 2.0*, section 2
================================  ==========================================  ================================

The simulator, building the gated RTL, copied the first Horner stage of
the resampler into the code of the gated clocks and there sign-extended
the 16-bit ``mu`` of ``{1'b0, mu}``. Every ``mu`` of 0.5 or more came out
wrong, and the testbench failed its bit-exact check as soon as any unit had
gates. The same build passed with the simulator's function inlining off.
The RTL now widens ``mu`` before the sign cast, which means the same, and
the testbench passes 18 of 18. The fault lies in the simulator, not in the
block. The released RTL passes with the same simulator, but a change to
that expression, or other code on gated clocks, can meet the fault again.

The comparison of the gated resampler with its 1.1 form did not finish as
a proof. Its base case passed, but induction was still open after 15
minutes in three tries (two solvers, depths 2 and 4). The resampler is
instead compared with its 1.1 form in simulation over 400,000 cycles of
random input from reset, with one reset in mid-traffic and 61,880 valid
outputs, every output compared in every cycle. The hold proofs of its 17
banks passed, and a bad copy was refused by the comparison. A difference
that needs a longer or rarer input sequence is not excluded.

The hold proofs come with bad copies that must be refused. In the context,
nine of the ten bad banks and the bad miter fail their induction step on
the hold assertion, and only ``window`` gives a trace from reset. Those
nine show that the proof does not go through for a wrong enable, not that
the miss is reachable from reset. The proofs of the good banks are complete
inductions and stand, but for those nine banks the checker was not seen to
catch a miss that the block can reach.

The proofs rest on two further choices. Out-of-range reads of the 1.1 RTL
are tied to zero, as the simulator gives them, and the FFT miter replaces
each product by the concatenation of its operands, which is one-to-one,
because the solver did not finish with the multipliers.
