..
   ==========================================================================
   timing_classes.rst
   Timing by clock, NCO loop and model update
   ==========================================================================

=================================
Timing by class at the first pass
=================================

1 Run
=====

``scripts/timing_classes.tcl`` times the signed-off final layout of the
first full pass (DEF and the flow's SPEF) in one mode and at one corner per
session, with the mode's constraints, and reports the worst setup and hold
path of each clock, of the NCO phase accumulate and of each step of the
model update. It also writes the five worst setup and hold paths of the
session, which *Worst paths of the first pass* excerpts.

.. code-block:: text

   make timing-classes ANALYSIS_IN=/var/cache/olr-analysis/base
   make timing-classes-fail

Six sessions ran, three at a time. The second target gives the timer a
SPEF that holds one net and stopped as it must, with ``timing classes:
80536 loaded nets have no parasitics``. Each session also stops when a cell
of the layout has no Liberty view at its corner. An early run of the hold
buffer report with a mistyped list of SRAM views left six macros without
timing, and the timer went on without a word.

No endpoint fails in any mode or corner, and the total negative slack is 0
in every session.

2 Worst path of each clock
==========================

The table gives the worst slack of the paths captured by each clock, in ns.
In shift mode the scan ports and ``rec_ready`` are bounded by a maximum
delay and reported under ``clk_shift``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - func
     - clk_core
     - +0.380
     - +2.299
     - +0.280
     - +0.090
   * -
     - clk_smp
     - +5.298
     - +6.707
     - +0.282
     - +0.091
   * -
     - clk_ring
     - +6.329
     - +7.039
     - +0.419
     - +0.145
   * - shift
     - clk_shift
     - +0.970
     - +2.628
     - +0.329
     - +0.108
   * -
     - clk_core
     - +1.659
     - +2.806
     - +0.280
     - +0.090
   * -
     - clk_smp
     - +5.629
     - +6.679
     - +0.282
     - +0.091
   * - capture
     - clk_core
     - +0.380
     - +2.332
     - +0.280
     - +0.090
   * -
     - clk_smp
     - +5.298
     - +6.679
     - +0.282
     - +0.091
   * -
     - clk_shift
     - +5.617
     - +6.733
     - +0.419
     - +0.145

The worst setup of func and capture is the read of ``u_fft_buf1`` port B
into its output register, and the worst hold of every mode is the
``scan_en`` synchroniser of ``u_occ_core``, whose two flops sit side by side
on the same clock buffer. In shift mode ``clk_core`` and ``clk_smp`` reach
only their OCC's own registers. These figures agree with the clock report
of the same layout (+0.380 ns, +0.970 ns in shift, +0.090 ns of hold).

3 NCO phase accumulate
======================

The slot's lander selects one of the three 48-bit phases, which is used and
replaced by its sum with the slot frequency in one core cycle. The table
gives the worst path into the phase registers, in func mode.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst setup path
   * - phase to phase (the loop)
     - +2.342
     - +0.163
     - ``u_nco.phase[1][0]`` to ``u_nco.phase[1][43]``
   * - lander select to phase
     - +1.552
     - +0.310
     - ``u_context.slot_lander[0]`` to ``u_nco.phase[1][43]``
   * - any start to phase
     - +1.506
     - +0.163
     - ``u_context.slot_phase_load`` to ``u_nco.phase[1][43]``

The one-cycle path has 1.5 ns in hand at the slow corner. The paths
through the select (lander and phase load) are 0.8 ns longer than the
accumulate loop itself.

4 Model update loop
===================

4.1 Cycle count
---------------

The estimator's schedule in ``rtl/olr_estimator.sv`` loads each step at the
end of a fixed cycle after the last bin write (cycle 0). The update is
offered in cycle 23, and the context writes the pending set at the end of
that cycle. The workload run measured 23 cycles to the offer
(``UPDATE_LATENCY_MAX``), against the limit of 28.

.. list-table::
   :header-rows: 1

   * - Step
     - Loaded at the end of cycle
   * - peak (``STEP_PEAK``)
     - 2
   * - neighbour reads (``STEP_NEIGHBORS``)
     - 6
   * - squares of the low and high neighbour
     - 7 and 8
   * - low magnitude (``STEP_LOW``)
     - 9
   * - divider set-up (``STEP_DIVIDE``)
     - 10
   * - last quotient bit (``STEP_QUOTIENT``)
     - 20
   * - residual (``STEP_RESIDUAL``)
     - 21
   * - gains (``STEP_GAIN``)
     - 22
   * - offer (``STEP_OFFER``)
     - 23

The script reads ``STEP_OFFER`` from the RTL and prints it with the slacks
(``update_cycles``), so a change of the schedule shows in the report.

4.2 Slack of each stage
-----------------------

Each stage was timed from the registers that it reads to those that it
loads, in func mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst setup path
   * - peak search
     - +1.137
     - +0.163
     - ``magnitude[0]`` to ``est_rd_addr_b[6]``
   * - neighbour address into ``u_fft``
     - +4.979
     - +0.166
     - ``est_rd_addr_a[0]`` to ``u_fft.buf1_a_addr[0]``
   * - buffer read (shared with the transform)
     - +0.380
     - +1.641
     - ``u_fft_buf1`` ``B_DOUT[15]`` to ``b_dout[15]``
   * - neighbour data
     - +3.602
     - +0.185
     - ``u_fft_buf1.a_dout[21]`` to ``neighbor_low[21]``
   * - squares
     - +1.091
     - +0.298
     - ``square_low`` to ``square_re[30]``
   * - magnitude
     - +0.749
     - +0.170
     - ``square_re[0]`` to ``magnitude[30]``
   * - numerator and denominator
     - +1.030
     - +0.162
     - ``magnitude[0]`` to ``remainder[18]``
   * - divider
     - +1.216
     - +0.165
     - ``remainder[0]`` to ``remainder[4]``
   * - residual
     - +1.658
     - +0.165
     - ``divisor[3]`` to ``residual[17]``
   * - gains
     - +1.818
     - +0.164
     - ``residual[15]`` to ``upd_corr2[4]``
   * - step control
     - +1.657
     - +0.190
     - ``step[1]`` to ``neighbor_high[5]``
   * - offer into the context
     - +2.153
     - +0.163
     - ``upd_lander[2]`` to ``u_context.window_index[5]``

The slowest stage is the buffer read, the block's worst path, which the
loop shares with the transform. Within the estimator the 33-bit magnitude
add is the slowest at +0.749 ns. Every stage meets the 7.518 ns period in
one cycle, so the loop keeps its 23 cycles.

4a Closure layout
================

The sections above were measured on the layout of the first full pass
(``8ceeda0``) with the platform's via values. On the closure layout (flow of
``c9fbd72``, kit via values, ``make timing-classes``) no endpoint fails in
any mode or corner, and the classes read as below at the slow corner in
func (setup slack, ns).

==========================  ==========
Class                       Slack
==========================  ==========
all, clk_core               +0.235
clk_smp                     +5.075
clk_ring                    +6.431
NCO phase accumulate loop   +1.775
NCO lander select           +1.177
update, buffer read         +0.235
update, magnitude add       +0.500
update, squares             +0.761
update cycles (RTL)         23 of 28
==========================  ==========

Hold at the fast corner is +0.073 ns in func and capture and +0.052 ns in
shift by the flow's extraction. Sign-off's figures for the same layout are
in *Closure pass: every class of miss at its cause*.

5 Not checked
=============

- Slacks use the flow's SPEF. Sign-off extracts on its own and read +0.222
  ns of setup and +0.032 ns of hold on this layout.
- The runs read the platform's SRAM Liberty views in place of the flow's
  copies in the build folder, which restate only the output capacitance
  limit.
- The stages were chosen by register names. A path of the loop through
  a register outside these sets would not be named in section 4.2, though
  it is in the clock's figures of section 2.
