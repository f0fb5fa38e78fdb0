..
   ==========================================================================
   trial_bank_centre.rst
   Clock gates at the centre of their banks
   ==========================================================================

==========================================
Clock gates at the centre of their banks
==========================================

1 Change
========

The tree stage creates each bank buffer at the place of its clock gate,
where global placement left the gate among the logic of its enable. The
trial moved the gate and its bank buffer to the mean place of the bank's
register clock pins before the gate spine was built, so that each bank
tree starts at the centre of its registers (architecture plan, part 10.5,
clock wire and power). Nothing else changed. No gate was cloned, because
the gate spine holds 63 of its 64 gates in one level, and a second level
takes away the gates' lead over the taps.

2 Runs
======

Each pair of builds started from the same placed database and differs only
in the tree stage. The figures of the flow are those of the clock report
(flow extraction, 150 MHz constraints). Sign-off figures come from
``signoff run signoff/olr150.toml --only slack,electrical,clocks``, and
power from ``--only power``. All runs were made on 2026-12-23 in folders
outside the checkout.

The table gives the three pairs. Pair A has an earlier form of the scan
order along the leaf trees, pair B the tree of commit 9f692be (wire RC of
the routes, both OCC test muxes held in the flow constraints), and pair C
that of commit 22d70c6 (only the core OCC's mux held, so synthesis and
placement differ from pair B).

=======================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                                   A, as is    A, centred  B, as is    B, centred  C, as is    C, centred
=======================================  ==========  ==========  ==========  ==========  ==========  ==========
Clock wire (mm)                          370.6       358.4       365.8       353.4       370.7       366.0
Hold buffers                             1,056       955         871         944         1,165       1,277
Insertion, clk_core capture slow (ns)    2.510       2.491       2.590       2.514       2.726       2.817
Register skew, func fast (ns)            0.177       0.176       0.196       0.182       0.144       0.160
Setup, func slow, flow (ns)              +0.445      +0.208      +0.493      +0.324      +0.333      +0.292
Setup, func slow, sign-off (ns)          not run     not run     +0.435      +0.257      not run     not run
Clock power at 150 MHz (mW)              20.991      20.425      not run     not run     not run     not run
Total power at 150 MHz (mW)              47.710      47.128      not run     not run     not run     not run
=======================================  ==========  ==========  ==========  ==========  ==========  ==========

3 Result
========

Centring the gates saves 5 to 12 mm of the 370 mm of clock wire and
0.57 mW of clock power (1.2% of the total), as the plan expected from the
17.4 mm that gate placement could account for. It cost setup in every pair
(0.04 to 0.24 ns at the flow, 0.18 ns at sign-off in pair B), raised the
hold buffers in two pairs of three, and in pair C it took insertion further
over 2.7 ns, because the late bank of the resampler's first stage ended
later still (2.346 ns against 2.281 ns at the tree stage). Balancing pads
every group to the latest one, so a gate moved away from its enable logic
and a bank tree that starts in the middle of a spread bank gain nothing
where that bank sets the insertion.

The change was not kept. Power at 150 MHz is 47 mW against the goal of
55.7 mW, so the 0.57 mW is not needed, while the setup and insertion
margins are. The late bank is handled instead by moving its gate to the
trunk end, which the run record *Closure at 150 MHz* describes.

4 Not run
=========

Power was measured on pair A only, and sign-off timing on pair B only. The
spread of a bank's registers was not changed at placement: the banks
follow the RTL's units, and the widest (800 to 1,150 um) are those whose
registers feed logic all over the core.
