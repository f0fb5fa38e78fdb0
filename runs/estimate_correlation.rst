..
   ==========================================================================
   estimate_correlation.rst
   Tree-stage estimate against routed extraction
   ==========================================================================

==============================================
Tree-stage estimate against routed extraction
==============================================

1 Run
=====

Two layouts were compared: release 2.0 rebuilt from commit ``4ac8e22``
(built at 133 MHz) and the first 3.0 route of commit ``c55e839`` (built at
150 MHz). For each, the tree database (``4_cts.def``) was timed on the
placement estimate of the layout stages (``flow/wire_rc.tcl``, then
``estimate_parasitics -placement``) and the routed database
(``6_final.def``) on the flow's extraction, and for 3.0 also on sign-off's
extraction. Both layouts were timed with the olr150 mode constraints, so
the 2.0 figures are those of 2.0 at 6.667 ns. Every session ran in
OpenROAD, one mode and corner at a time, and endpoints were matched by
name.

.. code-block:: text

   make -f Makefile -f flow/correlation.mk estimate-correlation \
     CORRELATION_SIGNOFF=build/signoff/a150/parasitics \
     CORRELATION_RUNS="func.slow capture.slow flow.slow func.fast capture.fast"
   make -f Makefile -f flow/correlation.mk estimate-correlation \
     CORRELATION_IN=build/release_2_0/build/flow \
     CORRELATION_RUNS="func.slow capture.slow flow.slow func.fast capture.fast"
   make -f Makefile -f flow/correlation.mk estimate-correlation-fail

``scripts/estimate_correlation.tcl`` writes the worst path of every
clk_core endpoint (slack, data arrival, launch and capture clock latency)
and the insertion of each clock at the register and SRAM clock pins.
``scripts/estimate_correlation.py`` joins the sessions by class (the
classes of the endpoint class report) and measures the routed wires. Each
run of 15 or 11 sessions took under 2 min at four sessions at a time. The
``-fail`` target gives a SPEF of one net, which is refused with
``75585 loaded nets have no parasitics``.

2 Insertion
===========

The estimate reads clk_core insertion 0.70 ns high on 3.0 and 0.80 ns high
on 2.0, at both corners and in both modes. The table gives the latest
register or SRAM clock pin in ns at the slow corner.

=======  =========  ========  ==========  ===========  ========  ==========
Mode     Clock      3.0       3.0 flow    3.0          2.0       2.0 flow
                    estimate  extraction  sign-off     estimate  extraction
=======  =========  ========  ==========  ===========  ========  ==========
func     clk_core   3.003     2.255       2.302        2.950     2.155
func     clk_smp    2.359     2.204       2.221        2.274     2.112
func     clk_ring   2.634     2.309       2.330        2.652     2.346
capture  clk_core   3.323     2.575       2.622        3.287     2.488
capture  clk_smp    2.704     2.543       2.559        2.589     2.434
capture  clk_shift  2.812     2.493       2.513        2.824     2.519
=======  =========  ========  ==========  ===========  ========  ==========

At the fast corner 3.0 reads 1.746 ns on the estimate against 1.072 ns
signed off (func, clk_core). On the 300 worst routed endpoints of 3.0 in
func, the estimate's launch latency is 0.55 ns high and its capture latency
0.51 ns high (medians), so most of the error cancels within a path.

3 Slack by class
================

The table gives the worst setup slack of each clk_core class under
+0.55 ns on the 3.0 routed layout, in func at the slow corner, in ns. The
3.0 routed column is sign-off's extraction, and the 2.0 routed column the
flow's. The median column is the estimate less the routed slack over every
endpoint of the class.

==============================================  ========  ========  ========  ========  ========  ========
Class                                           3.0       3.0       3.0       2.0       2.0       2.0
                                                estimate  routed    median    estimate  routed    median
==============================================  ========  ========  ========  ========  ========  ========
FFT buffer read                                 +0.466    +0.275    +0.007    +0.377    -0.027    -0.042
FFT twiddle multiply                            +0.227    +0.323    -0.119    -0.195    -0.192    +0.057
Mixer complex multiply                          +0.230    +0.358    -0.146    -0.204    -0.177    -0.001
Decimator output rounding                       +0.108    +0.374    -0.193    -0.408    -0.024    -0.027
Resampler Farrow multiply-add (Horner)          +0.324    +0.376    -0.203    -0.212    -0.210    -0.068
Estimator squares                               +0.219    +0.422    -0.198    +0.148    -0.066    +0.133
``rec_ready`` to credit, count and read slot    +0.430    +0.436    +0.097    +0.193    +0.035    +0.066
``rec_ready`` to the output stage               +0.722    +0.440    +0.158    -0.214    -0.030    -0.189
Resampler Farrow result (divide by six)         +0.377    +0.454    -0.098    -0.087    -0.187    +0.153
Schedule and sine table reads                   +0.351    +0.479    -0.033    +0.496    +0.485    -0.010
Context update log slot                         +0.813    +0.489    +0.056    -0.134    -0.217    +0.086
Resampler Farrow coefficients (history select)  +0.366    +0.494    -0.185    -0.685    -0.265    -0.209
Estimator divider                               +0.201    +0.527    -0.198    -0.131    -0.123    -0.091
Resampler position and step                     +0.459    +0.540    -0.033    -0.109    +0.309    -0.172
==============================================  ========  ========  ========  ========  ========  ========

Over the 300 worst routed endpoints of 3.0 the estimate is 0.12 ns low
(median, -0.37 to +0.32 ns), of which 0.11 ns is data delay. On 2.0 it is
0.01 ns low (-0.44 to +0.40 ns). The worst setup end of 3.0 is +0.108 ns
on the estimate and +0.275 ns signed off. The flow's extraction reads the
worst 300 ends of 3.0 0.04 ns better than sign-off's. At the fast corner,
hold on the estimate is -0.198 ns before the routed repair and +0.050 ns
signed off.

4 Routed wires
==============

Routed length by layer and via count come from the DEF, net resistance and
capacitance from the SPEF. A clock net is a net that a clock drives in
func, or one with the ``clock_trunk`` rule. Each net is weighted by the
square of its length, as its own RC delay is, because short nets read 3 to
5 ohm/µm from their 20 ohm vias alone and add no delay that matters. Routed
length is within 7% of the estimate's length. The table gives the 3.0
layout at sign-off's slow extraction (1.12 capacitance scale), with the
values that ``flow/wire_rc.tcl`` keeps from the platform.

==================  ========  ============================  =========  ========  ==========  ==========
Nets                Count     Layers (share of length)      Vias per   Set       Measured    Set / measured
                                                            100 µm     (Ω/µm)    (Ω/µm)      (fF/µm)
==================  ========  ============================  =========  ========  ==========  ==========
Clock, trunk rule   17        M4 48%, M5 50%                3.2        2.486     1.043       0.145 / 0.130
Clock, other        2,436     M2 16%, M3 17%, M4 30%,       12.0       2.486     1.727       0.145 / 0.130
                              M5 38%
Clock, all          2,453     M2 15%, M3 17%, M4 30%,       11.6       2.486     1.626       0.145 / 0.130
                              M5 38%
Signal              73,312    M2 25%, M3 34%, M4 20%,       15.3       2.073     1.380       0.173 / 0.159
                              M5 20%
==================  ========  ============================  =========  ========  ==========  ==========

The flow's extraction of the same layout gives 1.591 and 1.376 Ω/µm and
0.121 and 0.142 fF/µm, and 2.0 gives the same resistance within 3%. Timed
again with the measured values (clock 1.63 Ω/µm and 0.130 fF/µm, signal
1.38 Ω/µm and 0.159 fF/µm), the 3.0 tree reads clk_core insertion 2.600 ns
in func (2.302 ns signed off), 2.918 ns in capture (2.622 ns), and 2.540 ns
on 2.0 (2.155 ns). The median slack error of the 300 worst ends drops from
-0.123 to -0.007 ns, and the worst end reads +0.287 ns against +0.275 ns.
About 0.3 ns of insertion stays high, evenly over the tree stages.

5 Flow constraints against capture mode
=======================================

The layout stages time one set of constraints with ``test_mode`` and
``scan_en`` free. Against capture mode on the same parasitics, every
clk_core class reads the same except the ``rec_ready`` paths.

=========================  ==========================  ========  ========  ==========
Layout, parasitics         Class                       Flow      Capture   Difference
=========================  ==========================  ========  ========  ==========
3.0 tree, estimate         ``rec_ready`` output stage  +0.202    +0.404    -0.202
3.0 routed, sign-off       ``rec_ready`` output stage  +0.128    +0.412    -0.284
3.0 routed, sign-off       ``rec_ready`` credit        +0.124    +0.408    -0.284
2.0 routed, flow           ``rec_ready`` output stage  -0.418    -0.120    -0.298
=========================  ==========================  ========  ========  ==========

With ``test_mode`` free, clk_core reaches every register both through
``u_occ_core.u_mode_mux`` A0 and through the OCC's gate and test mux into
A1, which is about 0.35 ns longer. Setup launches on the later path and
captures on the earlier one. Between registers this comes back as clock
reconvergence credit, but the record stream budgets launch ``rec_ready``
from a reference register, and no credit applies between a reference pin
and the capturing flop.

.. code-block:: text

   0.6492 ^ u_occ_core.u_mode_mux.u_cell/X       launch, through A1
   6.9649 ^ u_occ_core.u_mode_mux.u_cell/X       capture, through A0
   0.0000   clock reconvergence pessimism
   0.1245   slack (MET)                          capture mode: 0.4084

Holding the select of both test muxes at 0 in the flow constraints leaves
the shift clock on every flop and takes the functional clocks through the
mode muxes alone. Timed with that line on the routed 3.0, the ``rec_ready``
classes read +0.440 and +0.436 ns, as in func, no endpoint reads worse, and
the layout tool's worst clk_core end becomes +0.274 ns
(``u_fft_buf0.a_dout[4]``).

The layout tool's own timer also infers a clock gating check on the select
of each OCC test mux when it reads the func or capture constraints, where
one mux input is constant (hold -3.150 ns for clk_core, -7.644 ns for
clk_smp). OpenROAD infers none on a mux, and with the flow constraints the
layout tool infers none either. The check is false, because ``capturing``
changes only while both OCC clock gates are closed.

6 Applied in the flow
=====================

The wire values of section 4 and the select hold were put into the flow
(commit c586f8a), tried on four layouts, and both taken out again (commit
307cc39). The clock wire values change nothing in the layout tool's own
stages, which price clock wires by their layers: two builds of the same
placed database with and without them were equal cell for cell. The signal
values changed the repairs and the tree, and the layout built with them
(and without the select hold) had its SRAM clock pins 0.461 ns ahead of the
mean register arrival, 0.629 ns of skew over every sink of clk_core at
sign-off's extraction against the limit of 0.6 ns. The same database with
the platform's values gave 0.284 ns and 0.434 ns and passes, and is the
final layout. The SRAM lead is not set by the tree stage (run record *Skew
of the critical classes*, section 6), so the values stay those of the
platform until it is. The select hold hid the capture clock path from hold
repair at the input ports, which sign-off times in capture mode.

==============================================  =======================================================
Flow constraints                                Sign-off result (olr150, slack)
==============================================  =======================================================
Both test mux selects held (c586f8a)            ``adc_i[4]`` hold -0.060 ns, capture, slow corner
Only the core OCC's select held (22d70c6)       ``rec_ready`` hold -0.0001 ns, capture, fast corner
No select held (as in 2.0)                      pass (sections 1 to 5 of *Closure at 150 MHz*)
==============================================  =======================================================

Sign-off's capture mode clocks both the port reference and the capturing
register through the OCC, and its hold check on an input port sees the
longer capture clock. With the selects held, the flow repaired those ports
against the shorter functional clock path and left them short. Without the
hold, the flow reads ``rec_ready`` setup 0.20 to 0.28 ns worse than
sign-off, which only over-constrains that port, and it infers no gating
check on the selects. The layout tool's inferred gating check on the
selects appears only where it reads the mode constraints, which no flow
stage does.

7 Not run or open
=================

Sections 1 to 5 time the existing layouts, and the changes were first
timed there with private copies. Whether synthesis, which reads the flow constraints on the
RTL, finds the test mux pins by their netlist names was not run. No sign-off
extraction of 2.0 exists, so its routed figures are the flow's. The typical
corner was not timed. Capacitance at the fast corner is 0.88 of typical at
sign-off, so one set of wire values leaves fast-corner hold estimates about
20% high on wire capacitance. The layout tool prices clock trunks by their
routing layers rather than by the clock wire values, so its own stages see
less of the insertion error than OpenROAD's reports do.
