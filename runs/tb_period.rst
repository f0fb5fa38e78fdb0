..
   ==========================================================================
   tb_period.rst
   Locked testbench at 6.667 ns and its revision
   ==========================================================================

================================
Testbench at the 150 MHz period
================================

1 Runs
======

Release 3.0 signs off one layout at two core periods, 7.518 ns (``olr``)
and 6.667 ns (``olr150``), and sign-off runs every bench run at the period
of its configuration (the architecture plan, section 10). Before any RTL
change the locked testbench ran on the 2.0 RTL at both periods, and then
the revision of ``tests/tb_period/olr_tb.patch`` ran on an export of the
same tree. The RTL and the bench of 45db9b4, where the locked runs were
made, equal those of 4dd34d7, which was exported for the revision.

Sign-off runs the twelve runs of the design description in its bench
group, and the three extra benches (capture, status and the lander path
bench) only in its coverage and mutants groups, so those ran with
``--only coverage``. The table gives every run used below. All were made
on 2026-12-23, in a run folder outside the checkout (``…`` below), with
four jobs.

=====================  ============  ===========  =================================
Folder                 Bench         Period (ns)  Groups
=====================  ============  ===========  =================================
locked133              locked        7.518        design, bench
locked150              locked        6.667        design, bench
locked133cov           locked        7.518        coverage
locked150cov           locked        6.667        coverage
mk/olr150              revised       6.667        design, bench (``make tb-period``)
final/rev133           revised       7.518        design, bench
final/rev150cov        revised       6.667        coverage
final/rev133cov        revised       7.518        coverage
final/rev133faults     revised       7.518        faults
out/rev150faults       revised       6.667        faults
out/locked133mut       locked        7.518        mutants
out/rev133mut          revised       7.518        mutants
final/rev150mut        revised       6.667        mutants
=====================  ============  ===========  =================================

The locked runs were started in the checkout, the others in exported trees
(``scratch`` with the patch, ``scratch-locked`` without it):

.. code-block:: text

   signoff run signoff/olr150.toml --only design,bench --out …/locked150 -j 4
   signoff run signoff/olr.toml --only coverage --out …/locked133cov -j 4
   make -f tests/tb_period/tb_period.mk tb-period TB_PERIOD_BUILD=…/mk
   signoff run signoff/olr.toml --only mutants --out …/out/rev133mut -j 4

2 Locked bench at 6.667 ns
==========================

Two of the 15 runs fail at 6.667 ns, and all pass at 7.518 ns.

The stall run counts output periods of 532 cycles, which is 4 µs only at
7.518 ns. It holds ``rec_ready`` low for 670 µs (100,495 cycles) and then
requires 3 x (100,495 / 532 + 1) = 567 held records. Three landers produce
about 504 records in 670 µs, and the run held 507, the same number as at
7.518 ns, where it requires 504.

.. code-block:: text

   NOTE  219732000 ns: rec_ready low for 670 us (100495 cycles, limit 89116 cycles at 3 landers)
   NOTE  893225000 ns: 507 records held at the release
   ERROR 893225000 ns: only 507 records held, the hold started at a harmless phase

The gapstall run ends by comparing the inputs processed since the epoch
with the outputs of lander 0. It counted the outputs after its read of
``INPUT_INDEX`` had returned, about 950 ns after the access point, so a
record that arrived meanwhile made the count run up to 7 inputs ahead of
the index. Whether that happens depends on where the read falls against
the lander's 32-input output grid, and that follows from the run's waits
in core cycles (sample resets 200 to 240 cycles apart, 3,000 cycles of
FIFO fill and 8,000 of catch-up), which are 11% shorter in time at
6.667 ns. On a build of the bench outside sign-off, the locked check
failed in the same way at 7.518 ns with the reset spacing scaled by 0.95
(3,295 inputs for 103 outputs).

.. code-block:: text

   NOTE  753778000 ns: stall: data resumed at 5382, 16 words from the FIFO, then a gap of 204 from 5398
   NOTE  757248000 ns: 3006 inputs processed, lander 0 at output 93
   ERROR 757248000 ns: 3006 inputs processed but lander 0 has given 94 outputs

The other counts that stand for a time pass at 6.667 ns by margin. The
status run allows 27 cycles for the node's ready synchroniser, four ring
cycles at 7.518 ns but 30 cycles at 6.667 ns, and saw errors up to 47 and
done from 48 cycles against its limit of 60. The capture run's backlog of
6,000 cycles, the sample reset spacing of the logfull and logwait runs and
the wait for the GAP record of the resets run all pass. The stale limit of
the resets run and the long hold of the stall run were already derived
from the period. The acknowledge sweep of the resets run is given in ns
but looks for a core edge, which moved from about 71 ns to 63 ns inside
its window of 45 to 105 ns (sine table 42 done and 18 error, against 34
and 26).

3 Revision
==========

The patch takes every count that stands for a time from ``+period_ns``.
The output period, the microsecond and the node's four ring cycles become
times (4,000 ns, 1,000 ns and 200 ns). The waits that follow the sample
clock keep the time that they lasted at 7.518 ns. The gapstall run counts
lander 0's outputs before its read of ``INPUT_INDEX``. Each changed count
and the reason for the changed check are given in *Testbench revision that
follows the core period*, sections 3 and 4. The patch in the runs below
has the sha256 ae8139abf808d40af6b050ee9d0cf9aa731da1232edadfe084573dfe5dea04f3.

4 Results
=========

4.1 Runs
--------

The table gives the verdict and the deciding figure of every run. The
workload run gives the same figures in all four columns (fft_cycles 2,104,
update_latency_cycles 23, lost_samples 0, update_offset_spread 0). The
locked columns come from locked133, locked133cov, locked150 and
locked150cov, the revised ones from final/rev133, final/rev133cov,
mk/olr150 and final/rev150cov.

=============  =================  =================  =================  =================
Run            Locked 7.518 ns    Locked 6.667 ns    Revised 7.518 ns   Revised 6.667 ns
=============  =================  =================  =================  =================
workload       pass               pass               pass               pass
resets         pass, 34/26        pass, 42/18        pass, 34/26        pass, 41/19
ring           pass               pass               pass               pass
stall          pass, 507 >= 504   fail, 507 < 567    pass, 507 >= 504   pass, 507 >= 504
epoch_window   pass               pass               pass               pass
resample       pass               pass               pass               pass
bitexact       pass               pass               pass               pass
reset4         pass               pass               pass               pass
logfull        pass               pass               pass               pass
logwait        pass               pass               pass               pass
gapstall       pass, 3,479/108    fail, 3,006/94     pass, 3,479/108    pass, 3,485/108
residual       pass               pass               pass               pass
capture        pass               pass               pass               pass
status         pass, 46/46        pass, 47/48        pass, 46/46        pass, 47/48
lander path    pass               pass               pass               pass
=============  =================  =================  =================  =================

The resets figures are the done and error answers of the sine table
sweep, the gapstall figures the inputs processed and the outputs counted,
and the status figures the last error and the first done after a core
reset, in core cycles. At 7.518 ns every log of the revised bench equals
the locked one line for line, apart from the simulator's closing lines.

4.2 Faults
----------

Every planted fault is caught with the revision at both periods.

===================  ====================  ====================
Fault                Run at 7.518 ns       Run at 6.667 ns
===================  ====================  ====================
twiddle_bit          residual              residual
sample_q_load        workload              bitexact
ack_core_reset       resets                resets
update_slot_index    logwait               logwait
gate_enable_miss     stall                 stall
===================  ====================  ====================

4.3 Mutants
-----------

The mutant draw of ``olr`` was run with the locked and with the revised
bench. Both catch the same mutants, as follows.

=============  ==================  ==================
Draw           Locked 7.518 ns     Revised 7.518 ns
=============  ==================  ==================
All modules    28 of 30            28 of 30
Control        17 of 20            17 of 20
=============  ==================  ==================

In both, two mutants of the full draw were proved equivalent and one was
set aside. Each of the 53 mutants has the same verdict and is caught by
the same run, so the revision loses none. The survivors are the same five
(3, 27, 93, 97 and 103). The draw of ``olr150`` with the revision, in
final/rev150mut, holds the same 53 mutants and catches 28 of 30 and 17 of
20, each mutant by the same run as at 7.518 ns.

5 Not run and open
==================

No gate-level run of the revision was made, and the power workload at
6.667 ns was not measured. The mutant draw of ``olr150`` was not run with
the locked bench, whose runs fail there.

The stall run passes at 6.667 ns with 507 held records against the 504
required, a margin of three records, as at 7.518 ns. The gapstall margin
is 29 inputs of the 40 allowed at 6.667 ns and 23 at 7.518 ns.

The specification, section 5.2, still states the ready-low time with
P = 532 core cycles and in microseconds at 133 MHz. At 6.667 ns P is 600
cycles and T is 100,540 cycles, which is also 670 µs.
