..
   ==========================================================================
   repairs_41.rst
   Schedule, reset and constraint repairs of release 4.1
   ==========================================================================

==========================================
Repairs of release 4.1
==========================================

Release 4.1 is release 4.0 with three RTL defects and one flow constraint
mended. The defects apply to both store sizes, so the shared RTL carries
the mends. The 4.0 layout was rebuilt by one new run of its flow at
150 MHz and signed off again at both grades (section 5). No ECO was made
on the 4.0 layout, and ``ECO_RELEASE`` stays empty.

1 Lander without a schedule
===========================

The FFT's fill turn moved to the next lander only at the 256th write of the
filling lander. A lander with no epoch load makes no outputs, so the turn
stopped at it, and the transforms and updates of every lander stopped with
it. The turn now passes at once over a lander with no epoch load since the
core reset, before any output of its block is written (commit ``b6bbbfb``,
specification 3.1 and 3.8).

The run ``+test=unscheduled`` of ``tests/benches/olr_schedule_tb.sv`` gives
sets to landers 0 and 2 only and requires at least two updates of lander 0
and one of lander 2 within four blocks of the epoch. The table gives the
result at both periods and both store sizes.

=====================  =================================  ======================
RTL                    ``UPDATE_COUNT`` 0, 1, 2           Verdict
=====================  =================================  ======================
4.0 (``4c3f5e4``)      1, 0, 0 at the bound of 33,292     fail
4.1 (``b6bbbfb``)      2, 0, 1 at 24,679 samples          pass
=====================  =================================  ======================

2 Set withdrawn while the loader polls it
=========================================

The loader's poll of word 7 returns three cycles after its port cycle. A
ring write of 0 to that word in between was executed and answered done,
while the hit used the data read before it, so the set still loaded. The
contexts now keep the polled address and drop the hit when a write to it
takes the schedule port before the read returns, the return cycle included
(commit ``f5c8bbe``, specification 3.4, interface section 6). The fetch
reads follow the poll's return, a set in a shadow refuses ring writes, and
ring reads are answered in order, so no other schedule read in flight has
the hazard.

The run ``+test=withdraw`` clears word 7 of lander 0's next set around the
load of the current one in 40 attempts, in 50 ns steps and then 6.25 ns
steps at the boundary between the answers done and error.

=====================  ======================  =====================  ======================
RTL                    Period (ns)             Done / error           Done and still loaded
=====================  ======================  =====================  ======================
4.0 (``4c3f5e4``)      6.667                   29 / 11                4
4.0 (``4c3f5e4``)      7.518                   26 / 14                3
4.1 (``f5c8bbe``)      6.667                   30 / 10                0
4.1 (``f5c8bbe``)      7.518                   27 / 13                0
=====================  ======================  =====================  ======================

Both defects planted back (``tb/faults/turn_waits.patch``,
``tb/faults/poll_stale_hit.patch``) are sign-off faults of both store
sizes. Sign-off's bench check runs only the design's own runs, and its
coverage check stops on a failing extra run without an item that turns
from pass to fail, so each fault is judged by ``make schedule-bench``,
which runs both runs on the RTL and must report the fault's run failed.

The gating miters of the FFT and the contexts compare the gated RTL with
its release 1.1 form, which the repairs change on purpose. Both release
forms take the same change from ``tests/gating/repairs/``, written by
``make gating-repair-patches`` from the diff over the repairs (commit
``add8fd4``): FFT banks and miter, ten context banks and the context miter
(257 s) pass, and every bad copy is caught as before.

3 Core reset at the edge of a table write
=========================================

The core reset was asserted asynchronously on every core flop. The access
sequence, the table request flops, the NCO's ring port and the SRAM port
registers feed the acknowledge, which only the ring reset clears, and the
sine and schedule SRAM pins through logic. A clear arriving at these flops
at slightly different times near a write's edge could split the write from
its acknowledge or change a table word that was not written. The core
reset synchroniser now has a third flop without a clear, so the core enters
reset at the first ``clk_core`` edge after ``rst_core_n`` falls and leaves
it at the third edge after the pin rises (commit ``0baf458``, specification
2.2, interface 3.1 and 8, integration notes 7). The RTL checks of the FFT,
the estimator and the recorder are disabled while the reset they see is
unknown, which it is from power-up to the first edge (commit ``7748a8d``).

The first sign-off of the rebuilt layout failed its gate-level runs of the
locked testbench from random and all-ones starts, every run at 1,000 ns:
``rec_valid high during core reset``, and a record of a random lander
taken at that edge. With the reset applied at the first edge after the pin
falls, ``rec_valid`` keeps its value up to that edge, where the bench, like
any receiver, takes a record. ``rec_valid`` alone now takes the pin's
asynchronous assertion from the synchroniser (commit ``cbcc246``). It
reaches neither the acknowledge nor the table SRAMs, and the reset
crossing check stays clean.

``make reset-crossings`` times the netlist with the clear arcs searched
and func case analysis, and fails on any path from ``rst_core_n`` to
``u_regs.ack*`` or to the pins of the sine and schedule SRAMs.

=====================================  =================  ================  ================
Netlist                                ``u_regs.ack*``    Sine SRAM         Schedule SRAM
=====================================  =================  ================  ================
4.0 layout (DEF ``2565b52b…``)         57 paths           43 paths          59 paths
4.1 placement and final layout         0                  0                 0
=====================================  =================  ================  ================

Sign-off's crossing check lists only the flops that a reset pin clears
directly and leaves reset-domain crossings unjudged. The core reset's
crossings into the acknowledge and the two SRAMs are listed for it in
``signoff/olrc150_resets.toml``, and both entries match no crossing on
the 4.0 layout and on the 4.1 layout (crossings 12 of 14, open as a
``tool:`` row in ``tb/pending``). ``make reset-crossings`` stands in for
them, and its bad input (``make reset-crossings-fail``) is a netlist whose
synchroniser clears the access state at once.

4 Flow constraint on clk_shift
==============================

The flow SDC false-pathed ``clk_shift`` into every functional clock, with a
reason that was not true: each capture-enable bit runs on ``clk_shift``
behind its own gate and feeds the OCC sequence on ``clk_core`` or
``clk_smp``. Narrowing the exception to ``clk_ring`` alone, tried on the
4.0 layout, put the bound of the crossing loop on the scan enable and
shift paths into the functional clocks as well, with -13.79 ns at the
log RAM's output registers, paths that no mode has. The gated branch is
now the generated clock ``clk_capture_enable``, bounded into ``clk_core``
and ``clk_smp`` by their periods with clock latency ignored and no hold
check, as in shift mode (commit ``9590c4a``). ``make
capture-enable-check`` requires timed paths from both bits into their
sequences under the flow SDC.

=====================================  ==================================================
Layout and flow SDC                    Capture-enable paths, worst setup slack
=====================================  ==================================================
4.0 layout, 4.0 flow SDC               none timed (check fails for both OCCs)
4.1 final layout, 4.1 flow SDC         +5.499 ns into ``clk_core``, +14.372 ns into
                                       ``clk_smp``
=====================================  ==================================================

5 Layout run
============

The flow of 4.0 ran once more on the repaired RTL, with two mends of the
flow that the run needed.

- At the tree stage, whole-block legalization pushed the OCC test
  multiplexer 20 µm out of the crowded controller box, 100.5 µm from the
  nearest clock pin against the 100 µm of specification 8.4, and the stage
  check stopped the run. The controllers now take free row sites in the
  box and are held before legalizing (commit ``33af1aa``): farthest
  controller 86.0 µm (4.0: 87.8 µm).
- A routed layout read by sign-off's crossing check had chain 8 ending on
  ``u_rst_smp.stage[0]``, because the scan plan kept chain ends only off
  flops named ``*sync*``. The plan now also keeps them off reset
  synchroniser stages (commit ``a59a227``).

The table below compares the runs.

==============================  ===================  ===================
Figure                          4.0                  4.1
==============================  ===================  ===================
Synthesized cells               56,692               56,336
Starting utilization            57.32%               57.33%
Components in the DEF           135,608              134,514
Hold buffers                    943                  938
Farthest clock controller       87.8 µm              85.2 µm
Global-route overflow           1 edge (allowance)   2 edges (allowance)
Flow setup, clk_core            +0.284 ns            +0.191 ns
Flow hold, clk_core             +0.053 ns            +0.051 ns
Final DEF sha256                ``2565b52b…``        ``e9fa6df8…``
Final GDS sha256                ``c7521294…``        ``6498aa56…``
==============================  ===================  ===================

The die, core, pins and macro places are those of 4.0, compared in the
two final DEFs. The 4.0 figures come from a rebuild of 4.0 on this machine
whose final DEF equals the released one.

6 Sign-off
==========

``make signoff-record`` signed off the layout of ``cbcc246`` with the
configurations of ``01afa29`` on 2026-12-25, one grade after the other,
and wrote ``runs/signoff.csv``. Two earlier attempts on the way failed and
were mended: gate-level runs of the locked testbench (``rec_valid``,
section 3), and the fault check, which judged the schedule faults by the
bench check (section 1). The check summaries are in *Sign-off report
excerpts of 4.1*.

=========================================  =====================  =====================
Figure                                     ``olrc150``            ``olrc``
=========================================  =====================  =====================
Verdict                                    SIGNOFF PASS, 30       SIGNOFF PASS, 30
Setup, every mode, slow                    +0.180 ns              +1.005 ns
Hold, every mode, fast                     +0.056 ns              +0.056 ns
Power, sustained workload, typical         48.92 mW               45.12 mW
Static IR drop, VDD                        0.30% (3.62 mV)        0.27%
Coverage, lines and branches               97.2%, 95.6%           97.2%, 95.6%
Mutants, all / control                     28 of 30, 17 of 20     28 of 30, 17 of 20
Planted faults                             7 of 7                 7 of 7
Placed cells                               70,610                 70,610
Wire                                       3.546 m                3.546 m
=========================================  =====================  =====================

The clock report on the 150 MHz extraction gives ``clk_core`` insertion
2.641 ns in capture at the slow corner (4.0: 2.449 ns) and skew 0.571 ns
(register skew 0.236 ns, SRAM lead 0.473 ns), under the limits of 2.7 ns
and 0.6 ns. The ``u_snap_ram1`` clock pin leads the latest register by
0.571 ns and ``u_fft_buf0`` by 0.556 ns, against the 0.5 ns that the tree
stage plans, which 4.0 met (-0.215 to -0.463 ns). The record stream's
output stage lies -0.011 to +0.027 ns from the mean arrival (``make
port-offsets``), and the update offer comes at cycle 23 with the
pending-set write in cycle 24, against 28 (``make update-offer-check``).

The project's checks on the final layout all passed: scan shift through 32
chains, the OCC benches at 6.667 and 7.518 ns, four-state reset, capture
of the core, smp and ring domains with the bank check, the status run,
target check and utilization (57.33%), the reset crossing and
capture-enable checks, the STATUS proof and its bad copy, every gating
proof with its bad copies, the context's bounded checks and the duty of
every gate.

7 Not checked
=============

- The core reset's crossings stay open in sign-off's crossing check as a
  tool item; the project's own check stands in (section 3).
- Two SRAM clock pins lead the latest register by more than the planned
  0.5 ns (section 6). No layout run was made to recover them.
- The 4.1 layout has not been rebuilt from a clean checkout, so its
  digests are those of the working build alone.
- RTL simulation from a random start, which sign-off does not run, sees
  the RTL checks judge the first ``clk_core`` edge before the core reset
  has taken effect, because a random reset flop reads 1.
- The schedule bench's withdraw run sweeps about -1,000 to +500 ns around
  the nominal load and finds the hazard window with its fine stage; its
  "never loads" is checked for about 10 µs after each clear.
