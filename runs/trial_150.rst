..
   ==========================================================================
   trial_150.rst
   Placement and clock tree of 2.0 at 150 MHz
   ==========================================================================

=====================================
Placement and clock tree at 150 MHz
=====================================

1 Run
=====

The synthesized netlist of release 2.0 was placed and its clock tree built
with the flow constraints of the 150 MHz grade (clk_core 6.667 ns, setup
uncertainty 0.200 ns), without a new synthesis. The floorplan, pins, macro
places, grid and scan scripts are those of 2.0, and every stage ran as in
the 2.0 build. The build started from the released netlist through
``SYNTH_NETLIST``, so synthesis did not run.

.. code-block:: text

   make trial-150
   # runs: make BUILD=build/trial_150 SYNTH_NETLIST=build/flow/1_synth.v \
   #         FLOW_SDC=constraints/olr150_flow.sdc cts
   make trial-150-timing trial-150-ports

The run of 2026-12-23, in a build folder outside the checkout given as
``TRIAL_150``, took 2 min 56 s from the netlist to the tree with 4
threads and 1.5 GB. The floorplan, scan swap, grid, global placement and
scan stitch wrote DEFs equal byte for byte to those of 2.0, so the two
layouts part at the repair of the detailed placement stage.

The table compares the placed and tree databases of the trial and of 2.0.
Repair counts are those that each stage reports.

=======================================  ================  ================
Figure                                   2.0, 7.518 ns     Trial, 6.667 ns
=======================================  ================  ================
Cells, placed                            63,051            64,478
Cells, after the tree                    66,766            68,167
Registers                                10,479            10,479
Cell area after the tree (µm²)           1,885,854         1,899,467
Utilization, placed                      60.2%             60.7%
Utilization, after the tree              63.1%             63.5%
Setup ends before placement repair       224               1,199
Placement repair, cells resized          13,071            15,113
Placement repair, buffers in / out       1,709 / 1,803     2,659 / 2,528
Tree stage setup ends before repair      1                 12
Tree stage design and setup resizing     9                 1,840
Hold buffers after the tree              1,011             969
Flow setup / hold of clk_core (ns)       +0.176 / +0.051   +0.000 / +0.051
=======================================  ================  ================

The stage's line of the flow timing (all modes in one set of constraints,
placement estimate) is:

.. code-block:: text

   timing clk_core    setup      0.0  hold    0.051
   timing clk_smp     setup    4.526  hold    0.089
   timing clk_ring    setup    3.955  hold     0.15
   timing clk_shift   setup    1.303  hold    0.051

2 Insertion and skew
====================

Insertion and skew were read by ``scripts/clock_report.tcl`` on each tree
database with the placement estimate, one mode and corner at a time, with
the olr150 mode constraints for the trial and the olr ones for 2.0. The
figures are in ns, as insertion / skew at the slow corner.

=======  ==========  =============  =============
Mode     Clock       2.0 tree       Trial tree
=======  ==========  =============  =============
func     clk_core    2.950 / 0.494  2.911 / 0.450
func     clk_smp     2.274 / 0.051  2.173 / 0.050
func     clk_ring    2.652 / 0.036  2.481 / 0.020
shift    clk_shift   3.340 / 0.727  3.284 / 0.777
capture  clk_core    3.287 / 0.494  3.262 / 0.450
capture  clk_smp     2.589 / 0.051  2.483 / 0.050
capture  clk_shift   2.824 / 0.036  2.656 / 0.020
=======  ==========  =============  =============

At the fast corner the trial reads 1.743 / 0.449 ns for clk_core in func
and 1.899 / 0.772 ns for clk_shift in shift. Both trees exceed the
specification's 2.7 ns and 0.6 ns on the estimate, by the same amounts
within 0.1 ns. The routed 2.0 layout met both (2.488 / 0.238 ns at most, in
*Closure of release 2.0*, section 4), so the estimate at this stage is not
held to those limits. The trial's shift skew is 0.05 ns above that of 2.0.

3 Timing at the slow corner
===========================

``scripts/timing_classes.tcl`` timed the tree database (``4_cts.def``) with
the olr150 mode constraints in func and capture, one corner per session.
The parasitics are the placement estimate of the layout stages
(``estimate_parasitics -placement`` after ``flow/wire_rc.tcl``), as the
tree stage's own repair saw them. The sessions ran in sign-off's timer. The
layout tool, on the same estimate, gives the same worst path and SRAM reads
to within 1 ps and every class in func to within 30 ps. The table gives the
whole mode.

==========  ===========  ========  ============  ========
Mode        Setup WNS    Setup     Hold WNS      Hold
            (ns)         TNS (ns)  (ns)          failing
==========  ===========  ========  ============  ========
func        +0.200       0.000     -0.004        1
capture     +0.200       0.000     -0.004        1
==========  ===========  ========  ============  ========

No setup endpoint fails in either mode. The one hold end at the slow corner
misses by 4 ps before the routed repair.

The endpoint slack of clk_core by class is given below for the classes
under +0.85 ns, the line of the architecture plan, section 10.1. The
classes are those of the endpoint class report. Slack is in ns, and the
count is of endpoints under +0.85 ns. Func and capture differ only in the
``rec_ready`` rows, because the port budgets count from the mean clock
arrival, which the OCC path moves. The last column is the 2.0 tree
database timed at 6.667 ns with the same constraints and estimate, before
the repair at 150 MHz.

================================================  =========  ========  =====  ==============
Class                                             Func       Capture   Under  2.0 tree, func
================================================  =========  ========  =====  ==============
Resampler Farrow multiply-add (Horner)            +0.200     +0.200    116    -0.396
Resampler Farrow coefficients (history select)    +0.217     +0.217    43     -0.685
``rec_ready`` to the output stage                 +0.223     +0.387    64     -0.264
``rec_ready`` to credit, count and read slot      +0.282     +0.446    6      +0.193
Context schedule fetch and epoch load             +0.287     +0.287    6      -0.319
Resampler Farrow result (divide by six)           +0.314     +0.314    32     -0.190
Mixer complex multiply                            +0.316     +0.316    53     -0.297
FFT buffer read                                   +0.371     +0.371    119    +0.377
FFT twiddle multiply                              +0.373     +0.373    23     -0.195
Decimator output rounding                         +0.441     +0.441    8      -0.408
Estimator squares                                 +0.442     +0.442    14     -0.004
Context forward-difference advance                +0.445     +0.445    106    +0.037
Estimator divider                                 +0.458     +0.458    32     -0.131
Schedule and sine table reads                     +0.492     +0.492    72     +0.494
Estimator magnitude                               +0.513     +0.513    3      -0.040
NCO lander select and load into the phase         +0.561     +0.561    12     +0.171
Recorder SRAM reads                               +0.747     +0.747    66     +0.622
NCO phase accumulate loop                         +0.950     +0.950    0      +0.469
================================================  =========  ========  =====  ==============

Twelve further classes lie between +0.42 and +0.78 ns. The routed 2.0
layout timed at 6.667 ns on the flow's extraction fails 13 classes in func
and 14 in capture, the worst at -0.265 ns (Farrow coefficients), so 2.0 as
built does not meet the grade.

4 Classes by cause
==================

No class fails on the trial, so every fix below is for margin. The budget
figures count cycles of the model update, 24 of 28 used to the pending-set
write as the design review, DR3-3 counts them. A stage in the estimator's
squares or magnitude costs two cycles and a stage in the divider iteration
ten. Every other stage named here is feed-forward and costs latency only.

**Resampler Farrow (+0.200, +0.217, +0.314 ns).** The worst path runs from
``s2_mu[2]`` through 35 cells of the mu multiply and add into ``h1_q[7]``,
5.71 ns of logic. The coefficient class starts at ``proc_lander[0]``, whose
select fans out through four inverter levels before the sample sums. A
stage split gives either class a period to spare, at no cost in the budget.
It is needed only if routing takes the 0.20 ns.

**rec_ready to the output stage and to the transfer counts (DR3-1,
DR3-6).** The input budget is 6.667 - 3.7 - 0.2 = 2.767 ns less the 0.335 ns
setup of the ``rec_data`` scan flop, 2.432 ns. The output stage flops are
clocked 0.376 ns ahead of the mean arrival that the budget counts from
(2.420 ns against 2.796 ns in func), which leaves 2.056 ns. The path takes
1.834 ns: the port buffer 0.105 ns, the hold cell (one ``sg13g2_buf_2``,
0.120 ns, against the 0.61 ns cell of the 2.0 first pass in the design
review, DR3-6) and the load enable, whose NAND drives 92 fF in 0.419 ns on
the way to the 65 data and valid flops. Those flops already stand at the
east pins, 28 to 180 µm from the edge. The credit, count and read slot take
the same enable and have 0.06 ns more. Both classes meet, and their hold at
the fast corner is +0.273 and +0.333 ns, so the routed hold repair should
add no delay on the port. The 2.0 RTL, with the live ``rec_ready`` on the output
stage and the counts, meets the grade here, so the pop_q rework of DR3-1 is
not needed for timing on this layout. The gain that remains is in the clock
of the port flops: with them at the mean arrival the output stage has
+0.60 ns. Sign-off also holds registers on port paths to the mean (within
2% of the period or 300 ps), and 0.376 ns exceeds that on this estimate, so
it must be read again once routed. Cost: none in cycles.

**Context schedule fetch (+0.287 ns, 6 of 1,223 ends).** The compare of
``shadow_epoch`` that loads ``epoch_late`` is a 28-cell carry chain. A
stage here is feed-forward, ahead of the epoch load.

**Mixer, FFT twiddle and decimator rounding (+0.32 to +0.44 ns).** Each is a
multiplier or adder between registers, feed-forward, and needs no change
at this margin.

**Estimator squares (+0.442 ns) and magnitude (+0.513 ns).** The plan adds
one stage to each, at two cycles each, which takes the update to 28 of 28.
On this trial neither is needed, and the four cycles stay free. The divider
(+0.458 ns) must keep its stages, because one more would cost ten.

**NCO (DR3-5).** The lander select into the phase registers has +0.561 ns
and the phase accumulate loop +0.950 ns. The early decode of the slot's
lander (feed-forward, one cycle of latency) is not needed, and the loop
stays one cycle.

**SRAM reads.** The table gives the worst read of every data port in func
at the slow corner. The distance runs from the output pin to the data pin
of the capturing register (Manhattan), and the offset is the register's
clock arrival less the SRAM clock pin's, both as the mean of early and
late, so a positive offset lends the read time.

============================  ====  ========  ========  =========  ========  ========  ========
SRAM                          Port  Slack     Distance  Farthest   SRAM      Register  Offset
                                    (ns)      (µm)      (µm)       clock     clock     (ns)
============================  ====  ========  ========  =========  ========  ========  ========
u_fft_buf0                    A     +0.371    156.4     156.4      2.356     2.513     +0.157
u_fft_buf0                    B     +0.655    17.5      29.5       2.308     2.461     +0.153
u_fft_buf1                    A     +0.546    20.3      26.4       2.384     2.440     +0.056
u_fft_buf1                    B     +0.645    26.0      26.6       2.334     2.492     +0.158
u_sched_ram                   A     +0.492    22.1      25.9       2.343     2.451     +0.108
u_sincos_ram                  A     +0.661    25.6      26.3       2.345     2.483     +0.138
u_snap_ram0                   A     +0.953    33.6      43.8       2.167     2.478     +0.311
u_snap_ram1                   A     +0.847    25.1      25.6       2.197     2.434     +0.236
u_log_ram                     A     +0.747    26.1      27.0       2.421     2.589     +0.168
============================  ====  ========  ========  =========  ========  ========  ========

Every register but one lies within 44 µm of its pin. The register of
``u_fft_buf0`` A_DOUT[24] is 156 µm away, in the channel above the macro,
in 2.0 as in the trial, and its read is the worst of the block (-0.027 ns
in the routed 2.0 at 6.667 ns). Global placement had put it in that
channel, so it belongs to the channel's group. The tree stage packs it into
the row under the macro, but legalizing then pulls it back into its group's
region (the 171.5 µm displacement of that step). The fix belongs to the
tree stage, where a packed register and its buffers must leave their
channel group. With the register at the pin, the read should come near the
+0.55 to +0.65 ns of the other transform buffer ports. Every SRAM clock
already arrives 0.06 to 0.31 ns before its registers, so early SRAM clocks
within the skew limit are not needed. Cost: none in cycles.

5 Conclusion
============

The grade is reachable at the clock tree stage on the 2.0 netlist unchanged.
Repair at 6.667 ns takes every class of the architecture plan, section 10.1
above zero, with +0.200 ns worst in func and capture, inside the 5% (0.33
ns) that the plan asks of a placement before the RTL freeze. It costs 0.7%
of cell area (13,600 µm²), 2,042 more resized cells and 950 more buffers
than 2.0 at placement. No stage on the model update is needed, so the
update stays at 24 of 28 cycles. Feed-forward splits of the Farrow and the
schedule fetch remain at hand if routing takes the margin.

Beyond the RTL, the grade needs the ``u_fft_buf0`` A_DOUT[24] register at
its pin (a fix of the tree stage), the output stage flops of the record
stream clocked nearer the mean arrival (they already stand at the east
pins), and the routed layout. From the 2.0 tree to its sign-off the worst
setup end gained 0.36 ns (+0.140 ns on the estimate, +0.498 ns extracted),
which is a comparison, not a result of this trial.

6 Not run or open
=================

The trial stops at the tree. Routing, extraction, the routed repair and
sign-off were not run, and power was not measured, although the resized
cells will add to it. The typical corner was not timed, because the class
script loads the slow or the fast views only.

At the fast corner in a session of its own, 702 clk_core ends miss hold by
up to 0.244 ns before the routed repair (605 ends, -0.229 ns, on the 2.0
tree). The worst are scan data pins (SCD).

The layout tool's own timer reads the capture port paths 0.21 ns worse than
sign-off's timer (``rec_ready`` to the output stage +0.180 ns), and it
times the select of each OCC's test mux as a clock gating check, which
sign-off's timer does not (-2.83 ns for clk_core). The tables above use
sign-off's timer with the same estimate.
