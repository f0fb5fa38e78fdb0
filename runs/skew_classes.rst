..
   ==========================================================================
   skew_classes.rst
   Skew of the critical classes, arrival and derate
   ==========================================================================

==============================
Skew of the critical classes
==============================

1 Runs
======

The worst ``clk_core`` setup path of every endpoint class was timed on two
layouts at the slow corner in func and capture mode, and the clock skew
that the path loses was split into a difference of nominal arrival and the
part that the 5% derate adds. The classes are those of the endpoint slack
report (*Starting point of release 3.0*, section 2.2), taken from
``scripts/slack_classes.py`` without change. The SRAM clock pins were traced
on three layouts at the fast corner in func mode.

The table names the layouts. Every layout was read and not changed.

======  ================================================  ======================  =========================================
Name    Layout                                            Final DEF sha256        Parasitics
======  ================================================  ======================  =========================================
1.1     release 1.1 rebuilt from ``c5a0767``              ``566002109d68…``       flow extraction
2.0     release 2.0 rebuilt from ``4ac8e22``              ``3a8e00a59638…``       flow extraction
3.0     first route of ``c55e839`` at 150 MHz             ``0dcb6b9ad70b…``       sign-off extraction (``a150``), slow
                                                                                  and fast
======  ================================================  ======================  =========================================

The 1.1 layout was rebuilt by its own ``make back-end`` in a folder outside
the checkout with a cleared environment, and its final DEF has the sha256
recorded for the release. The 2.0 layout was timed with the constraints of
both grades (``olr150_*`` and ``olr_*``), the 3.0 layout with those of
``olr150``. All runs were made on 2026-12-23, at most four timing sessions
at a time, with their outputs in a folder outside the checkout (``…``).

.. code-block:: text

   make -f Makefile -f flow/skew.mk skew-split SKEW_IN=build/flow \
     SKEW_SPEF=build/signoff/a150/parasitics/slow_1p08V_125C.spef SKEW_OUT=…/r30_olr150
   make -f Makefile -f flow/skew.mk skew-split SKEW_IN=build/release_2_0/build/flow \
     SKEW_GRADE=olr150 SKEW_OUT=…/r20_olr150
   make -f Makefile -f flow/skew.mk skew-split SKEW_IN=build/release_2_0/build/flow \
     SKEW_GRADE=olr SKEW_OUT=…/r20_olr
   make -f Makefile -f flow/skew.mk skew-split SKEW_IN=build/flow \
     SKEW_SPEF=build/signoff/a150/parasitics/fast_1p32V_m40C.spef \
     SKEW_MODES=func SKEW_CORNER=fast SKEW_OUT=…/r30_olr150_fast
   make -f Makefile -f flow/skew.mk skew-split SKEW_IN=build/release_2_0/build/flow \
     SKEW_GRADE=olr SKEW_MODES=func SKEW_CORNER=fast SKEW_OUT=…/r20_olr_fast
   # 1.1: scripts/skew_split.tcl run in the 1.1 folder with its own olr_func.sdc, fast
   # 3.0: scripts/trunk_report.tcl alone, shift mode, fast sign-off extraction
   make -f Makefile -f flow/skew.mk skew-split-fail

Each session took about 30 s. ``make skew-split-fail`` was run once and
failed as it must: the one-net SPEF of ``tests/cases/spef_one_net.spef``
stopped the script with ``75585 loaded nets have no parasitics``, and
``tests/cases/endpoints_unknown_unit.tsv`` stopped the class step with
``no class for u_downlink.word_count[3]…``.

2 Method
========

``scripts/skew_split.tcl`` lists the worst setup path of every endpoint
captured by ``clk_core``, and ``scripts/skew_split.py`` sorts the endpoints
into the classes and keeps the worst of each. Each of those paths is
reported with its full clock paths. The figures of one path are defined as
follows.

==============  ==========================================================================
Figure          Definition
==============  ==========================================================================
Loss            launch clock arrival (late) less capture clock arrival (early) less the
                clock reconvergence pessimism removal (CRPR) credit, all with the
                constraints' derates
Arrival part    the same difference on the same clock pins with every derate set to 1.0
                (the CRPR left there is 0.004 to 0.008 ns, from early and late slews)
Derate part     loss less arrival part
Common point    last pin shared by the launch and capture clock paths
Below           nominal clock delay from the common point to the launch and to the
                capture clock pin
==============  ==========================================================================

The derate part comes out close to 5% of the sum of the two delays below
the common point, as it must. A path that starts at a port or ends at an
output port has no second clock path and is listed without a split.

3 Slack by class
================

3.1 Release 2.0
---------------

The table gives the classes of 2.0 that are below zero at 150 MHz in
capture mode at the slow corner (the fourteen of *Starting point of
release 3.0*, section 2.2). At 133 MHz every slack is 0.825 ns higher and
the split is the same. Func mode has the same worst paths and losses with
0.035 ns less CRPR, because the OCC's functional gate and test multiplexer
(about 0.35 ns, shared by both ends) stay out of its clock path.

=================================================  ==========  ========  ========  ========  =====  ====================================  ===========
Class                                              Slack (ns)  Loss      Arrival   Derate    CRPR   Common point                          Below (ns)
=================================================  ==========  ========  ========  ========  =====  ====================================  ===========
resampler Farrow coefficients (history select)     -0.265      +0.199    +0.063    +0.136    0.098  ``clock_trunk_1/X``                   1.39, 1.33
context update log slot                            -0.217      +0.032    -0.062    +0.094    0.142  ``clock_gate_group_6/X``              0.91, 0.98
resampler Farrow multiply-add (Horner)             -0.210      +0.033    -0.061    +0.094    0.141  ``clock_gate_group_0/X``              0.91, 0.97
FFT twiddle multiply                               -0.192      +0.012    -0.006    +0.018    0.215  ``clkbuf_1_0_0_clock_bank_32_net/Y``  0.18, 0.19
resampler Farrow result (divide by six)            -0.187      +0.029    -0.062    +0.091    0.141  ``clock_gate_group_0/X``              0.88, 0.94
mixer complex multiply                             -0.177      +0.032    +0.002    +0.030    0.202  ``clock_tap_0_copy_pad12862/X``       0.30, 0.30
estimator magnitude                                -0.125      +0.007    -0.001    +0.008    0.228  ``clkbuf_1_1__f_clock_tap_4_net/Y``   0.08, 0.08
estimator divider                                  -0.123      +0.122    -0.017    +0.139    0.098  ``clock_trunk_1/X``                   1.38, 1.40
``rec_ready`` to the output stage                  -0.120      none                                 port start
context forward-difference advance                 -0.116      +0.080    -0.055    +0.135    0.098  ``clock_trunk_1/X``                   1.32, 1.38
estimator squares                                  -0.066      +0.026    +0.005    +0.021    0.215  ``clock_tap_4_pad12882/X``            0.21, 0.20
``rec_ready`` to credit, count and read slot       -0.055      none                                 port start
FFT buffer read                                    -0.027      -0.246    -0.319    +0.073    0.146  ``clock_spine_1/X``                   0.57, 0.89
decimator output rounding                          -0.024      +0.114    -0.001    +0.115    0.120  ``clock_gate_root/X``                 1.15, 1.15
=================================================  ==========  ========  ========  ========  =====  ====================================  ===========

The worst path of the block (Farrow coefficients, tap 3 to the bank of
``u_resampler.u_gate_stage1``) loses 0.199 ns, of which 0.063 ns is nominal
arrival and 0.136 ns derate. The two trees part at ``clock_trunk_1/X``,
which feeds both ``clock_trunk_2`` and the gate spine root, not below
``clock_trunk_2``.

The skew column of *Starting point of release 3.0* (0.17 to 0.30 ns for
every class) was read before pessimism removal. Seven classes lose only
0.007 to 0.033 ns after CRPR: the twiddle multiply, mixer, magnitude and
squares paths part inside one tap or bank, and the Horner, divide by six
and update log slot paths part between two banks of one gate group. The
mixer's 0.233 ns there is 0.202 ns of pessimism and 0.032 ns of loss.

3.2 Release 3.0
---------------

The next table gives the classes of 3.0 below +0.5 ns at 150 MHz in capture
mode at the slow corner, on the sign-off extraction. The worst, the FFT
buffer read at +0.275 ns, is the setup slack that sign-off reports for this
layout (+0.2746 ns). Func mode again has the same paths and losses with
0.036 ns less CRPR.

=================================================  ==========  ========  ========  ========  =====  ====================================  ===========
Class                                              Slack (ns)  Loss      Arrival   Derate    CRPR   Common point                          Below (ns)
=================================================  ==========  ========  ========  ========  =====  ====================================  ===========
FFT buffer read                                    +0.275      -0.300    -0.382    +0.083    0.148  ``clock_spine_1/X``                   0.63, 1.01
FFT twiddle multiply                               +0.323      +0.139    +0.018    +0.121    0.124  ``clock_gate_root/X``                 1.22, 1.20
mixer complex multiply                             +0.358      +0.133    +0.034    +0.099    0.147  ``clock_spine_0/X``                   1.00, 0.97
decimator output rounding                          +0.374      +0.160    +0.035    +0.125    0.124  ``clock_gate_root/X``                 1.27, 1.23
resampler Farrow multiply-add (Horner)             +0.376      +0.098    -0.048    +0.146    0.101  ``clock_trunk_1/X``                   1.43, 1.48
``rec_ready`` to credit, count and read slot       +0.408      none                                 port start
``rec_ready`` to the output stage                  +0.412      none                                 port start
estimator squares                                  +0.422      +0.145    +0.045    +0.099    0.148  ``clock_spine_1/X``                   1.01, 0.97
resampler Farrow result (divide by six)            +0.454      +0.106    +0.004    +0.103    0.147  ``clock_gate_group_2/X``              1.03, 1.03
schedule and sine table reads                      +0.479      -0.013    -0.128    +0.115    0.123  ``clock_trunk_2/X``                   1.08, 1.21
context update log slot                            +0.489      +0.050    -0.075    +0.124    0.124  ``clock_gate_root/X``                 1.21, 1.28
resampler Farrow coefficients (history select)     +0.494      +0.115    -0.031    +0.146    0.101  ``clock_trunk_1/X``                   1.45, 1.48
=================================================  ==========  ========  ========  ========  =====  ====================================  ===========

On 3.0 every class in the table parts at the trunk, the spine or the gate
spine, 0.6 to 1.5 ns above its registers. The twiddle multiply, mixer and
squares paths, which stayed in one tree on 2.0, now run between two trees
and lose 0.13 to 0.15 ns instead of 0.01 to 0.03 ns.

4 What can be given back
========================

The arrival part is what balancing the trees can give back. On 3.0 it is
at most +0.045 ns (estimator squares), and +0.034 and +0.035 ns on the
mixer and the decimator rounding. Five of the ten classes with a split
already have a capture clock later than the launch clock at derate 1.0, so
balancing would cost them slack. On 2.0 the largest arrival part is the Farrow coefficients'
+0.063 ns.

The derate part, 0.083 to 0.146 ns on 3.0 and up to 0.139 ns on 2.0, is
5% of the clock path below the common point on each side, and only a change
of where the trees part can reduce it. Every 0.1 ns of clock delay that is
moved above the common point, or removed below it on both sides, gives back
0.010 ns. The paths that part at ``clock_trunk_1/X`` or ``clock_gate_root/X``
run from a tap to a gated bank. Feeding such a bank from below the spine
would make the trunk end, spine and tap buffers (about 0.63 ns nominal on
the 2.0 worst path) common and give back about 0.063 ns on those paths. It
also puts them in place of the gate spine root and group buffer (about
0.42 ns) ahead of the bank, about 0.21 ns more insertion for the bank
before its pad buffers are taken out. These two figures are
estimates from the delays of one path. Neither this nor a deeper common
path was built.

The tap pad buffers (2 to 7 per tap, about 0.1 ns each) stand below the
common point of every tap-to-bank path, so making the banks earlier lets
the taps lose pads, which reduces the derate part and the insertion
together. What the derate part leaves is otherwise for the reserve stages
(architecture plan, section 10.5).

5 Insertion and a skew budget
=============================

The table gives the latest ``clk_core`` sink at the slow corner, SRAM clock
pins included and the OCC's own registers left out, with the constraints'
derates and at derate 1.0, and what is left under the specification's
2.7 ns.

======  =======  ===============  ===============  ==========  =========================================
Layout  Mode     Insertion (ns)   At derate 1.0    Left (ns)   Latest sink
======  =======  ===============  ===============  ==========  =========================================
2.0     func     2.155            2.053            0.545       ``u_context.log_value[12]``
2.0     capture  2.488            2.369            0.212       ``u_context.log_value[12]``
3.0     func     2.302            2.193            0.398       ``u_context.expected_index[22]``
3.0     capture  2.622            2.497            0.078       ``u_context.expected_index[22]``
======  =======  ===============  ===============  ==========  =========================================

A capture tree made later by a deliberate skew takes the same amount of
insertion at the slow corner where it holds the latest sink, so on 3.0 no
deliberate skew may exceed 0.078 ns in capture mode. The same skew is about
0.47 times as large at the fast corner (1.072 against 2.302 ns of func
insertion), about 0.036 ns, and comes off the hold slack of every path into
the delayed tree. In shift mode at the fast corner the worst hold path
between two ``clk_core`` trees of 3.0 has +0.067 ns (``scripts/trunk_report.tcl``
on the fast sign-off extraction, parting at ``clock_trunk_2/X``), against
+0.057 ns on 2.0, and sign-off reads +0.027 ns for shift mode as a whole,
inside the OCC's ``scan_en`` synchronizer. A skew of 0.078 ns would
therefore leave about +0.031 ns on the worst tree-to-tree shift hold path,
and func mode, whose worst hold at the fast corner is +0.050 ns in
sign-off, would keep about +0.014 ns. The arrival part of section 4 is
within that budget. The derate part is not.

6 SRAM clock lead
=================

6.1 Clock paths
---------------

The tree stage takes each SRAM clock pin off its leaf tree and drives it
from its tap through a buffer of its own (``clock_sram_N``). The tap cell,
its copy, the pad buffers and ``clock_sram_N`` are all ``sg13g2_buf_16``.
The pad buffers balance the taps and stand at the tap output, so the SRAM
buffer's input net parts from the registers' leaf tree below the last pad
(the branch point).

The tables give, for each SRAM clock pin, the driver at the tap, its pad
buffers, the routed wire of the branch net and of the SRAM buffer's output
net, the arrival at the pin, the mean arrival at the registers of the same
tap (its copy included), and the leaf tree levels from the branch point to
those registers. Arrivals are the mean of early and late at derate 1.0, in
func mode at the fast corner.

The first table gives release 1.1.

===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======
SRAM clock pin       Driver                 Pads  Branch (µm)  Buffer (µm)  Pin (ns)  Registers (ns)  Levels  Lead
===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======
``u_fft_buf0`` A     ``clock_tap_5_copy``   0     677          30           0.764     0.908 (529)     4.0     0.144
``u_fft_buf0`` B     ``clock_tap_5``        0     988          20           0.753     0.908 (529)     4.0     0.155
``u_fft_buf1`` A     ``clock_tap_5_copy``   0     677          1,136        0.822     0.908 (529)     4.0     0.086
``u_fft_buf1`` B     ``clock_tap_5_copy``   0     677          950          0.796     0.908 (529)     4.0     0.112
``u_log_ram``        ``clock_tap_13_copy``  0     1,138        432          0.770     0.896 (530)     4.0     0.127
``u_sched_ram``      ``clock_tap_2_copy``   2     443          27           0.776     0.895 (531)     3.0     0.119
``u_sincos_ram``     ``clock_tap_0``        1     934          26           0.749     0.874 (531)     4.0     0.125
``u_snap_ram0``      ``clock_tap_13_copy``  0     1,138        18           0.723     0.896 (530)     4.0     0.174
``u_snap_ram1``      ``clock_tap_13_copy``  0     1,138        1,158        0.781     0.896 (530)     4.0     0.115
===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======

The second table gives release 2.0.

===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======
SRAM clock pin       Driver                 Pads  Branch (µm)  Buffer (µm)  Pin (ns)  Registers (ns)  Levels  Lead
===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======
``u_fft_buf0`` A     ``clock_tap_7``        2     592          30           0.812     0.938 (290)     4.0     0.125
``u_fft_buf0`` B     ``clock_tap_5_copy``   3     266          22           0.812     0.921 (84)      2.9     0.110
``u_fft_buf1`` A     ``clock_tap_7``        2     592          1,051        0.856     0.938 (290)     4.0     0.081
``u_fft_buf1`` B     ``clock_tap_5_copy``   3     266          963          0.847     0.921 (84)      2.9     0.074
``u_log_ram``        ``clock_tap_13_copy``  2     1,072        422          0.825     0.906 (262)     3.0     0.081
``u_sched_ram``      ``clock_tap_2``        4     861          18           0.850     0.918 (236)     2.0     0.069
``u_sincos_ram``     ``clock_tap_0``        4     470          17           0.836     0.906 (278)     2.0     0.070
``u_snap_ram0``      ``clock_tap_13_copy``  2     1,072        20           0.774     0.906 (262)     3.0     0.132
``u_snap_ram1``      ``clock_tap_13_copy``  2     1,072        1,098        0.825     0.906 (262)     3.0     0.081
===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======

The third table gives the 3.0 layout on the fast sign-off extraction.

===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======
SRAM clock pin       Driver                 Pads  Branch (µm)  Buffer (µm)  Pin (ns)  Registers (ns)  Levels  Lead
===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======
``u_fft_buf0`` A     ``clock_tap_5_copy``   3     392          32           0.780     0.946 (135)     3.9     0.165
``u_fft_buf0`` B     ``clock_tap_5_copy``   3     392          22           0.779     0.946 (135)     3.9     0.167
``u_fft_buf1`` A     ``clock_tap_5_copy``   3     392          949          0.813     0.946 (135)     3.9     0.133
``u_fft_buf1`` B     ``clock_tap_5``        3     612          951          0.813     0.946 (135)     3.9     0.133
``u_log_ram``        ``clock_tap_12``       0     2,031        415          0.855     1.006 (296)     4.0     0.151
``u_sched_ram``      ``clock_tap_8``        5     637          16           0.877     0.936 (197)     2.0     0.059
``u_sincos_ram``     ``clock_tap_0``        4     622          22           0.812     0.922 (145)     3.0     0.110
``u_snap_ram0``      ``clock_tap_12``       0     2,031        26           0.832     1.006 (296)     4.0     0.173
``u_snap_ram1``      ``clock_tap_12``       0     2,031        1,044        0.867     1.006 (296)     4.0     0.139
===================  =====================  ====  ===========  ===========  ========  ==============  ======  ======

6.2 Cause
---------

The lead is the delay from the branch point to the tap's registers less
the delay from the branch point to the SRAM pin. The table gives the means
over the nine pins.

======  ==================  ======================  =============  =========
Layout  Branch to SRAM pin  Branch to registers     Leaf levels    Lead
======  ==================  ======================  =============  =========
1.1     0.121 ns            0.249 ns                3.9            0.129 ns
2.0     0.108 ns            0.199 ns                3.0            0.092 ns
3.0     0.120 ns            0.257 ns                3.6            0.137 ns
======  ==================  ======================  =============  =========

The SRAM side did not change from 1.1 to 2.0. The registers' side became
0.050 ns shorter because the leaf trees below the SRAMs' taps lost about one
level. Clock gating moved 5,923 registers from the taps to the gated banks,
and the taps that drive the SRAM clocks went from about 530 registers each
to 84 to 290, so the tree builder made their leaf trees 2 to 4 levels deep
instead of 3 to 4. The lead is therefore set by the depth of the tap's
leaf tree, which follows the register count of the tap, and the tree stage
does not control it. On 3.0 the taps differ again: ``clock_tap_12`` drives
296 registers over a 2,031 µm net without pads and carries three SRAMs, and
the mean lead is back at 0.137 ns, from 0.059 ns (``u_sched_ram``) to
0.173 ns.

The means of 1.1 and 2.0 are 0.012 and 0.007 ns below the 0.141 and
0.099 ns of *Starting point of release 3.0* (section 4.3), which were read
as late arrivals with the derate. The fall from 1.1 to 2.0 is 0.037 ns
here against 0.042 ns there.

Within each layout the pins of the upper macros of the stacks
(``u_fft_buf1``, ``u_snap_ram1``, ``u_log_ram``) are 0.02 to 0.06 ns later
than their neighbours. Their buffers do not stand at their pins: those of
``u_fft_buf1`` and ``u_snap_ram1`` are south of the lower macro of the
stack, and that of ``u_log_ram`` east of its macro, so the buffer output
nets run 415 to 1,158 µm. The tree stage places each buffer at its pin, and
legalizing moves it. Why legalizing moves it that far was not traced.

7 Not run or not checked
========================

- The split was run for setup at the slow corner only. Hold paths and shift
  mode were not split.
- 2.0 was timed on the flow's extraction and 3.0 on the sign-off extraction,
  so the two tables differ in extraction as well as in layout.
- The classes of ``scripts/timing_classes.tcl`` (model update stages, NCO
  loop) were not split apart from the endpoint classes that contain them.
- The cost of a longer common path in section 4 is an estimate from the
  clock delays of one 2.0 path. No tree was changed and no layout was built.
- The fast-corner scaling of a deliberate skew uses the ratio of insertions,
  not a timed change. Func-mode hold at the fast corner (+0.050 ns on 3.0 in
  sign-off, at the repair margin) was not sorted by tree pair.
- The 141 hold buffers at the SRAM inputs were not counted again. The 1.1
  SRAM paths were timed at the fast corner only, with the 1.1 constraints.
- Why the SRAM buffers of the upper macros are legalized away from their
  pins was not traced.
