..
   ==========================================================================
   closure_30.rst
   Layout, closure and sign-off of release 3.0 at 150 MHz
   ==========================================================================

==========================
Closure at 150 MHz
==========================

1 Layout
========

Release 3.0 keeps the RTL of 2.0 (frozen at commit 9b7a347, specification
4.1 for the stages kept in reserve) and builds one layout at the
constraints of the 150 MHz grade: synthesis and every layout stage read
``constraints/olr150_flow.sdc`` (clk_core 6.667 ns, setup uncertainty
0.200 ns, hold 0.050 ns). The outline, pins, pin layers, power grid and
macro places are those of 2.0, and ``make lef-compare`` finds SIZE, all 183
pins and all 7 macro places equal to the 2.0 abstract and final DEF. The
layout is signed off twice, as ``olr150`` at 6.667 ns and as ``olr`` at
7.518 ns with 0.226 ns of uncertainty.

The final layout is built by the flow of commit 307cc39 (final DEF sha256
``d14c608c49ab…``). Against 2.0 the flow changed as follows.

- The scan stitch orders each chain along the leaf clock trees that the
  tree stage will build (run record *Scan order along the leaf clock
  trees*).
- The tree stage keeps every SRAM output register out of other macros'
  channel groups, puts the clock inverters of the OCCs' falling-edge
  registers beside them, gives a tap as many copies as its loads need, moves
  up to three latest groups to the trunk end, and pads a group only where
  it ends more than a quarter pad short of the latest.
- A tap cluster made of gated registers alone gets no tap.

2 Runs
======

``make signoff-record`` on the final layout (commit 307cc39, in the
working build, 89 minutes for both) gave **SIGNOFF PASS olr150** (30
checks passed; setup +0.248 ns, hold +0.044 ns, 47.07 mW) and **SIGNOFF
PASS olr** (30 checks passed; setup +1.073 ns, hold +0.044 ns,
43.48 mW), with frozen, rebuilt, levels and record not applicable, and
wrote ``runs/signoff.csv``. The netlist benches passed on its final
netlist: scan shift through 32 chains (420 shift cycles), OCC 15 cases at
6.667 and at 7.518 ns, four-state reset, capture of core, smp and ring with
every closed bank held, and the status run. ``make check-targets
utilization`` passed (51.51% starting utilization). ``make signoff`` in a clean checkout of commit 5f863da (the layout of
307cc39 with the record of both grades) rebuilt the layout to GDS bit for
bit (final DEF sha256 ``d14c608c49ab…``) and gave **SIGNOFF PASS olr150**
and **SIGNOFF PASS olr**, 31 checks passed each (lock and record
included; frozen, rebuilt and levels not applicable). Every project check
that followed passed: port offsets and the update offer check of both
runs, scan shift through 32 chains, OCC 15 cases at 6.667 and 7.518 ns,
four-state reset, capture of core, smp and ring with the bank check, the
status run on the final netlist, target check and utilization, the STATUS
proof and its bad copy, every gating proof with its bad copies, the
context's bounded checks and the duty of every gate, in 97 minutes.

The table lists the layouts that decided something. Sign-off figures come
from ``signoff run signoff/olr150.toml`` with the slack, electrical and
clocks groups or the whole run. Flow figures are those of the clock report
on the flow's extraction. Every run was made on 2026-12-23 with 4 layout
threads.

====================================  =============  ===========  ===========  =============================================
Layout                                Setup, slow    Hold         Insertion    Result
====================================  =============  ===========  ===========  =============================================
2.0 (4ac8e22), timed at 6.667 ns      -0.265 flow    n/a          2.488        13 classes fail in func, 14 in capture
First route (c55e839)                 +0.275         +0.027       2.622        clocks: 166 ps clock slew at an OCC register
Both test muxes held (9f692be)        +0.435         -0.060       2.590 flow   ``adc_i[4]`` hold in capture at the slow
                                                                               corner, fanout 9 at a tap copy
Core test mux held (22d70c6)          +0.333 flow    +0.052 flow  2.726 flow   insertion over 2.7 ns
Same, latest group moved              +0.339         +0.049       2.721        insertion over 2.7 ns
Same, up to three groups moved        n/a            -0.0001      2.649 flow   ``rec_ready`` hold in capture, fast corner
Same, and pads past a quarter pad     +0.077 flow    +0.052 flow  2.566 flow   not signed off
No mux held, measured signal RC       +0.252         +0.017       2.529        skew over every sink 0.629 ns
Final (307cc39)                       +0.248         +0.044       2.520        pass
====================================  =============  ===========  ===========  =============================================

Setup, hold and insertion are sign-off figures (insertion from the clock
report on sign-off's extraction, clk_core in capture at the slow corner)
except where marked "flow". The rows between the first route and the final layout are the trials of
the flow constraints, the wire RC and the tree balance, each built in a
folder of its own. The rows marked "same" start from the placed database
of the core-mux row and change only the tree stage, and the last two rows
are the tree stage of commit 9da2373 with and without the measured signal
wire RC. The causes are given in section 8.

3 Slack by class
================

The endpoint slack of clk_core at the slow corner in capture mode, by class
(``make endpoint-classes`` with the olr150 constraints), for the classes
under +0.85 ns in any of the three layouts. Func gives the same classes
except for the ``rec_ready`` rows, which are 0.035 ns better. The 2.0
layout is timed on the flow's extraction, the two 3.0 layouts on
sign-off's.

================================================  =========  ===========  =========
Class (ns)                                        2.0        First route  Final
================================================  =========  ===========  =========
Mixer complex multiply                            -0.177     +0.358       +0.248
Resampler Farrow result (divide by six)           -0.187     +0.454       +0.325
Resampler Farrow coefficients (history select)    -0.265     +0.494       +0.353
Resampler Farrow multiply-add (Horner)            -0.210     +0.376       +0.357
Estimator squares                                 -0.066     +0.422       +0.363
FFT twiddle multiply                              -0.192     +0.323       +0.383
``rec_ready`` to credit, count and read slot      -0.055     +0.408       +0.412
``rec_ready`` to the output stage                 -0.120     +0.412       +0.423
Resampler position and step                       +0.309     +0.540       +0.449
Decimator output rounding                         -0.024     +0.374       +0.466
Recorder SRAM reads                               +0.704     +0.849       +0.513
Schedule and sine table reads                     +0.485     +0.479       +0.515
Estimator divider                                 -0.123     +0.527       +0.533
Context other                                     +0.164     +0.829       +0.590
FFT buffer read                                   -0.027     +0.275       +0.608
Recorder other                                    +0.569     +0.711       +0.673
Context schedule fetch and epoch load             +0.368     +0.643       +0.694
FFT twiddled sum                                  +0.490     +0.679       +0.699
Context update log slot                           -0.217     +0.489       +0.702
FFT butterfly and write-back                      +0.206     +0.592       +0.735
Estimator magnitude                               -0.125     +0.558       +0.748
Context update window                             +0.165     +0.678       +0.758
Decimator sums                                    +0.299     +0.706       +0.833
Context forward-difference advance                -0.116     +0.699       +0.857
NCO lander select and load into the phase         +0.111     +0.924       +1.137
================================================  =========  ===========  =========

Every class that failed on 2.0 is closed by the build at 150 MHz alone,
with no RTL stage. The FFT buffer read, the worst path of the first route,
gained 0.333 ns once its register stood at its pin (section 6). The NCO
accumulate loop is +1.588 ns at the flow's extraction on the final layout,
one cycle as required (design review, DR3-5). The model update keeps 23
cycles to the offer and 24 to the pending-set write, which the update
offer check holds within 28 (``make update-offer-check``).

The skew that the worst path of each class loses was split into arrival
and derate after pessimism removal (``make skew-split`` on the final
layout, sign-off's slow extraction). The loss is at most 0.209 ns
(context other), and its arrival part at most 0.073 ns. The derate part
is 0.080 to 0.139 ns, set by the 0.6 to 1.4 ns of clock path below the
common point (``clock_trunk_1``, ``clock_trunk_2``, the gate root or a
spine buffer), as the run record *Skew of the critical classes* found on
2.0. No deliberate skew was added, and no common path was lengthened,
because insertion in capture at the slow corner is 2.520 ns of 2.7 ns and
every class meets the grade.

4 Clock trees
=============

The project's clock report on sign-off's extraction of the final layout
(``make clock-report-signoff``), one SPEF for each corner, every sink of the
domain counted. Insertion and skew are taken from late arrivals with the
constraints' 5% derate. The SRAM lead is that of the earliest SRAM clock
pin against the mean register arrival.

=======  ======  ===========  ======  ==========  =======  =========  =========
Mode     Corner  Clock        Sinks   Insertion   Skew     Registers  SRAM lead
=======  ======  ===========  ======  ==========  =======  =========  =========
func     slow    clk_core     8,527   2.198       0.434    0.251      0.284
func     slow    clk_smp      1,421   1.994       0.029    0.029
func     slow    clk_ring     391     2.370       0.015    0.015
func     fast    clk_core     8,527   1.058       0.253    0.187      0.126
func     fast    clk_smp      1,421   0.873       0.023    0.023
func     fast    clk_ring     391     1.038       0.016    0.016
shift    slow    clk_shift    10,339  2.659       0.434    0.251      0.280
shift    fast    clk_shift    10,339  1.250       0.253    0.201      0.117
capture  slow    clk_core     8,527   2.520       0.434    0.251      0.284
capture  slow    clk_smp      1,421   2.337       0.029    0.029
capture  slow    clk_shift    391     2.551       0.015    0.015
capture  fast    clk_core     8,527   1.190       0.253    0.187      0.126
capture  fast    clk_smp      1,421   1.011       0.023    0.023
capture  fast    clk_shift    391     1.115       0.016    0.016
=======  ======  ===========  ======  ==========  =======  =========  =========

Insertion of clk_core and clk_smp stays under 2.7 ns by 0.180 ns (clk_core
in capture) and skew under 0.6 ns by 0.166 ns, with the SRAM clock pins
included. The SRAM lead has a budget of 0.6 ns less the register skew,
0.349 ns at the slow corner, of which 0.284 ns is used. The tree does not
set the lead (run record *Skew of the critical classes*, section 6), and
one trial layout used 0.461 ns of it (section 8).

The clock check with the SRAM clock pins counted refuses a domain whose
SRAM pins lead it over 0.6 ns while its registers stay within
(``tests/cases/clock_sram_lead.tsv``, ``make clock-check-fail``).

5 Hold buffers by class
=======================

The hold buffers of the final layout by class (``make hold-classes``, fast
corner, flow extraction), against 2.0 and the first route.

===========================  =======  ===========  =======
Class                        2.0      First route  Final
===========================  =======  ===========  =======
SRAM inputs                  790      662          725
Scan data inside a domain    not run  8            14
Shift paths between trunks   not run  7            8
Ring to core                 not run  0            28
Other                        560      535          217
Total                        1,354    1,212        992
===========================  =======  ===========  =======

The scan order along the leaf trees took the buffers on scan data between
trees (268 on the first route, inside "other") to 4. The SRAM inputs keep
most of the rest, because the SRAM clock pins lead their registers and the
kit's SRAM hold times are long (0.277 ns to repair at the fast corner).

6 SRAM reads and port timing
============================

The tree stage reports each SRAM output register by its distance from its
pin after the last legalizing. The ``u_fft_buf0`` registers stand at their
pins (the A_DOUT[4] register, 154 µm from its pin on the first route, is
in the row below the macro), and the FFT buffer read is +0.608 ns. The
snapshot SRAM ``u_snap_ram0`` keeps registers up to 224.5 µm along their
row, pushed by the later legalizing, and its reads are inside the recorder
SRAM reads at +0.513 ns.

The record stream ports, from the sign-off timing tables of the final
layout (``make port-offsets``): the 65 output-stage flops are clocked
-0.041 to +0.003 ns from the mean arrival, within 0.3 ns (DR4-4). The
``rec_ready`` port buffer is a delay cell (``sg13g2_dlygate4sd1_1``), the
trial's hold cell.

=======  ======  ==========================  =========  ==========  =========  ==========
Mode     Corner  Output stage from the mean  Setup in   Setup out   Hold in    Hold out
=======  ======  ==========================  =========  ==========  =========  ==========
func     slow    -0.041 to -0.016            +0.426     +1.577      +1.037     +0.439
func     fast    -0.020 to +0.003            +1.806     +2.328      +0.392     +0.149
capture  slow    -0.041 to -0.016            +0.391     +1.577      +1.002     +0.439
capture  fast    -0.020 to +0.003            +1.792     +2.327      +0.378     +0.150
shift    slow    -0.039 to -0.014            +0.775     +1.759
=======  ======  ==========================  =========  ==========  =========  ==========

At 133 MHz (``olr`` run) setup in is +1.251 ns (func) and +1.216 ns
(capture) at the slow corner, with the same hold figures. The port timing
meets with the live ``rec_ready`` on the output stage, so
the pop_q rework of the architecture plan, 10.1, was not built, nor its
extra bench and planted fault (design review, DR3-1).

7 Power
=======

Power on the sustained workload at the typical corner, from sign-off's
power check (an estimate on typical views with typical-only SRAM models).
The ``olr150`` run times the workload at 6.667 ns and the ``olr`` run at
7.518 ns, on the same layout. The goal is 55.7 mW at 150 MHz.

==================  ===========  ===========  ===========
Group (mW)          2.0, 133     3.0, 133     3.0, 150
==================  ===========  ===========  ===========
Clock               18.90        18.43        20.37
Sequential          21.53        21.48        23.13
Combinational       3.36         3.40         3.40
Macro               0.167        0.167        0.159
Total               43.96        43.48        47.07
==================  ===========  ===========  ===========

The 2.0 power scaled to 150 MHz would be 49.6 mW; the 3.0 layout draws
47.07 mW there, 8.6 mW under the goal. The table by unit comes from
``make power-by-unit`` on the ``olr150`` run, with leaf clock buffers
counted in the unit they drive.

================  ===========  ===========
Unit (mW)         2.0, 133     3.0, 150
================  ===========  ===========
u_context         5.15         5.62
u_resampler       5.07         5.32
u_frontend        4.46         4.40
u_mixer           4.00         4.26
clock, shared     3.46         4.04
u_recorder        3.59         3.85
u_nco             2.51         2.78
u_regs            1.87         2.28
u_sample_fifo     2.26         2.25
u_estimator       2.08         2.08
u_fft             1.43         1.94
u_decim32         1.52         1.58
SRAM wrappers     5.93         6.04
other             0.63         0.63
================  ===========  ===========

The clock trees by part (``make bank-trees``, clock power of the
``olr150`` run): taps 109.2 mm and 15.48 mW, 63 bank trees 208.4 mm and
2.16 mW, gate spine 8.8 mm and 0.52 mW, 369.7 mm and 20.36 mW in all
(first route 368.7 mm and 20.17 mW; 2.0 taps 111.8 mm, banks 213.2 mm,
spine 8.2 mm). Shift power at 25 MHz is 45.87 mW, 8.57 mW of it in the
clock (``make shift-power``; 2.0: 45.76 and 8.76 mW). Static IR drop is
0.31% (3.73 mV).

8 What failed on the way
========================

- The first tree stage at 150 MHz stopped on a division by zero: the
  resynthesized netlist placed one of the 16 tap clusters with gated
  registers alone. Such a cluster now gets no tap.
- The first route's worst path was the ``u_fft_buf0`` A_DOUT[4] read
  (+0.275 ns), its register 154 µm from the pin. Global placement had left
  it in the channel of ``u_fft_buf1``, where it joined that channel's group,
  and legalizing put it back there after packing. A packed register now
  leaves any other macro's channel group.
- Sign-off's clocks check failed on the first route with 166 ps of clock
  slew at the typical corner on the OCCs' falling-edge registers, whose
  clock inverters stood 300 µm away. They now stand beside their registers.
- A tap of 17 loads left 9 on its one copy (fanout 9 against 8 in every
  mode). Copies now take at most 8 loads each.
- Holding the OCC test-mux selects in the flow constraints, which the
  estimate record proposed for the ``rec_ready`` budgets, hid the capture
  clock path from hold repair at the input ports: ``adc_i[4]`` missed by
  0.060 ns with both held, ``rec_ready`` by 0.0001 ns with the core's
  alone. The hold was taken out (run record *Estimate against sign-off*,
  section 6).
- With the core's mux held, the resampler's first-stage bank ended 0.10 ns
  behind every other group at the tree stage and every group was padded to
  it: insertion 2.726 ns in capture. Moving the latest groups to the trunk
  end and padding only past a quarter pad fixed that. Gates moved to the
  centre of their banks made it worse (run record *Clock gates at the centre
  of their banks*).
- The measured signal wire RC gave a tree whose SRAM clock pins led by
  0.461 ns, 0.629 ns of skew over every sink at sign-off's extraction, and
  was taken back.

9 Not run or open
=================

- Power is an estimate on typical views with typical-only SRAM models, as
  in 2.0.
- The SRAM clock lead is not controlled by the tree stage and took 0.284 to
  0.461 ns of the skew budget in the trials.
- The ``u_snap_ram0`` output registers drift along their row in the last
  legalizing.
- The spread of a bank's registers was not changed at placement, and no
  gate was cloned.
- 2.0 at 6.667 ns is timed on the flow's extraction only.
