..
   ==========================================================================
   closure_40.rst
   Layout, closure and sign-off of the compact derivative, release 4.0
   ==========================================================================

==========================================
Closure of the compact derivative
==========================================

1 Layout
========

Release 4.0 places the RTL of 2.0 (frozen at commit 9b7a347) in the chip's
slot: die 2,043.36 x 1,360.80 µm, core 2,023.20 x 1,338.12 µm, 57.32%
starting utilization (*Floorplan of the compact derivative*). Synthesis
and every layout stage read the 150 MHz flow constraints, as in 3.0. One
layout is signed off as ``olrc150`` (clk_core 6.667 ns, setup uncertainty
0.200 ns) and as ``olrc`` (7.518 ns, 0.226 ns), whose limits are those of
``olr150`` and ``olr`` with the slot's die goal.

Against the flow of 3.0 the following changed.

- Outline in the slot, with the macro rules, keep-outs and pin offsets of
  3.0. The east column and the record stream move with the east edge.
- Global placement at a target density of 0.80, at least the 0.72 derived
  from the free area, and every keep-out emptied after it.
- Each SRAM clock pin is built to a planned arrival (section 4).
- The SRAM output registers stay where the tree stage packs them through
  every later legalizing (section 6).

2 Runs
======

The layouts that decided something. Sign-off figures come from ``signoff
run signoff/olrc150.toml`` with the slack and clocks groups, or the whole
run. "Latest clock" is sign-off's latest clock arrival over every mode at
the slow corner. Every run was made on 2026-12-24 with 4 layout threads.

==========================================  ========  ========  ============  ========  =================================
Layout                                      Setup     Hold      Latest clock  Wire (m)  Result
==========================================  ========  ========  ============  ========  =================================
3.0 (307cc39)                               +0.248    +0.044    n/a           3.789     reference
4.0 outline, 3.0 flow, density 0.72         +0.231    +0.075    2.380         3.638     pass
4.0 outline, 3.0 flow, density 0.80         +0.275    +0.037    2.413         3.532     pass
Final flow                                  +0.271    +0.025    2.416         3.561     pass
Final flow, FFT multiply gate at its bank   +0.190    +0.033    2.418         n/a       not kept
==========================================  ========  ========  ============  ========  =================================

``make signoff`` in a clean checkout of commit 33c306e (the layout of
d071874 with the record of both grades) rebuilt the layout to GDS, with the
final DEF sha256 ``2565b52b568ac95f…`` and GDS sha256
``c75212943c75fa67…`` both equal to those of the working build, and gave
**SIGNOFF PASS olrc150** and **SIGNOFF PASS olrc**, 31 checks passed each
(lock and record included; frozen, rebuilt and levels not applicable).
Every project check that followed passed: port offsets and the update
offer check of both runs, scan shift through 32 chains, OCC 15 cases at
6.667 and 7.518 ns, four-state reset, capture of core, smp and ring with
the bank check, the status run on the final netlist, target check and
utilization, the STATUS proof and its bad copy, every gating proof with its
bad copies, the context's bounded checks and the duty of every gate, in
103 minutes, exit 0 (*Sign-off report excerpts of 4.0*).

The first two rows of 4.0 are the density trials of the floorplan record.
The last row differs from the final flow only in the tree stage, where
``CLOCK_GATES_AT_BANK`` moves the FFT multiply gate to the centre of its
145 registers (section 4).

3 Slack by class
================

The endpoint slack of clk_core at the slow corner in capture mode by
class (``make endpoint-classes`` on sign-off's slow extraction, with the
constraints of each grade), for the classes under +0.9 ns at 150 MHz on
either layout. The 3.0 figures are those of its final layout on its own
sign-off extraction.

================================================  ========  ========  ========  ========
Class (ns)                                        3.0, 150  4.0, 150  3.0, 133  4.0, 133
================================================  ========  ========  ========  ========
Context schedule fetch and epoch load             +0.694    +0.271    +1.519    +1.096
Resampler Farrow multiply-add (Horner)            +0.357    +0.276    +1.182    +1.101
Context update log slot                           +0.702    +0.302    +1.527    +1.127
Context update window                             +0.758    +0.347    +1.583    +1.173
Estimator squares                                 +0.363    +0.354    +1.188    +1.179
FFT twiddle multiply                              +0.383    +0.365    +1.208    +1.190
FFT twiddled sum                                  +0.699    +0.366    +1.524    +1.191
Resampler Farrow result (divide by six)           +0.325    +0.367    +1.149    +1.192
Resampler Farrow coefficients (history select)    +0.353    +0.379    +1.178    +1.204
Resampler position and step                       +0.449    +0.387    +1.274    +1.212
Mixer complex multiply                            +0.248    +0.394    +1.073    +1.219
Decimator output rounding                         +0.466    +0.403    +1.291    +1.228
Estimator divider                                 +0.533    +0.414    +1.359    +1.239
Context gap and round counts                      +0.868    +0.417    +1.693    +1.242
Context other                                     +0.590    +0.471    +1.415    +1.296
Estimator magnitude                               +0.748    +0.473    +1.573    +1.298
Recorder other                                    +0.673    +0.498    +1.498    +1.323
Decimator sums                                    +0.833    +0.560    +1.658    +1.385
Schedule and sine table reads                     +0.515    +0.565    +1.340    +1.390
``rec_ready`` to credit, count and read slot      +0.412    +0.618    +1.237    +1.443
``rec_ready`` to the output stage                 +0.423    +0.635    +1.248    +1.460
FFT buffer read                                   +0.608    +0.655    +1.433    +1.480
Recorder queue and SRAM ports                     +0.840    +0.677    +1.665    +1.502
FFT butterfly and write-back                      +0.735    +0.699    +1.560    +1.524
Sample FIFO read side                             +0.970    +0.752    +1.795    +1.577
Context forward-difference advance                +0.857    +0.757    +1.682    +1.582
Estimator peak search                             +1.005    +0.776    +1.830    +1.601
Mixer sum                                         +0.910    +0.806    +1.735    +1.631
Recorder SRAM reads                               +0.513    +0.838    +1.338    +1.663
NCO lander select and load into the phase         +1.137    +0.877    +1.962    +1.702
================================================  ========  ========  ========  ========

Every class meets both grades with at least +0.271 ns, so no reserve stage
of the specification was added and the model update keeps 23 cycles to the
offer and 24 to the pending-set write (``make update-offer-check``). The
context classes lose 0.3 to 0.45 ns against 3.0, the most of any unit.
The worst of them, from ``u_context.expected_index[1]`` to
``u_context.epoch_late[2]``, loses 0.291 ns to clock skew; it was not
traced further, since every class meets. The
recorder SRAM reads gain 0.325 ns, because the ``u_snap_ram0`` output
registers stay at their pins (section 6).

4 Clock trees
=============

The project's clock report on sign-off's extraction of the final layout
(``make clock-report-signoff``), one SPEF for each corner, every sink of
the domain counted. The SRAM lead is that of the earliest SRAM clock pin
against the mean register arrival.

=======  ======  ===========  ======  ==========  =======  =========  =========
Mode     Corner  Clock        Sinks   Insertion   Skew     Registers  SRAM lead
=======  ======  ===========  ======  ==========  =======  =========  =========
func     slow    clk_core     8,527   2.120       0.463    0.189      0.367
func     slow    clk_smp      1,421   1.953       0.037    0.037
func     slow    clk_ring     391     2.361       0.019    0.019
func     fast    clk_core     8,527   0.967       0.212    0.095      0.169
func     fast    clk_smp      1,421   0.861       0.025    0.025
func     fast    clk_ring     391     1.039       0.024    0.024
shift    slow    clk_shift    10,339  2.604       0.463    0.209      0.355
shift    fast    clk_shift    10,339  1.165       0.212    0.133      0.158
capture  slow    clk_core     8,527   2.449       0.463    0.189      0.367
capture  slow    clk_smp      1,421   2.284       0.037    0.037
capture  slow    clk_shift    391     2.545       0.019    0.019
capture  fast    clk_core     8,527   1.101       0.212    0.095      0.169
capture  fast    clk_smp      1,421   0.996       0.025    0.025
capture  fast    clk_shift    391     1.117       0.024    0.024
=======  ======  ===========  ======  ==========  =======  =========  =========

Insertion of clk_core and clk_smp stays under 2.7 ns by 0.251 ns (clk_core
in capture) and skew under 0.6 ns by 0.137 ns with the SRAM clock pins
included (3.0: 2.520 and 0.434 ns).

SRAM clock arrivals. The tree stage takes the latest clk_core register
arrival at the slow corner (2.601 ns on its placement estimate) and plans
every SRAM clock pin no earlier than 0.5 ns before it: the skew limit of
0.6 ns less a margin of 0.10 ns for the estimate against sign-off's
extraction. A pin that the tree leaves earlier is padded at its own
buffer, and a pin whose read would keep less than 0.10 ns fails the stage.
No pin needed a pad on the final layout. The table gives each pin's offset
from the latest register of its domain, planned and as built (capture
mode, slow corner; func and shift give the same offsets).

====================================  =======  =======================  =========================  ====================
SRAM clock pin                        Planned  Tree stage (estimate)    Sign-off, slow             Sign-off, fast
====================================  =======  =======================  =========================  ====================
``u_fft_buf0`` A_CLK                  -0.500   -0.356                   -0.372                     -0.174
``u_fft_buf0`` B_CLK                  -0.500   -0.381                   -0.374                     -0.158
``u_fft_buf1`` A_CLK                  -0.500   -0.212                   -0.310                     -0.139
``u_fft_buf1`` B_CLK                  -0.500   -0.227                   -0.318                     -0.128
``u_log_ram`` A_CLK                   -0.500   -0.342                   -0.388                     -0.161
``u_sched_ram`` A_CLK                 -0.500   -0.214                   -0.215                     -0.093
``u_sincos_ram`` A_CLK                -0.500   -0.268                   -0.267                     -0.126
``u_snap_ram0`` A_CLK                 -0.500   -0.471                   -0.463                     -0.212
``u_snap_ram1`` A_CLK                 -0.500   -0.289                   -0.389                     -0.170
====================================  =======  =======================  =========================  ====================

Every pin stays inside its window at sign-off. The earliest, ``u_snap_ram0``,
sets the domain's skew of 0.463 ns at the slow corner; its read keeps
+0.980 ns.

Clock gates. ``make gate-distances`` lists the 63 functional gates with the
distance from each gate to the centre of its registers, to the farthest of
them, and to its enable, against 3.0 (means 221.8 to 216.8 µm to the bank
centre on the first derivative trial). The FFT multiply gate, which 3.0's
records put 1,100 µm from its 145 registers (the horizontal gap; 1,699 µm
to their centre), stands 568 µm from their centre on the final layout,
next to its enable logic. Moved to the centre of its registers at the tree
stage it cost 0.081 ns of sign-off setup and 0.002 ns of latest arrival,
for 0.008 ns of hold (section 2), so the gate stays at its enable, by the
rule of 3.0. No gate was cloned.

5 Hold buffers by class
=======================

The hold buffers of the final layout by class (``make hold-classes``, fast
corner, flow extraction), against 3.0.

===========================  =======  =======
Class                        3.0      4.0
===========================  =======  =======
SRAM inputs                  725      705
Scan data inside a domain    14       0
Shift paths between trunks   8        7
Ring to core                 28       0
ADC inputs                   0        1
Other                        217      230
Total                        992      943
===========================  =======  =======

The SRAM inputs keep most of the buffers, as planned: the SRAM clock
pins still lead their registers by 0.1 to 0.37 ns, the kit's SRAM hold
times are long (0.277 ns to repair at the fast corner), and no reduction
was sought (DR5-3). Of the 230 others, 171 are on D pins inside the ring
domain, 44 on the clock controllers' registers and 8 on output ports.

6 SRAM reads and port timing
============================

The tree stage packs the 400 SRAM output registers into the rows beside
their macros' output pins and keeps them fixed through every later
legalizing, each with room on its right for the largest size of its cell
and within its macro's width. On the final layout the farthest stands
35.1 µm from its pin across rows and along them, and those of
``u_snap_ram0`` at most 24.6 µm (3.0: 224.5 µm along their row). The SRAM
reads at 150 MHz, capture mode, slow corner, sign-off's extraction:

============================  ====  ==========  ==============  ======================
SRAM, port                    Port  Read slack  Register (µm)   Clock offset, SRAM to
                                                                register (ns)
============================  ====  ==========  ==============  ======================
``u_fft_buf0``                A     +0.759      27.1            0.255
``u_fft_buf0``                B     +0.765      35.1            0.256
``u_fft_buf1``                A     +0.669      27.1            0.193
``u_fft_buf1``                B     +0.655      35.0            0.161
``u_log_ram``                 A     +0.909      25.9            0.310
``u_sched_ram``               A     +0.565      25.9            0.099
``u_sincos_ram``              A     +0.770      26.1            0.134
``u_snap_ram0``               A     +0.980      24.6            0.366
``u_snap_ram1``               A     +0.838      26.0            0.248
============================  ====  ==========  ==============  ======================

The record stream ports from the sign-off timing tables (``make
port-offsets``): the 65 output-stage flops are clocked -0.019 to +0.017 ns
from the mean arrival in func and capture (limit 0.3 ns). At 150 MHz
``rec_ready`` setup in is +0.648 ns (func) and +0.613 ns (capture) at the
slow corner, hold in +0.247 ns at the fast corner.

The flow's constraints, with ``test_mode`` and ``scan_en`` free, read
``rec_ready`` on sign-off's slow extraction at +0.324 ns (credit) and
+0.341 ns (output stage), 0.27 to 0.29 ns under capture mode, as in 3.0.
The cause is that of 3.0: the port reference launches through the OCC's
test path and the register captures through the mode multiplexer. The
flow is left on the safe side, since the one correction tried on 3.0
(holding the test-mux selects) hid capture-mode input hold from repair.

7 Power and clock wire
======================

Power on the sustained workload at the typical corner, from sign-off's
power check (an estimate on typical views with typical-only SRAM models).
The ``olrc150`` run times the workload at 6.667 ns and the ``olrc`` run at
7.518 ns, on the same layout. The goal is 55.7 mW at 150 MHz.

==================  ===========  ===========  ===========  ===========
Group (mW)          3.0, 133     3.0, 150     4.0, 133     4.0, 150
==================  ===========  ===========  ===========  ===========
Clock               18.43        20.37        18.72        20.68
Sequential          21.48        23.13        21.47        23.13
Combinational       3.40         3.40         3.43         3.44
Macro               0.167        0.159        0.167        0.159
Total               43.48        47.07        43.79        47.41
==================  ===========  ===========  ===========  ===========

The 4.0 layout draws 0.34 mW more than 3.0 at 150 MHz, all of it in the
clock group, 8.3 mW under the goal. By unit (``make power-by-unit`` on the
``olrc150`` run, leaf clock buffers counted in the unit they drive):

================  ===========  ===========
Unit (mW)         3.0, 150     4.0, 150
================  ===========  ===========
u_context         5.62         5.57
u_resampler       5.32         5.29
u_frontend        4.40         4.40
u_mixer           4.26         4.23
clock, shared     4.04         4.16
u_recorder        3.85         3.51
u_nco             2.78         2.82
u_regs            2.28         2.25
u_sample_fifo     2.25         2.25
u_estimator       2.08         2.22
u_fft             1.94         1.95
u_decim32         1.58         1.71
SRAM wrappers     6.04         6.42
other             0.63         0.63
================  ===========  ===========

The clock trees by part (``make bank-trees``, clock power of the
``olrc150`` run, and of 3.0's ``olr150`` run of ``make release-3.0``):

==============================  ===========  ===========  ===========  ===========
Part                            3.0 (mm)     4.0 (mm)     3.0 (mW)     4.0 (mW)
==============================  ===========  ===========  ===========  ===========
clk_core trunk and spine        8.22         6.67         0.46         0.42
clk_core taps                   109.19       105.43       15.48        15.97
clk_core gate spine             8.84         7.45         0.52         0.49
Gated banks                     208.39       184.80       2.16         2.07
clk_smp                         26.30        23.44        1.57         1.56
clk_ring                        7.97         7.19         0.15         0.15
Clock pins to the tree roots    0.74         0.73         0.02         0.02
Total                           369.67       335.69       20.36        20.67
==============================  ===========  ===========  ===========  ===========

clk_core takes 304.4 mm of wire for its 8,536 sinks (8,527 registers and
9 SRAM clock pins), 35.7 µm a sink against 39.2 µm in 3.0. The wire falls
by 34 mm, most of it in the bank trees (23.6 mm), but the always-on tap
trees do not save power: with 730 cells for the same 2,613 sinks (3.0:
664) they draw 15.97 mW, 0.49 mW above 3.0, and the clock group rises by
0.31 mW. The gated banks, which draw little, took the wire saving. Shift power at 25 MHz is 45.86 mW, 8.55 mW of it in the clock
(``make shift-power``; 3.0: 45.87 and 8.57 mW).

8 Density and grid
==================

Cell density in the free area beside the macros and their keep-outs
(``make free-area-final``): 1.2923 mm² in 1.6673 mm², 77.51% (3.0:
1.2944 mm² in 1.9725 mm², 65.63%). The plan's estimate was about 80%.
The grid keeps the strap pitches and offsets of 3.0 on the smaller core;
static IR drop is 0.29% (3.48 mV) in the ``olrc150`` run and 0.26% (3.09 mV)
in the ``olrc`` run (3.0: 0.31% and 0.28%).

9 What failed on the way
========================

- The first trial at 0.72, started beside one at 0.62, placed at 0.62
  (raised by global placement to 0.68) for a cause that was not found;
  it was built again at 0.72, and each later trial's log was read for its
  target.
- Held SRAM output registers marked dont-touch stopped the tree stage
  (ODB-0370) when it moved the registers' clock pins to the bank trees.
  The registers are held by their placement status instead.
- Held registers placed past their macro's edge failed the channel regions'
  placement check (DPL-0033, two ``u_fft_buf1`` registers), and a clamp to
  the macro's width then left two registers unpacked at the macro's east
  end. Registers are now placed inside the width, the last ones shifted
  west.

10 Not run or open
==================

- Power is an estimate on typical views with typical-only SRAM models.
- The flow reads ``rec_ready`` setup 0.27 to 0.29 ns pessimistic
  (section 6), listed.
- Channels, corridor and strip keep the 3.0 widths; the north-row gap and
  the corridor carry little and could be narrower.
- The SRAMs are black boxes to DRC and LVS, and the resampler is equal to
  its 1.1 form by comparison only, as in 3.0.
