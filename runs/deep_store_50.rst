..
   ==========================================================================
   deep_store_50.rst
   Deep-store derivative, first step: RTL, bench, proofs, routed trial
   ==========================================================================

==================================================
Deep-store derivative: RTL, testbench and trial
==================================================

1 Design
========

Release 5.0 grows the snapshot store from 512 to 2,048 words in two
RM_IHPSG13_1P_1024x64_c2_bm_bist macros (*olr open-loop recording
receiver*, section 5.7). The store size is the define ``OLR_STORE_WORDS``
of the design description (``design_d.json``, ``design_d150.json``), and the
derivative is signed off as ``olrd`` and ``olrd150``. The RTL of commit
``a4b2c3c`` holds both sizes. The figures below were made on 2026-12-24.

The deep macro takes one operation in two cycles. Its wrapper gates
``A_MEN`` with a flop that records the last edge's operation and loads its
read data register only two edges after a read with no operation between.
The recorder sends a sample write first and holds a write for one cycle
when its macro is busy, issues no read to a macro that a write needs, and
returns every read, log or store, at the fifth edge after its issue, so
the output queue has six entries. The constraints time the deep macros'
data out over two cycles (``constraints/olr_deep_store.sdc``).

2 The 512-word configuration
============================

``make store512-equivalence`` synthesizes today's RTL without the define
and proves the netlist equal to a reference read from the RTL of the
released commit ``33c306e``. It passed in 39 s (EQUIVALENT, exit 0). Its
bad twin, ``make store512-equivalence-fail``, plants another SAMPLE type
code into the reference and requires exit 1. A first bad twin with a
changed hysteresis ended undecided after 850 s (exit 2), so it was replaced
by one that the checker decides.

The locked testbench passes all twelve runs on the 512-word RTL
(``signoff run signoff/olr.toml --only design,bench``: design 14 of 14,
bench 18 of 18). CI runs it at both grades as ``signoff-design-512``.

3 Testbench revision
====================

The derivative's bench ``tb/olrd_tb.sv`` is the locked ``tb/olr_tb.sv``
with ``tests/tb_deep/olrd_tb.patch`` applied. Every changed line and its
source section are listed in ``tests/tb_deep/changes.rst``, and ``make
tb-deep-patch-check`` requires that the patch gives the bench exactly
(its bad twin edits one value of the bench).

=================================  ================================================================
File                               sha256
=================================  ================================================================
``tb/olr_tb.sv`` (locked)          90351d68fd71b655deccb340443cb1116de4f39f8f914fc0f63e5b3620bb2855
``tests/tb_deep/olrd_tb.patch``    ea8249dcb4cdda4026b4a85be1ff715bce5de969781cf1726ef4477a813acd8d
``tb/olrd_tb.sv`` (applied)        d5d1bd0d7a6619bc682842dc9810e81688c84622e8f15c51f1ab9d597c4d2671
``tb/models/rm_1p_1024x64.sv``     d88bf03da48b9ab28bac18e733bea3286d6caa7ac4f2fd9176e489032baa9d41
=================================  ================================================================

The stall run holds ``rec_ready`` low for 2,710 µs (360,469 cycles at
7.518 ns, 406,480 at 6.667 ns), releases it for the drain time of 2,500
cycles and holds it again, then requires every held record to leave and
no sample to be lost before it prints ``FIGURE stall_hold_us 2710``. Its
overflow part holds for twice the store, releases for 960 cycles (less than
the hysteresis frees), holds again and checks the one OVERFLOW record and
every SAMPLE index through the recovery. The deep macro's model drives its
data out unknown (in Verilator, the complement of the word) until the edge
after each operation and fails on two operations at consecutive edges.

The runs took the wall times below on the deep RTL, in Verilator, with the
machine loaded. All passed at both periods. The twelve design runs take
45 to 47 s, over the 40 s that sign-off asks for, and the stall run is 14
to 18 s of it. The runs on the synthesized netlist were not timed.

============  ============  ============
Run           7.518 ns (s)  6.667 ns (s)
============  ============  ============
workload      9.19          8.80
resets        2.12          2.07
ring          1.80          1.57
stall         15.79         15.11
epoch_window  4.30          4.18
resample      1.12          1.04
bitexact      0.94          1.06
reset4        0.53          0.55
logfull       2.68          1.95
logwait       3.69          4.19
gapstall      1.03          1.15
residual      3.54          3.47
capture       0.47          0.32
status        3.64          2.71
============  ============  ============

Each new check was seen to fail on a broken copy: read data loaded one
edge early, the old ID, a write sent to a busy macro, a drain that never
yields, a drain at half rate, hysteresis at 512 and 2,048 words, an
OVERFLOW record at every loss, a bench hold of 2,720 µs, and the revision
on the 512-word RTL.

4 Proofs and planted faults
===========================

``make deep-proofs`` and ``make deep-proofs-bad`` (``tests/deep``) take
about 25 s together. Every proof passes and every bad copy fails with a
trace.

=====================  ===========================================================  =========================
Proof                  Property                                                     Bad copies, failing step
=====================  ===========================================================  =========================
``wrapper``            From an arbitrary start: the macro never sees ``A_MEN`` at   gate removed: step 1;
                       two consecutive edges, and the read data register changes    load one edge early:
                       only two edges after a read with no operation between        step 3
                       (k-induction, depth 4)
``recorder``           No deep macro requested in the cycle after a request, one    wrap: step 20 after a
                       read per cycle, every return at the fifth edge with the      seeded run to address
                       right word (k-induction, depth 8)                            2,047; release: step 29;
                                                                                    short log read: step 7
=====================  ===========================================================  =========================

The wrap and release bad copies pass a bounded search from reset of 100
and 200 steps, as DR6-6 expects, and are found from a state that a fixed
run from reset reaches (a seed), with free inputs after it. At the release
the pointers have the same parity, so a sample can never find its macro
busy there, and the release bad copy removes the read's yield to the write
in that cycle instead. It is caught by the return check, not the slot
check. The proofs hold the clock gates open, so a wrong enable of the
``return`` gate is not covered by them.

The planted faults ``tb/faults/deep_early_read.patch``,
``deep_drain_no_yield.patch`` and ``deep_log_short.patch`` are each caught
by the derivative's bench at both periods with the RTL assertions off
(early read: ten runs, first error "LOG record for lander 7"; no yield:
stall; short log read: stall, "OVERFLOW count differs from the samples
missing"), and by the RTL's own assertions first when they are on.

5 Trial synthesis and outline
=============================

Synthesis of the RTL of ``a4b2c3c`` with the define gave 57,381 cells and
10,508 registers (1,924,267 µm² with macros). The floorplan takes
973,141 µm² of cells and 933,944 µm² of macros, and the block's rule gives
the outline below at exactly 52.00% starting utilization (``make
VARIANT=deep check-targets``, which prints the snapshot macros beside the
requirements' two 256x64 SRAMs; ``make check-targets-deep-fail`` refuses a
floorplan with the 4.0 store at 57.45%).

=========  ===========================  ===========
Outline    Size (µm)                    Area (µm²)
=========  ===========================  ===========
Core       2,343.36 × 1,564.92          3,667,172
Die        2,363.52 × 1,587.60          3,752,324
=========  ===========================  ===========

The die is 21% above 3.0's 3,090,051 µm², as the plan estimated.

6 Routed trial at 150 MHz
=========================

The trial follows plan 12.2: the recorder column (``u_log_ram``,
``u_snap_ram1``, ``u_snap_ram0``) in the east above the record pins, the
FFT buffers north-west, the table and schedule SRAMs south. Channels stay
at 120 µm. The corridor east of the column was narrowed from 110 to 60 µm,
because at 110 µm it used at most 15% of its Metal4 tracks (29% at 60 µm,
channel mouths at or below 33%). The free area is 2.2725 mm², the cells
outside the channels take 1.1293 mm² of it (49.7%), the least target is
0.55 and the trial ran at 0.70 with every keep-out empty. Global routing
ended with no overflowing edge, and the routed layout has no router or
antenna violation. Every west, ring, test and scan pin is at its 3.0
offset and layer (115 pins); the 66 ``rec_*`` pins moved with the east
edge. The placed netlist is equal to the RTL with the define (``make
VARIANT=deep equivalence``).

.. image:: deep_trial_50.png
   :width: 600

The trial was read with sign-off's extraction (``signoff run
signoff/olrd150.toml --only slack,clocks,routing``: SIGNOFF PARTIAL, all
three groups passed) and with the project's clock report on that
extraction (``make VARIANT=deep clock-report-signoff``). It gives setup
+0.271 ns and hold +0.048 ns over every mode and corner, with 3.752 m of
wire. The flow's own figures were +0.127 and +0.053 ns.

The clock report gives the insertion and skew below, in ns. clk_core
misses the line of 2.60 ns in capture mode at the slow corner by
0.014 ns. clk_smp and every func row are within it.

=======  ======  ==========  =====  =========  ====  ========  =========
Mode     Corner  Clock       Sinks  Insertion  Skew  Register  SRAM lead
=======  ======  ==========  =====  =========  ====  ========  =========
func     slow    clk_core    8,676  2.295      0.516 0.219     0.428
func     slow    clk_smp     1,421  2.125      0.041 0.041
capture  slow    clk_core    8,676  2.614      0.516 0.219     0.428
capture  slow    clk_smp     1,421  2.447      0.041 0.041
shift    slow    clk_shift   10,488 2.760      0.516 0.219     0.415
func     fast    clk_core    8,676  1.053      0.219 0.115     0.169
capture  fast    clk_core    8,676  1.184      0.219 0.115     0.169
=======  ======  ==========  =====  =========  ====  ========  =========

Capture adds 0.319 ns over func on clk_core (2.614 against 2.295), the
OCC's capture leg, as on 3.0 and 4.0. clk_shift reads 2.760 ns in shift
mode and is reported, not held to the limit (specification, section 9.1).
The SRAM clock pins arrive 0.184 to 0.516 ns before the latest register
at the slow corner. ``u_snap_ram1`` reads -0.516 ns against the planned
earliest offset of -0.500 ns, so it lies 0.016 ns outside the arrival
window of the plan's section 11.3 on sign-off's extraction. The clock
report's slack tables use the mode SDCs without the deep read exception
and so read the deep read paths single-cycle (capture slow -1.567 ns);
with the exception sign-off's worst setup is +0.271 ns.

7 Not run or open
=================

- The 2.60 ns line is missed by 0.014 ns on clk_core in capture. No
  recovery trial in the tree was run, so the RTL freeze is not declared.
  The first candidate is the OCC's capture leg (0.319 ns).
- Slack by class against 3.0 and 4.0, hold buffers by class, the worst
  hold endpoints by class (R7-3), the skew split of the context paths
  (R7-2) and the tap-tree report (R7-5, ``make tap-trees``) were not run
  on the trial.
- The gating proofs and the gate duty were not run on the deep build (its
  ``return`` bank is new).
- The runs on the synthesized netlist were not timed.
- The derivative's mutant draw catches 27 of 30 over all modules and 17 of
  20 in control logic at both grades (CI of ``5da89ce``, 1,215 s). Bit 9
  of ``u_recorder.store_used`` stuck at 1 in the hysteresis compare
  survives; no test for it was written yet, and it stands as a miss.
