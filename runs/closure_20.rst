..
   ==========================================================================
   closure_20.rst
   Layout, power and sign-off of release 2.0
   ==========================================================================

=============================
Closure of release 2.0
=============================

1 Runs
======

The gated RTL (commit 9b7a347, *Clock gating of 2.0*) was taken through
the flow with the clock tree of the trial (*Trial clock tree with
functional gates*). The outline, pins and macro places of 1.1 are kept by
the frozen core size. The table gives the runs that decided something.
Slack is the flow's unless sign-off is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - trial, four units
     - working tree
     - context, recorder, estimator and FFT gated (39 gates)
     - placement -1.140 ns on the recorder's log write address, routed to
       +0.138 ns; sign-off slack 57 of 57
   * - full pass 1
     - ``11ae88d``
     - every unit gated (63 gates), gated tree
     - global route 0 edges over, final flow setup -0.141 ns on the
       ``u_fft_buf1`` A_DOUT[15] read; 5,943 gated flops were not scan
       flops (found by the capture map)
   * - full pass 2
     - ``6f719bd``
     - scan domains through the gates, SRAM output registers in the row
       nearest their pin
     - flow setup +0.407 ns, hold +0.056 ns; sign-off every check passed
       but ``goals`` (a pending row under which nothing failed) and
       ``record`` (the 1.1 figures)

2 Causes and fixes
==================

The first full pass missed setup on the transform buffer's A_DOUT[15]
read by 0.141 ns through a chain of twelve buffers. The SRAM output
registers are packed in pin order along the rows below a macro, and a
two-port macro's 64 registers had drifted up to 275 µm along the first row
from their pins. Each register now takes the row where it lands nearest its
pin, across rows and along them, and the farthest lies 7.3 µm from its pin.

The scan swap traced each flop's clock back through buffers and inverters
to its domain's clock multiplexer and stopped at a clock gate, so 5,943
gated flops stayed plain flops outside every chain. The scan shift bench
walks only the chains and passed. The capture map, which lists every bank's
flops, refused the netlist. The trace now passes a functional gate, since
the gate is open in shift mode, and 10,339 flops are swapped and stitched
into 31 chains (longest 356) besides the two-flop chain 31.

The sign-off of full pass 2 failed only on its own bookkeeping. The goal
``power_mw`` was met, so its pending row had to go, and the record still
held the figures of 1.1.

.. code-block:: text

   FAIL  goals        6 of 7 items passed
           fail pending/power_mw: nothing fails under the pending row olr:goals:power_mw: remove the row
   FAIL  record       14 of 19 items passed
           fail power_mw: 43.959, recorded as 79.678 (within 1.59)
           fail setup_slack_ns: 0.49796, recorded as 0.1632 (within 0.15)
   SIGNOFF FAIL olr (not signed off): 29 passed; failed: goals, record; not applicable: frozen, rebuilt, levels

The pending row was removed, so ``tb/pending`` is empty, and the figures of
this layout were recorded in ``runs/signoff.csv`` by a run with
``--record`` on the groups that give them.

3 Power
=======

Power on the sustained workload (func mode, typical corner, activity of a
gate-level run of the workload on the final netlist) fell from 79.68 mW to
43.96 mW, 55% of 1.1 and 12 mW under the goal of 55.7 mW. The macros draw
0.167 mW against 0.171 mW in 1.1. The groups are the sign-off's own.

==================  ========  ========
Group (mW)          1.1       2.0
==================  ========  ========
Clock               28.05     18.90
Sequential          48.23     21.53
Combinational       3.23      3.36
Macro               0.171     0.167
Total               79.68     43.96
==================  ========  ========

The units are split as in *Power of release 1.1 by unit*
(``make power-by-unit POWER_RUN=build/signoff/full``), leaf clock buffers
with the unit they drive.

================  =====  =====
Unit (mW)         1.1    2.0
================  =====  =====
u_context         23.99   5.15
u_resampler       12.59   5.07
u_frontend         4.45   4.46
u_mixer            3.71   4.00
u_recorder         7.18   3.59
clock, shared      2.44   3.46
u_nco              2.81   2.51
u_sample_fifo      2.13   2.26
u_estimator        5.22   2.08
u_regs             1.87   1.87
u_decim32          2.35   1.52
u_fft              5.16   1.43
SRAM wrappers      5.11   5.93
other              0.68   0.63
================  =====  =====

The context, whose banks are open 12% of the time at most, gave 18.8 mW,
and the FFT, estimator and recorder, busy a few percent of the time, 10.5
mW together. The resampler gave 7.5 mW with banks open 6 to 42% of the
time. The shared clock cells grew by the gate spine and the pad buffers,
and the SRAM wrappers by the clock buffers of their taps. The front end,
mixer, FIFO and register file have no bank and stay as they were.

4 Layout
========

The table compares the layouts of 1.1 (the 1.0 layout, sign-off of
c5a0767) and 2.0 (sign-off of the layout of 6f719bd).

========================================  ==============  ==============
Figure                                    1.1             2.0
========================================  ==============  ==============
Synthesized cells                         59,316          54,352
Registers                                 10,346          10,359
Placed cells                              73,231          68,925
Cell area (µm²)                           1,313,150       1,307,609
Utilization, final (sign-off)             63.25%          63.06%
Starting utilization                      52.00%          50.91%
Hold buffers                              818             1,354
Clock cells                               1,995           2,381
Clock wire (mm)                           258.3           378.6
Wire length (µm)                          4,003,057       3,801,109
Global route edges over capacity          1 (allowed)     1 (allowed)
Setup slack, sign-off (ns)                +0.163          +0.498
Hold slack, sign-off (ns)                 +0.043          +0.052
IR drop                                   0.25%           0.26% (3.06 mV)
========================================  ==============  ==============

The clock report of the 2.0 layout gives the insertion and skew below, in
ns, read with extracted parasitics one mode and corner at a time. Every
figure is within 2.7 ns and 0.6 ns.

=======  ============  =============  =============
Mode     Clock         Slow           Fast
=======  ============  =============  =============
func     clk_core      2.155 / 0.238  1.024 / 0.121
func     clk_smp       2.112 / 0.026  0.936 / 0.023
func     clk_ring      2.346 / 0.014  1.054 / 0.012
shift    clk_shift     2.570 / 0.238  1.198 / 0.121
capture  clk_core      2.488 / 0.238  1.160 / 0.121
capture  clk_smp       2.434 / 0.026  1.068 / 0.023
capture  clk_shift     2.519 / 0.014  1.129 / 0.012
=======  ============  =============  =============

The layout has 536 more hold buffers than 1.1. Their classes were not
analysed on 2.0 (the hold class report of 1.0 was not rerun). The gating
checks have +1.585 ns of setup slack at the
slow corner and +0.452 ns of hold slack at the fast corner in the flow's
timing. The LEF of 2.0 equals that of 1.1 in SIZE and every pin, and the
seven macros stand in the same places and orientations (``make
lef-compare``).

5 Project checks on the final netlist
=====================================

On the final netlist of 6f719bd the scan shift passed 32 chains over 420
shift cycles, the OCC bench 15 cases, the four-state reset 5 cases, and
the status run. The capture bench passed the core, smp and ring domains
with 0 mismatches. In the core domain it found 63 banks, of which 37 and 38
had their enable low in the two patterns and held through both pulses. Its
four bad inputs failed. The target check and the utilization report
passed, and the views check passed with a worst port timing difference of
6.3 ps.

6 Sign-off from a clean checkout
================================

``make signoff`` in a clean checkout of ``4ac8e22`` rebuilt the layout
bit for bit (final DEF sha256 ``3a8e00a59638…``) and ran every check in 80
minutes, exit status 0.

.. code-block:: text

   PASS  goals        6 of 6 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS olr: 31 passed; not applicable: frozen, rebuilt, levels

Mutants were caught 28 of 30 over all modules and 17 of 20 in the control
logic with the extra bench (83.3% and 75.0% by the locked bench alone), and
coverage was 97.1% of lines and 95.6% of branches. The netlist benches, the
status run, the target check, the STATUS proof and every gating proof with
its bad copies passed in the same run. ``make release-1.1`` ran once
beside it and gave SIGNOFF PASS for ``olr`` and ``olr-status_w1c`` with
both DEF digests of 1.1.

7 Not run or open
=================

The power figures rest on typical-corner views, and the SRAM models are
typical-only, so they are estimates. Shift power, the trunk report and the
timing classes were not run on 2.0. Global routing leaves one gcell edge
over capacity, under the allowance kept since 1.0, and detailed routing is
clean.
