..
   ==========================================================================
   start_20.rst
   Timing, hold, trunks and clock trees of the 2.0 layout
   ==========================================================================

===============================
Starting point of release 3.0
===============================

1 Runs
======

Every figure below was measured on the released 2.0 layout (final DEF
sha256 ``3a8e00a59638…``, the layout of ``6f719bd`` signed off at
``4ac8e22``) with the flow's SPEF and the constraints of ``olr``
(``constraints/olr_{func,shift,capture}.sdc``) at 7.518 ns. The layout was
read and not changed. The timer loads one mode and one corner per session,
and every timing session checks that each loaded net has parasitics. The 1.1 figures
for comparison come from the 1.1 layout as ``make release-1.1`` rebuilt it
(final DEF sha256 ``566002109d68…``). All runs were made on 2026-12-23, with
their outputs in an analysis folder outside the checkout (``…`` below).

The table gives the command of each run and its output folder.

===========  ==========================================================  ========================
Section      Command                                                     Output folder
===========  ==========================================================  ========================
2            ``make endpoint-classes ANALYSIS_OUT=…/analysis``           ``analysis/endpoints``,
                                                                         ``analysis/slack_classes*``
3            the six sessions of ``make timing-classes`` with            ``analysis/timing``
             ``scripts/timing_classes.tcl`` of ``45db9b4``
4            ``make hold-classes ANALYSIS_OUT=…/analysis``, and with     ``analysis/hold``,
             ``ANALYSIS_IN`` the 1.1 layout into ``…/rel10``             ``rel10/hold``
4, 7         ``make bank-trees ANALYSIS_OUT=…/analysis``, and for 1.1    ``analysis/bank_trees*``,
             with ``ANALYSIS_IN``, ``POWER_RUN`` of the 1.1 layout       ``rel10/bank_trees*``
5            ``make trunk-report ANALYSIS_OUT=…/analysis``               ``analysis/trunk``
6            ``make shift-power INTEGRATION_OUT=…/integration``          ``integration/shift``
===========  ==========================================================  ========================

.. code-block:: text

   make endpoint-classes ANALYSIS_OUT=…/analysis
   make hold-classes ANALYSIS_OUT=…/analysis ANALYSIS_JOBS=3
   make bank-trees ANALYSIS_OUT=…/analysis
   make trunk-report ANALYSIS_OUT=…/analysis
   make shift-power INTEGRATION_OUT=…/integration
   make hold-classes ANALYSIS_IN=build/release_1_1/build/flow ANALYSIS_OUT=…/rel10 \
     ANALYSIS_JOBS=2
   make bank-trees ANALYSIS_IN=build/release_1_1/build/flow ANALYSIS_OUT=…/rel10 \
     POWER_RUN=build/release_1_1/build/signoff/full
   make endpoint-classes-fail bank-trees-fail ANALYSIS_OUT=…/analysis

``make timing-classes`` itself failed in all three sessions of its first
round with ``STA-0341 incomplete command at end of file``, because
``scripts/timing_classes.tcl`` was read in the middle of its extension for
the placement estimate. The script of ``45db9b4`` was then run in the same
six sessions, three at a time, with the target's own settings.

The bad-input targets were run once each and failed as they must:
``make endpoint-classes-fail`` (``no class for u_downlink.word_count[3]…``,
``tests/cases/endpoints_unknown_unit.tsv``) and ``make bank-trees-fail``
(``2450 of 2461 clock nets have no routed wire``,
``tests/cases/def_no_clock_nets.def``). ``scripts/clock_endpoints.tcl`` and
``scripts/bank_trees.tcl`` were given the one-net SPEF of
``tests/cases/spef_one_net.spef`` once each and stopped with ``74242 loaded
nets have no parasitics``.

2 Endpoint slack of clk_core
============================

2.1 Histogram
-------------

``scripts/clock_endpoints.tcl`` lists every endpoint whose capture clock is
``clk_core`` with its worst setup path, 26,095 in func and 26,099 in
capture mode at the slow corner. The worst is +0.560 ns in both modes, and
182 (func) and 207 (capture) endpoints are below +0.85 ns. The table counts
endpoints per 0.1 ns bin. The data columns leave out the ``SCD`` and
``RESET_B`` checks, which no functional path takes.

===========  ==========  ============  ============  ===============
Slack (ns)   func, all   func, data    capture, all  capture, data
===========  ==========  ============  ============  ===============
0.5 to 0.6   5           5             5             5
0.6 to 0.7   48          48            48            48
0.7 to 0.8   82          82            115           115
0.8 to 0.9   91          91            69            69
0.9 to 1.0   92          92            87            87
1.0 to 1.1   115         115           116           116
1.1 to 1.2   195         195           191           191
1.2 to 1.3   136         136           134           134
1.3 to 1.4   139         139           139           139
1.4 to 1.5   184         184           183           183
1.5 to 2.0   1,076       989           1,018         992
2.0 to 3.0   4,077       1,403         3,009         1,388
3.0 and up   19,855      5,553         20,985        5,569
===========  ==========  ============  ============  ===============

2.2 Classes
-----------

``scripts/slack_classes.py`` gives each endpoint the class of the first of
its rules that matches the endpoint and the launch clock and startpoint of
its worst path. The rules name a unit and a register group, for example
``u_resampler.c[0-3]_[iq]`` for the Farrow coefficients and
``u_resampler.h[0-2]_[iq]`` for the Horner multiply-adds. Paths from
``rec_ready`` and from the NCO's own phase registers are told apart by
their startpoint. Every unit has a last rule of its own, and an endpoint
that no rule takes fails the run.

The table lists every class whose worst endpoint is below +1.0 ns in func
or capture mode at the slow corner, with the number of its endpoints below
+0.85 ns. The column at 150 MHz takes 0.825 ns from the worse of the two
modes (architecture plan, section 10.1). The skew is the capture register's
early clock arrival less the launch register's late arrival on the worst
path in capture mode, with derate and before pessimism removal.

==============================================  =========  ==============  ==============  ========  =======  ================================================
Class                                           Endpoints  func (ns)       capture (ns)    150 MHz   Skew     Worst endpoint, from
==============================================  =========  ==============  ==============  ========  =======  ================================================
resampler Farrow coefficients (history select)  154        +0.560 (26)     +0.560 (26)     -0.265    -0.296   ``c2_i[18]`` from ``proc_lander[1]``
context update log slot                         63         +0.608 (21)     +0.608 (21)     -0.217    -0.175   ``update_slot_value[7]`` from ``window_end[1]``
resampler Farrow multiply-add (Horner)          132        +0.615 (39)     +0.615 (39)     -0.210    -0.174   ``h1_q[21]`` from ``s2_mu[3]``
FFT twiddle multiply                            64         +0.633 (8)      +0.633 (8)      -0.192    -0.228   ``product_y[30]`` from ``twiddle_y[2]``
resampler Farrow result (divide by six)         32         +0.638 (32)     +0.638 (32)     -0.187    -0.170   ``rs_i[8]`` from ``h0_i[4]``
mixer complex multiply                          128        +0.648 (19)     +0.648 (19)     -0.177    -0.233   ``product_qc[27]`` from ``u_sincos_ram.dout[18]``
estimator magnitude                             33         +0.700 (3)      +0.700 (3)      -0.125    -0.235   ``magnitude[31]`` from ``square_im[0]``
estimator divider                               147        +0.702 (2)      +0.702 (2)      -0.123    -0.220   ``remainder[32]`` from ``magnitude[0]``
rec_ready to the output stage                   65         +0.795 (19)     +0.705 (43)     -0.120    none     ``rec_data[47]`` from ``rec_ready``
context forward-difference advance              626        +0.709 (7)      +0.709 (7)      -0.116    -0.178   ``d1[0][47]`` from ``engine_high``
estimator squares                               60         +0.759 (4)      +0.759 (4)      -0.066    -0.242   ``square_re[30]`` from ``square_high``
rec_ready to credit, count and read slot        9          +0.860 (0)      +0.770 (1)      -0.055    none     ``credit[2]`` from ``rec_ready``
FFT buffer read                                 128        +0.798 (1)      +0.798 (1)      -0.027    +0.045   ``u_fft_buf0.a_dout[24]`` from ``A_DOUT[24]``
decimator output rounding                       32         +0.801 (1)      +0.801 (1)      -0.024    -0.234   ``dec_i[15]`` from ``u_resampler.rs_lander[0]``
NCO lander select and load into the phase       144        +0.935 (0)      +0.935 (0)      +0.110    -0.227   ``phase[2][47]`` from ``u_context.slot_phase_load``
context other                                   447        +0.989 (0)      +0.989 (0)      +0.164    -0.273   ``engine_lander[0]`` from ``window_end[0]``
context update window                           185        +0.990 (0)      +0.990 (0)      +0.165    -0.230   ``window_index[12]`` from ``window_lander[0]``
==============================================  =========  ==============  ==============  ========  =======  ================================================

Fourteen classes are below +0.85 ns and need a fix for 3.0. Six of them
are in the plan's table (architecture plan, section 10.1), and eight are
not: the Farrow coefficients and the divide by six, the context's update
log slot and forward-difference advance, the FFT twiddle multiply, the
mixer's complex multiply, the estimator's divider set-up and the
decimator's output rounding. The estimator divider and the context
forward-difference advance lie in loops (the model update, and the
context's two-cycle advance of each lander), where a stage costs cycles.

The classes of the plan read as follows against the plan's figures.

===================================  ================  ================
Class                                Plan (ns)         2.0 (ns)
===================================  ================  ================
FFT buffer read                      +0.163 (1.0)      +0.798
estimator magnitude                  +0.49 (1.0)       +0.700
resampler Farrow multiply-add        +0.53 (1.0)       +0.615
``rec_ready`` to credit and count    +0.60             +0.770
``rec_ready`` to the output stage    about +0.65       +0.705
estimator squares                    +0.76 (1.0)       +0.759
NCO phase accumulate loop            +1.78 (1.0)       +1.463
NCO lander select                    +1.18 (1.0)       +0.981
===================================  ================  ================

The NCO rows come from ``make timing-classes`` (``nco_phase_loop`` and
``nco_phase_select``). The worst endpoint of the phase registers is
+0.935 ns, from ``u_context.slot_phase_load``, so the phase load is 0.05 ns
worse than the lander select. The FFT buffer read is now one endpoint
(``u_fft_buf0`` ``A_DOUT[24]``) below the line, since the registers sit at
the pins. Its SRAM clock pin is 0.045 ns early against the register.

The worst path of the block launches at ``u_resampler.proc_lander[1]`` on
tap 3 (clock 2.110 ns) and captures at ``u_resampler.c2_i[18]`` in the
bank of ``u_resampler.u_gate_stage1`` (1.848 ns), so the path loses
0.262 ns to the skew between the two trees, less 0.063 ns of pessimism
removal. The skew column gives the same figure for the worst path of
every class.

.. code-block:: text

   2.110    2.110   clock network delay (propagated)
   0.302    2.412 v u_resampler.proc_lander[1]$_DFFE_PP0P_/Q_N (sg13g2_sdfrbp_1)
   ...
   0.180    8.296 ^ _092633_/X (sg13g2_xor2_1)
   0.000    8.296 ^ u_resampler.c2_i[18]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
   1.848    9.366   clock network delay (propagated)
  -0.226    9.140   clock uncertainty
   0.063    9.203   clock reconvergence pessimism
  -0.346    8.856   library setup time
            0.560   slack (MET)

3 Worst paths
=============

The five worst setup and hold paths of each mode and corner, one per
endpoint, are in ``analysis/timing/MODE.CORNER.paths`` as full reports.
No endpoint fails in any mode or corner, and the total negative slack is 0
in every session.

The first table gives the setup paths at the slow corner. Capture mode has
the same five paths as func.

=============  ==========  =======================================  =================================  ====================================
Mode           Slack (ns)  Startpoint                               Endpoint                           Class
=============  ==========  =======================================  =================================  ====================================
func, capture  +0.560      ``u_resampler.proc_lander[1]``           ``u_resampler.c2_i[18]`` D         Farrow coefficients
func, capture  +0.572      ``u_resampler.proc_lander[0]``           ``u_resampler.c3_i[17]`` D         Farrow coefficients
func, capture  +0.583      ``u_resampler.proc_lander[1]``           ``u_resampler.c3_q[17]`` D         Farrow coefficients
func, capture  +0.591      ``u_resampler.proc_lander[1]``           ``u_resampler.c3_q[18]`` D         Farrow coefficients
func, capture  +0.600      ``u_resampler.proc_lander[1]``           ``u_resampler.c2_i[19]`` D         Farrow coefficients
shift          +1.206      ``rec_ready``                            ``u_recorder.rec_data[47]`` D      ``rec_ready`` to the output stage
shift          +1.213      ``rec_ready``                            ``u_recorder.rec_data[61]`` D      ``rec_ready`` to the output stage
shift          +1.215      ``rec_ready``                            ``u_recorder.rec_data[45]`` D      ``rec_ready`` to the output stage
shift          +1.218      ``rec_ready``                            ``u_recorder.rec_data[56]`` D      ``rec_ready`` to the output stage
shift          +1.220      ``rec_ready``                            ``u_recorder.rec_data[50]`` D      ``rec_ready`` to the output stage
=============  ==========  =======================================  =================================  ====================================

At the fast corner the five worst setup paths of every mode are
``rec_ready`` to ``u_recorder.rec_data[47]``, ``[45]``, ``[61]``, ``[4]``
and ``[56]`` (``[50]`` in shift in place of ``[4]``), at +2.394 to
+2.399 ns in func, +2.723 to +2.729 ns in shift and +2.370 to +2.375 ns in
capture.

The next table gives the hold paths at the slow corner.

=======  ==========  ==================================================  ======================================================  ============================
Mode     Slack (ns)  Startpoint                                          Endpoint                                                Class
=======  ==========  ==================================================  ======================================================  ============================
func     +0.244      ``u_context.load_index[2][24]``                     ``u_context.update_slot_index[24]`` SCD                 scan data
func     +0.245      ``u_estimator.upd_corr2[49]``                       ``u_estimator.skip_pending[0][3]`` SCD                  scan data
func     +0.249      ``u_context.load_index[2][27]``                     ``u_context.log_index[27]`` SCD                         scan data
func     +0.256      ``u_context.load_index[2][17]``                     ``u_context.update_slot_index[23]`` SCD                 scan data
func     +0.257      ``u_context.window_missed``                         ``u_context.update_slot_offset[2]`` SCD                 scan data
shift    +0.131      ``u_sample_fifo.u_rd_peer_up_sync.stage[1]``        ``u_sample_fifo.u_wr_echo_sync.stage[0]`` D             core to smp
shift    +0.157      ``u_sample_fifo.rd_up``                             ``u_sample_fifo.u_wr_peer_up_sync.stage[0]`` D          core to smp
shift    +0.194      ``u_sample_fifo.rd_gray[4]``                        ``…g_pointer_sync[4].u_rd_to_wr.stage[0]`` D            core to smp
shift    +0.214      ``u_sample_fifo.rd_gray[3]``                        ``…g_pointer_sync[3].u_rd_to_wr.stage[0]`` D            core to smp
shift    +0.230      ``u_sample_fifo.rd_gray[2]``                        ``…g_pointer_sync[2].u_rd_to_wr.stage[0]`` D            core to smp
capture  +0.127      ``adc_i[11]``                                       ``u_frontend.pin_i[11]`` D                              ADC input
capture  +0.146      ``adc_i[2]``                                        ``u_frontend.pin_i[2]`` D                               ADC input
capture  +0.152      ``adc_i[9]``                                        ``u_frontend.pin_i[9]`` D                               ADC input
capture  +0.210      ``adc_i[3]``                                        ``u_frontend.pin_i[3]`` D                               ADC input
capture  +0.213      ``adc_i[6]``                                        ``u_frontend.pin_i[6]`` D                               ADC input
=======  ==========  ==================================================  ======================================================  ============================

The last table gives the hold paths at the fast corner, which are the same
five in every mode.

==========  =====================================  =========================================  ==============================
Slack (ns)  Startpoint                             Endpoint                                   Class
==========  =====================================  =========================================  ==============================
+0.056      ``u_recorder.gap_ready``               ``u_context.log_offset[6]`` SCD            scan data, tap 13 to a bank
+0.057      ``u_nco.line_in_index[1][17]``         ``u_resampler.mu_load_delayed[3]`` SCD     scan data, tap 1 to tap 6
+0.058      ``u_snap_ram0.dout[5]``                ``u_recorder.context_index[2]`` SCD        scan data
+0.059      ``u_nco.line_in_index[0][19]``         ``u_nco.line_in_index[1][19]`` D           NCO slot delay line
+0.059      ``u_nco.line_in_index[1][17]``         ``u_mixer.stage1_in_index[17]`` D          NCO to mixer
==========  =====================================  =========================================  ==============================

Every one of them meets the repair's target of 0.05 ns with its hold
buffers. The second path launches on tap 1 through ``clock_spine_0`` and
captures on tap 6 through ``clock_spine_1``, so the two clock paths part at
``clock_trunk_2`` and 0.057 ns of pessimism is all that removal gives back.

.. code-block:: text

   0.1088    0.5201 ^ clock_trunk_2/X (sg13g2_buf_16)
   0.1183    0.6384 ^ clock_spine_0/X (sg13g2_buf_16)
   ...
   0.0028    1.0045 ^ u_nco.line_in_index[1][17]$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
   0.1276    1.1320 v u_nco.line_in_index[1][17]$_DFF_PP0_/Q (sg13g2_sdfrbp_1)
   0.0003    1.1324 v u_resampler.mu_load_delayed[3]$_DFF_PP0_/SCD (sg13g2_sdfrbp_1)
   ...
   0.1203    0.5769 ^ clock_trunk_2/X (sg13g2_buf_16)
   0.1349    0.7118 ^ clock_spine_1/X (sg13g2_buf_16)
   ...
   0.0015    1.1723 ^ u_resampler.mu_load_delayed[3]$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
   0.0500    1.2223   clock uncertainty
  -0.0568    1.1655   clock reconvergence pessimism
  -0.0898    1.0757   library hold time
             0.0566   slack (MET)

The excerpt is from the trunk report's path of the same pair
(``analysis/trunk/shift.fast.paths``).

4 Hold buffers
==============

4.1 By class
------------

``make hold-classes`` classes the 1,354 hold buffers of 2.0 by the endpoint
that they serve, and times each class with and without its buffers
(*Hold buffers by class*, section 2). Its rerun on the
1.1 layout gave the 818 buffers and the figures of that record's section 4a
exactly. The table gives both at the fast corner, each class in its own
mode.

==========================  ========  ========  ==================  ==================  ================
Class                       1.1       2.0       Without, 1.1 (ns)   Without, 2.0 (ns)   With, 2.0 (ns)
==========================  ========  ========  ==================  ==================  ================
SRAM inputs                 645       790       -0.192 (181 ends)   -0.266 (245 ends)   +0.159
scan data inside a domain   3         2         +0.084              +0.087              +0.173
shift paths between trunks  3         2         +0.035              +0.048              +0.110
ring to core                0         0         none                none                none
ADC inputs                  0         0         none                none                none
other                       167       560       -0.390 in shift     -0.362 in shift     +0.067 in shift
total                       818       1,354
==========================  ========  ========  ==================  ==================  ================

Of the 2.0 buffers, 1,011 come from the clock tree stage, 336 from global
routing and 7 from the routed repair. The class "other" holds 560 buffers
in 2.0: 314 on ``SCD`` pins and 52 on ``D`` pins of gated registers,
which the report finds in no domain, 9 on other ``D`` pins inside the core,
177 on ``D`` pins in the ring, and 8 at ports. The report traces a register's domain through
cells of one input only, so it stops at a clock gate, and every gated
register has no domain there.

4.2 By clock tree
-----------------

``make bank-trees`` follows each hold buffer to its first endpoint, takes
the mode in which that endpoint has less hold slack, and names the leaf
trees of its capture register and of the launch register of the worst path
(a tap of the ungated tree, a gated bank, ``clk_smp`` or ``clk_ring``). The
table gives the counts, with the median of the capture register's late
clock arrival less the launch register's early arrival at the fast corner.

=========================================  =========  ========  ==========  ================
Launch and capture                         Pin        1.1       2.0         Skew, 2.0 (ns)
=========================================  =========  ========  ==========  ================
SRAM input from a tap register             macro      645       786         -0.011 (1.1: -0.058)
tap to bank                                SCD        0         200         +0.115
bank to another bank                       SCD        0         79          +0.126
bank to tap                                SCD        0         35          +0.141
bank to another bank                       D          0         32          +0.128
tap to bank                                D          0         20          +0.126
bank to tap                                D          0         8           +0.128
bank to tap, also serving an SRAM pin      D          0         3           +0.071
inside the ring                            D          154       177         +0.101
ports                                      any        13        8           none
same tap, and clk_smp to core              D, SCD     6         6
total                                      any        818       1,354
=========================================  =========  ========  ==========  ================

The 536 more buffers of 2.0 are 377 on paths between a gated bank and a tap
or another bank, which 1.1 does not have, 141 more at the SRAM pins and 23
more inside the ring, less 5 at the ports. Four buffers of the SRAM class
of section 4.1 have a register as their first endpoint, so the SRAM rows
differ by four.

4.3 Cause
---------

Paths between two leaf trees part at ``clock_trunk_2``, the last trunk
buffer, with 0.48 and 0.60 ns of clock path on the two sides at the fast
corner (section 5), so that pessimism removal gives back little, and the
5% derate on the unshared delay alone takes about 0.05 ns. In 1.x the paths
inside the core domain parted at a leaf or a tree buffer at most 0.17 ns
from the flops (*Trunk risk in shift mode*, section 2.2). The scan chains
are stitched by place, and a 100 µm square of the core holds registers of
4.26 leaf trees on average in 2.0 against 1.41 in 1.1. 4,233 of the 10,308
scan hops therefore run between leaf trees (3,063 between banks, 1,007
between a tap and a bank, 163 between taps), against 786 of 10,295 in
1.1. The buffered ones have a median skew of +0.12 to +0.14 ns, the
capture side being the later.

At the SRAM inputs the class itself grew. The SRAM clock pins lead the
registers of their taps by 0.099 ns at the fast corner in func mode
(0.868 ns against 0.967 ns, means over the nine pins and the tap
registers), against 0.141 ns in 1.1 (0.810 and 0.950 ns), so the kit's
hold times of 0.34 to 0.41 ns take about 0.04 ns more delay on each of 370
pins, against 348 in 1.1. Why the lead fell was not traced.

5 Trunks between domains
========================

``make trunk-report`` gives the worst hold path of each pair of domains in
shift mode. Every pair still parts at the ``clk_shift`` pin buffer (now
``clk_shift_port12416``). The table compares the closure layout of 1.x
(*Trunk risk in shift mode*, section 3a) with 2.0.

========================  ==========  ==========  ==========  ==========  ==========
Pair, launch to capture   Endpoints   Fast, 1.x   Fast, 2.0   Slow, 1.x   Slow, 2.0
========================  ==========  ==========  ==========  ==========  ==========
core to smp               7           +0.084      +0.069      +0.171      +0.131
core to ring              51          +0.095      +0.089      +0.165      +0.254
smp to core               40          +0.052      +0.066      +0.328      +0.356
ring to core              67          +0.064      +0.106      +0.386      +0.396
========================  ==========  ==========  ==========  ==========  ==========

At the fast corner the unshared clock paths are 0.93 to 1.06 ns on each
side, as in 1.x. The report's row for paths inside the core domain is new
in kind: the worst parts at ``clock_trunk_2/X`` with 0.484 ns (launch) and
0.595 ns (capture) of unshared delay at the fast corner and +0.057 ns of
slack, where 1.x parted at a leaf. In capture mode the OCC sequences hold
+0.088 ns (core) and +0.087 ns (``clk_smp``) at the fast corner, against
+0.092 and +0.089 ns.

6 Shift power
=============

``make shift-power`` simulated the scan shift of the 2.0 final netlist
(32 chains, 756 shift cycles, ``RESULT PASS``) and timed its last 400
cycles at 25 MHz at the typical corner. Every one of the 16,134 connected
register outputs took its activity from the VCD, and the 400 SRAM read-data
outputs are left idle as before. The toggle rate over the 10,459 scan flops
is 0.497 per shift cycle, as in 1.1. Since 5,923 of these flops are gated,
a closed gate would have brought the rate near 0.22, so ``scan_en`` opened
every gate.

.. code-block:: text

   register outputs with activity from the VCD: 16134 of 16134
   toggle rate: 0.497 per clk_shift cycle over 10459 scan flop outputs

The table gives the figures of both layouts in mW.

=============  ========  ========
Group          1.1       2.0
=============  ========  ========
Sequential     27.35     26.99
Combinational  6.76      6.55
Clock          5.82      8.76
Macro          3.61      3.45
Total          43.53     45.76
=============  ========  ========

The 2.0 figure replaces that of 1.1 in *olr integration notes*, section 5.

7 Clock trees by bank
=====================

7.1 Wire, cells and power by part
---------------------------------

``scripts/bank_trees.py`` follows every clock net of the final netlist from
the clock pins through buffers, inverters, delay cells, gates and
multiplexers, splits the trees at the three tree roots and at each
functional gate, and sums the routed segments of each net in the DEF. The
power is the sum of the clock cells' instance power in the sign-off run of
the same layout, the gates counted with their banks. The table compares
1.1 and 2.0.

=============================  ==========  ==========  ======  ======  ===========  ===========  ==========  ==========
Part                           Cells, 1.1  Cells, 2.0  Sinks,  Sinks,  Wire, 1.1    Wire, 2.0    Power, 1.1  Power, 2.0
                                                       1.1     2.0     (mm)         (mm)         (mW)        (mW)
=============================  ==========  ==========  ======  ======  ===========  ===========  ==========  ==========
clock pins to the tree roots   15          15          26      26      1.56         1.68         0.03        0.03
``clk_core`` trunk             3           3           0       0       3.76         3.64         0.16        0.15
``clk_core`` spine             4           4           0       0       4.50         3.80         0.24        0.23
``clk_core`` taps              1,689       676         8,523   2,613   212.57       111.75       26.04       14.28
``clk_core`` gate spine        0           9           0       63      0            8.20         0           0.44
63 gated banks                 0           1,390       0       5,923   0            213.16       0           2.04
``clk_smp``                    230         230         1,421   1,421   25.59        25.54        1.42        1.56
``clk_ring``                   66          66          391     391     7.91         7.88         0.15        0.15
total                          2,007       2,393       10,361  10,437  255.89       375.64       28.04       18.89
=============================  ==========  ==========  ======  ======  ===========  ===========  ==========  ==========

The totals agree with the recorded figures within 1% (258.3 and 378.6 mm,
1,995 and 2,381 cells, clock group power 28.05 and 18.90 mW). The script
sums centre lines without vias and counts the OCC gates and multiplexers
among the cells, which accounts for the rest.

7.2 Cause of the added wire
---------------------------

The clock wire grew by 119.8 mm, and 112.3 mm of it is in the leaf trees
of ``clk_core``: one tap tree of 24.9 µm per sink in 1.1 became a tap tree
of 42.8 µm per sink and banks of 36.0 µm per sink. A bank is one hold
condition in one unit, so its registers lie wherever the unit's logic was
placed, and the 63 bank trees and 16 tap trees overlap. A leaf tree's wire
grows with the area that it spans, not with its sinks alone, so four trees
over one area take about twice the wire of one. The gate spine adds
8.2 mm, and each bank buffer stands at its gate while the tree builder puts
the bank's first level at the centre of its registers, which adds up to
17.4 mm (the sum over the banks of the Manhattan distance from gate to the
mean place of its registers).

The power fell although the wire grew, because the banks are open a few
percent of the time. The taps, which run every cycle, hold 14.28 of the
18.89 mW for 2,613 sinks, 0.55 mW per 100 sinks against 0.31 mW in 1.1.

7.3 Longest banks
-----------------

The table gives the banks with the longest branch, the sum of the Manhattan
distances from the gate down the tree to its farthest register, with the
gate's place and the box of its registers in µm from the die origin.

=============================================  =====  ===========  ============  ==========================  =========
Gate                                           Sinks  Branch (µm)  Gate at       Registers, x and y          Wire (mm)
=============================================  =====  ===========  ============  ==========================  =========
``u_context.u_gate_slot``                      243    1,229        (1,551, 342)  831 to 1,729, 43 to 852     8.85
``u_resampler.u_gate_stage2_side``             113    1,216        (1,003, 735)  269 to 1,090, 508 to 970    5.13
``u_estimator.u_gate_residual``                18     1,170        (705, 788)    843 to 1,689, 603 to 773    2.05
``u_context.g_lander_gates[0].u_gate_epoch``   119    1,119        (1,766, 342)  1,075 to 2,059, 338 to 667  4.99
``u_resampler.g_lander[2].u_gate_step``        52     1,109        (1,666, 542)  798 to 1,680, 505 to 671    2.88
``u_resampler.u_gate_stage1``                  191    1,105        (998, 720)    261 to 1,075, 501 to 970    6.14
``u_context.g_lander_gates[2].u_gate_shadow``  304    1,104        (1,482, 319)  954 to 2,109, 25 to 546     12.75
=============================================  =====  ===========  ============  ==========================  =========

Each of these banks holds registers of one unit spread over 800 to
1,150 µm, and its gate stands away from their centre. The estimator's
residual bank has its gate 140 µm west of the westernmost of its 18
registers, which spread over 850 µm to the east. The three context shadow
banks take 304 registers each over 1,150 by 530 µm, and 40.1 mm of wire
together.
The trees of the resampler's stage banks reach from x = 261 µm to the
gates near the core's centre.

8 Not run or not checked
========================

- Slacks are read on the flow's SPEF. Sign-off extracts on its own and read
  +0.498 ns of setup on this layout, against +0.560 ns here.
- The skew columns use each register's own late or early clock arrival with
  derate, and do not remove common-path pessimism.
- Hold buffers are sorted by their first endpoint and by the worst path of
  that endpoint, and the hold report's classes are those of 1.x, which do
  not see through a clock gate (section 4.1).
- Why the SRAM clock pins lead their registers by less than in 1.1 was not
  traced.
- The clock wire sums the DEF's routed centre lines per net and leaves out
  vias. The branch lengths are Manhattan distances between cell centres,
  not routed lengths.
- Shift power rests on typical-corner views and typical-only SRAM models,
  so it is an estimate. The static IR drop in shift was not analysed.
- No check of this record changes the layout or measures a limit.
