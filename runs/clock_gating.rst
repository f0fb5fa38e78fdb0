..
   ==========================================================================
   clock_gating.rst
   Banks, proofs and the testbench of release 2.0
   ==========================================================================

=====================
Clock gating of 2.0
=====================

1 Change
========

Commit 9b7a347 puts 63 gates (``olr_clock_gate``) in front of banks of
``clk_core`` registers in seven units, chosen from the power of the 1.1
layout (*Power of release 1.1 by unit*). The banks, their enables and
their duty are listed in *olr specification*, section 2.6. Synthesis of
the gated RTL gives the figures below, against the 1.1 RTL of commit
1ba0b48.

======================  ==========  ==========
Synthesis               1.1         2.0
======================  ==========  ==========
Cells                   59,345      54,359
Registers               10,346      10,359
Clock gates             6 (OCCs)    69
Gated registers         0           5,923
Starting utilization    52.00%      50.91%
======================  ==========  ==========

The hold branches of the enable multiplexers went away, so synthesis gives
5,000 fewer cells. Thirteen registers were added for the enables: eight
flags in the resampler that say which stage may move, and a five-bit
count in the FFT that keeps the twiddle pipeline's gate open for five
cycles after each transform and after reset. The outline is that of 1.1,
so the starting utilization is 50.91% in place of 52%.

2 Proofs
========

Each unit has a make fragment in ``tests/gating``. The hold proof of each
bank is run on the 1.1 RTL, taken from commit 1ba0b48 at run time: a
checker bound into the 1.1 module asserts that in a cycle with the bank's
enable low every register of the bank keeps its value (k-induction). The
gated unit is then compared with its 1.1 form in a miter, with the kit gate
replaced by a latch-and-AND model and every output and register compared.
Each fragment has bad copies that must be refused. The whole set took
451 s with three jobs (``make -j 3 gating-proofs gating-proofs-bad``).

==========  ==============  =====================================  ===============================
Unit        Hold proofs     Against 1.1                            Bad copies
==========  ==============  =====================================  ===============================
context     10 banks, PASS  miter PASS, 393 s                      10 banks and the miter refused
estimator   8 banks, PASS   miter PASS, about 230 s                2 refused with a trace
FFT         9 banks, PASS   miter PASS                             2 refused with a trace
recorder    6 banks, PASS   miter PASS                             2 refused with a trace
resampler   17 banks, PASS  400,000 cycles from reset, equal       3 refused with a trace, the
                                                                   comparison refused its bad copy
decimator   4 banks, PASS   miter PASS                             2 refused with a trace
NCO         3 banks, PASS   miter PASS                             2 refused with a trace
==========  ==============  =====================================  ===============================

The resampler miter did not finish. Its base case passed, but induction
was still open after 15 minutes in three tries (two solvers, depths 2 and
4), so the resampler is compared with its 1.1 form over 400,000 cycles of
random input from reset, with one reset in mid-traffic and 61,880 valid
outputs, every output compared in every cycle.

The proofs rest on three choices that are listed here. Out-of-range reads
of the 1.1 RTL (the context's slot data between rounds, reads past the last
lander) are tied to zero, as the simulator gives them. The FFT miter
replaces each product by the concatenation of its operands, which is
one-to-one, because the solver did not finish with the multipliers. In the
context, nine of the ten bad banks and the bad miter fail their induction
step on the hold assertion and only ``window`` gives a trace from reset, so
those nine show that the proof does not go through, not a reachable miss.

3 Testbench
===========

The locked testbench passed 18 of 18 on the gated RTL (``signoff run
signoff/olr.toml --only bench``), with the same figures as 1.1: 2,104
transform cycles, an update latency of 23 cycles and no lost sample. Its
runs took 46 s against 24 s for 1.1, because the simulator schedules the
gated clocks apart.

The first bench runs failed ``bitexact`` with "lander 2 records match no
model sequence" as soon as any unit had gates, even the estimator, whose
banks never open in that run. The first differing register was the
resampler's ``h2_i`` at 198,168 ns: 0x3ffff3 against 0x00001c. The
simulator had copied the first Horner stage into the code of the gated
clocks and there sign-extended the 16-bit ``mu`` of ``{1'b0, mu}``, so
every ``mu`` of 0.5 or more came out wrong, and only lander 2 had one in
that run. The same build passed with the simulator's function inlining
off. The RTL now widens ``mu`` before the sign cast, which means the same,
and the bench passed.

4 Placement and freeze
======================

The gated netlist placed with a ``clk_core`` setup slack of +0.302 ns at
the slow corner on the flow's estimate (stage ``3_3_detail_place``), and
hold is repaired after the tree. The RTL is frozen at commit 9b7a347,
since the gated RTL passes the testbench and its placement is within 5% of
the period. Later RTL changes need a reason from a report, a review or a
failing test.

A first placement with only the context, recorder, estimator and FFT gated
read -1.140 ns on the recorder's log write address, through a two-input
NAND with 1.6 ns of delay on a long net. It was routed to the end as a
trial (``build/exp1``): the tree stage and routing repaired it to +0.138 ns
at the flow's final report, and sign-off slack passed 57 of 57 items.
