==============================
olr release notes
==============================

1  Release 4.1
==============

1.1  Change
-----------

Release 4.1 is release 4.0 with three defects of the RTL and one flow
constraint repaired (*Repairs of release 4.1*). The function otherwise, the
register interface (ID 0x4F4C5202), the clocks and modes, the outline,
pins and macro places, and every target are those of 4.0, at both grades.

- A lander with no epoch load since the core reset no longer holds up the
  fill turn, so the other landers' transforms and updates go on
  (*olr specification*, sections 3.1 and 3.8).
- A write of 0 to word 7 of a set that is answered done withdraws the set
  even while the loader's poll of that word is in flight (*olr
  specification*, section 3.4; *olr interface*, section 6).
- The core reset is applied at the first ``clk_core`` edge after
  ``rst_core_n`` falls and released at the third edge after it rises, so
  a register or table write and its acknowledge take the same edge or
  neither. ``rec_valid`` falls with the pin. ``clk_core`` must run while
  ``rst_core_n`` is low (*olr specification*, section 2.2; *olr
  integration notes*, section 7).
- The flow constraints time the capture-enable bits into the OCC
  sequences, on a generated clock of their own.

Pins, outline, macro places and supply stripes are those of 4.0. A chip
that integrates 4.0 takes the 4.1 netlist, chain order and clock latencies
(*olr integration notes*, section 3.1); the abstract and timing views of
4.1 come from ``make views`` on this layout, and pass ``make views-check``.

1.2  Figures
------------

The figures come from ``make signoff-record`` on the layout of commit
``cbcc246`` (final DEF sha256 ``e9fa6df8e777…``, GDS sha256
``6498aa5620bf…``) with the configurations of ``01afa29``, which gave
**SIGNOFF PASS** for ``olrc150`` (30 checks passed) and **SIGNOFF PASS** for ``olrc`` (30 checks passed),
with frozen, rebuilt, levels and record not applicable, and from the
project's checks on its final netlist (*Repairs of release 4.1*). The table
compares them with 4.0.

==========================================  ================  ================  ================  ================
Figure                                      4.0 at 133 MHz    4.0 at 150 MHz    4.1 at 133 MHz    4.1 at 150 MHz
==========================================  ================  ================  ================  ================
Setup slack, every mode, slow               +1.096 ns         +0.271 ns         +1.005 ns          +0.180 ns
Hold slack, every mode, fast                +0.025 ns         +0.025 ns         +0.056 ns           +0.056 ns
Power, sustained workload, typical corner   43.79 mW          47.41 mW          45.12 mW          48.92 mW
``clk_core`` insertion, capture, slow       2.449 ns          2.449 ns          2.641 ns          2.641 ns
Skew, every sink, worst domain and mode     0.463 ns          0.463 ns          0.571 ns          0.571 ns
Hold buffers                                943               943               938               938
==========================================  ================  ================  ================  ================

1.3  Listed misses and limits of the checks
-------------------------------------------

- The core reset's crossings into the acknowledge and the table SRAMs are
  listed for sign-off's crossing check (``signoff/olrc150_resets.toml``),
  which cannot see them and leaves them open as a tool item; the project's
  reset crossing check stands in.
- ``u_snap_ram1`` and ``u_fft_buf0`` see the clock 0.571 and 0.556 ns ahead
  of the latest register, past the 0.5 ns that the tree stage plans and
  inside sign-off's skew limit.
- The layout was not rebuilt from a clean checkout of the release commit.
- The misses and limits of 4.0 (section 2.3) stand.

2  Release 4.0
==============

2.1  Change
-----------

Release 4.0 is the compact derivative of release 3.0, for a chip whose
floorplan leaves the receiver a 3:2 slot of at most 2,781,045 µm², 90% of
the 3.0 die. The function, RTL (frozen at the 2.0 freeze, commit
9b7a347), register interface (ID 0x4F4C5202), testbench, clocks and modes
are those of 3.0, and so is every timing, clock, port, test, throughput,
power and IR target, at both grades on one layout. The layout is signed
off as ``olrc150`` (clk_core 6.667 ns, setup uncertainty 0.200 ns) and as
``olrc`` (7.518 ns, 0.226 ns); the top module stays ``olr``.

The outline departs from the block's own rule. The specification asks for
a 3:2 outline at 52% starting utilization, which 3.0 meets and which no
netlist of this RTL meets in the slot. The 4.0 die is 2,043.36 x
1,360.80 µm (2,780,605 µm²) with a core of 2,023.20 x 1,338.12 µm, at
57.32% starting utilization. Release 3.0 stays buildable from its
signed-off commit (``make release-3.0``) for a chip that keeps its outline.

- Every west pin, the ring and test pins and the scan row keep their 3.0
  offsets from the south-west corner and their layers. The record stream
  keeps its order, pitch and layer on the east edge, 39.84 µm lower. The
  macros keep their neighbours, orientations and channels; the north and
  east macros move with the outline (*Floorplan of the compact
  derivative*).
- Global placement runs at a density derived from the free area, and
  every keep-out is empty after it.
- Each SRAM clock pin is built to a planned arrival, no earlier than the
  latest register of its domain less 0.5 ns at the slow corner, and the
  SRAM output registers stay at their pins through the last legalizing
  (*Closure of the compact derivative*).
- Every latency in core cycles is that of 3.0; the interface document,
  section 10, gives them in ns at both grades.

A chip that floorplanned 3.0 must take the new outline, the east pins,
the supply stripes and the 4.0 views, chain files and clock latencies.

2.2  Figures
------------

The figures come from ``make signoff-record`` on the layout of commit
``d071874`` (final DEF sha256 ``2565b52b568a…``), which gave SIGNOFF PASS
for ``olrc150`` and for ``olrc`` (30 checks passed each, with frozen,
rebuilt, levels and record not applicable), and from the project's checks
on its final netlist (*Closure of the compact derivative*). Insertion and
skew come from the clock report on sign-off's extraction, and coverage
(97.1%, 95.6%), mutants (28/30, 17/20) and planted faults (5 of 5) are
those of both runs. ``make signoff`` in a clean checkout of commit 33c306e (the layout of
d071874 with the record of both grades) rebuilt the layout to GDS, with the
final DEF sha256 ``2565b52b568ac95f…`` and GDS sha256
``c75212943c75fa67…`` both equal to those of the working build, and gave
**SIGNOFF PASS olrc150** and **SIGNOFF PASS olrc**, 31 checks passed each
(lock and record included; frozen, rebuilt and levels not applicable).
Every project check that followed passed: port offsets and the update
offer check of both runs, scan shift through 32 chains, OCC 15 cases at
6.667 and 7.518 ns, four-state reset, capture of core, smp and ring with
the bank check, the status run on the final netlist, target check and
utilization, the STATUS proof and its bad copy, every gating proof with its
bad copies, the context's bounded checks and the duty of every gate, in
103 minutes, exit 0 (*Sign-off report excerpts of 4.0*).

==========================================  ================  ================  ================  ================
Figure                                      3.0 at 133 MHz    3.0 at 150 MHz    4.0 at 133 MHz    4.0 at 150 MHz
==========================================  ================  ================  ================  ================
Die area                                    3,090,050 µm²     3,090,050 µm²     2,780,605 µm²     2,780,605 µm²
Starting utilization                        51.51%            51.51%            57.32%            57.32%
Setup slack, every mode, slow               +1.073 ns         +0.248 ns         +1.096 ns             +0.271 ns
Hold slack, every mode, fast                +0.044 ns         +0.044 ns         +0.025 ns           +0.025 ns
Power, sustained workload, typical corner   43.48 mW          47.07 mW          43.79 mW         47.41 mW
Clock power                                 18.43 mW          20.37 mW          18.72 mW         20.68 mW
``clk_core`` insertion, capture, slow       2.520 ns          2.520 ns          2.449 ns          2.449 ns
Skew, every sink, worst domain and mode     0.434 ns          0.434 ns          0.463 ns          0.463 ns
``rec_ready`` setup, capture, slow          +1.216 ns         +0.391 ns         +1.438 ns          +0.613 ns
Placed cells                                70,553            70,553            70,521            70,521
Hold buffers                                992               992               943               943
Clock wire                                  369.7 mm          369.7 mm          335.7 mm          335.7 mm
Static IR drop                              0.28%             0.31%             0.26%                 0.29%
Shift power at 25 MHz                       45.87 mW          45.87 mW          45.86 mW          45.86 mW
==========================================  ================  ================  ================  ================

2.3  Listed misses and limits of the checks
-------------------------------------------

- Power is an estimate on typical views with typical-only SRAM models.
- The flow times ``rec_ready`` setup 0.27 to 0.29 ns worse than sign-off,
  for the cause given in 3.3; the port meets at both grades.
- The resampler is shown equal to its 1.1 form by comparison, one
  global-route edge stays over capacity under the allowance of 1.0, and the
  SRAMs are black boxes to DRC and LVS, as in 3.0.

3  Release 3.0
==============

3.1  Change
-----------

Release 3.0 is the 150 MHz grade of the ``olr`` receiver, for a chip whose
core oscillator runs at 150 MHz. It keeps the RTL, function and register
interface of release 2.0 (ID 0x4F4C5202) and its outline, pins, pin
layers, power grid and macro places, so the chip takes the 3.0 LEF in
place of the 2.0 one. One layout serves both grades: it is built at
150 MHz and signed off as ``olr150`` (clk_core 6.667 ns, setup uncertainty
0.200 ns) and as ``olr`` (7.518 ns, 0.226 ns).

- The RTL is that of 2.0, frozen at commit 9b7a347. The 2.0 netlist placed
  and treed at 150 MHz had +0.200 ns (*Placement and clock tree at
  150 MHz*), and the routed 3.0 layout closes every class without a new
  stage, so the model update keeps 23 cycles to the offer.
- The testbench is the revision that takes its cycle counts from the
  period (*Testbench at the 150 MHz period*), which is the locked bench.
- The layout is built at the 150 MHz constraints. The scan chains follow
  the leaf clock trees, the SRAM output registers stay at their pins, and
  the latest clock groups leave the trunk end, so insertion stays under
  2.7 ns (*Closure at 150 MHz*).
- Every latency in core cycles is that of 2.0; the interface document,
  section 10, gives them in ns at both grades.

The scan chains are new, so a tester program of 2.0 needs the 3.0 chain
files. The timing views come in one set for each grade.

3.2  Figures
------------

The figures come from ``make signoff-record`` on the layout of commit
``307cc39`` (final DEF sha256 ``d14c608c49ab…``), which gave SIGNOFF PASS
for ``olr150`` and for ``olr`` (30 checks passed each, with frozen,
rebuilt, levels and record not applicable), and from the project's checks
on its final netlist (*Closure at 150 MHz*). Insertion and skew come from
the clock report on sign-off's extraction (2.0: the flow's extraction),
and coverage (97.1%, 95.6%), mutants (28/30, 17/20) and planted faults
(5 of 5) are those of both runs. ``make signoff`` in a clean checkout of commit 5f863da (the layout of
307cc39 with the record of both grades) rebuilt the layout to GDS bit for
bit (final DEF sha256 ``d14c608c49ab…``) and gave **SIGNOFF PASS olr150**
and **SIGNOFF PASS olr**, 31 checks passed each (lock and record
included; frozen, rebuilt and levels not applicable). Every project check
that followed passed: port offsets and the update offer check of both
runs, scan shift through 32 chains, OCC 15 cases at 6.667 and 7.518 ns,
four-state reset, capture of core, smp and ring with the bank check, the
status run on the final netlist, target check and utilization, the STATUS
proof and its bad copy, every gating proof with its bad copies, the
context's bounded checks and the duty of every gate, in 97 minutes.

==========================================  ================  ================  ================
Figure                                      2.0 at 133 MHz    3.0 at 133 MHz    3.0 at 150 MHz
==========================================  ================  ================  ================
Setup slack, every mode, slow               +0.498 ns         +1.073 ns         +0.248 ns
Hold slack, every mode, fast                +0.052 ns         +0.044 ns         +0.044 ns
Power, sustained workload, typical corner   43.96 mW          43.48 mW          47.07 mW
Clock power                                 18.90 mW          18.43 mW          20.37 mW
``clk_core`` insertion, capture, slow       2.488 ns          2.520 ns          2.520 ns
Skew, every sink, worst domain and mode     0.425 ns          0.434 ns          0.434 ns
``rec_ready`` setup, capture, slow          not run           +1.216 ns         +0.391 ns
Placed cells                                68,925            70,553            70,553
Hold buffers                                1,354             992               992
Clock wire                                  378.6 mm          369.7 mm          369.7 mm
Static IR drop                              0.26%             0.28%             0.31%
Shift power at 25 MHz                       45.76 mW          45.87 mW          45.87 mW
==========================================  ================  ================  ================

3.3  Listed misses and limits of the checks
-------------------------------------------

- Power is an estimate on typical views with typical-only SRAM models.
- The SRAM clock lead is not set by the tree stage. It used 0.284 ns of a
  budget of 0.349 ns on the final layout and 0.461 ns on a trial layout.
- The output registers of ``u_snap_ram0`` drift up to 224.5 µm along their
  row in the last legalizing; their reads meet with +0.513 ns.
- The flow times ``rec_ready`` setup 0.20 to 0.28 ns worse than sign-off,
  because it clocks the port reference through the OCC path and the
  register through the mode multiplexer. Holding the OCC test-mux select
  in the flow hid capture-mode hold at the input ports and was taken out.
- The resampler is shown equal to its 1.1 form by comparison, one
  global-route edge stays over capacity under the allowance of 1.0, and the
  SRAMs are black boxes to DRC and LVS, as in 2.0.

4  Release 2.0
==============

4.1  Change
-----------

Release 2.0 is a re-spin of the ``olr`` receiver for power. It keeps the
function of release 1.1 (STATUS write-one-to-clear, ID 0x4F4C5202), the
register interface, the outline, pins and macro places, and every target
in func, shift and capture at both corners, and adds functional clock
gating (*olr specification*, section 2.6).

- 63 gates of the kit's latch-based cell, one for each bank of registers
  with one hold condition, hold 5,923 of the 8,527 ``clk_core`` registers in
  the context, NCO, resampler, decimator, FFT, estimator and recorder. Each
  enable was proved on the 1.1 RTL to hold its bank, and each gated unit
  was proved equal to its 1.1 form (the resampler by a comparison over
  400,000 cycles).
- The test enable of every gate is ``scan_en``, so every flop shifts in
  shift mode, and in capture the gates follow their enables.
- Each gate drives one strong buffer and its bank's tree, from a spine of
  its own at the trunk end. Gated and ungated sinks are padded to one
  arrival.

The LEF of 2.0 equals that of 1.1 in SIZE and every pin, and the seven
macros stand in the same places and orientations, so the chip takes 2.0 in
place of 1.1 without a floorplan change. The scan chains are new: a
tester program of 1.1 needs the 2.0 chain files. The RTL is frozen at
commit 9b7a347.

4.2  Figures
------------

``make signoff`` in a clean checkout of commit ``4ac8e22`` rebuilt the
layout of ``6f719bd`` bit for bit (final DEF sha256 ``3a8e00a59638…``) and
gave SIGNOFF PASS: 31 checks passed, record 19 of 19, goals 6 of 6, faults
5 of 5, with frozen, rebuilt and levels not applicable. The project's
checks on the final netlist, the gating proofs and the duty run passed in
the same run, in 80 minutes.

The figures come from the sign-off of the layout of commit ``6f719bd``
and the project's checks on its final netlist (*Closure of release 2.0*).

==========================================  ================  ================
Figure                                      1.1               2.0
==========================================  ================  ================
Power, sustained workload, typical corner   79.68 mW          43.96 mW
Macro power                                 0.171 mW          0.167 mW
Setup slack, every mode, slow               +0.163 ns         +0.498 ns
Hold slack, every mode, fast                +0.043 ns         +0.052 ns
``clk_core`` insertion, capture, slow       2.411 ns          2.488 ns
Skew, worst domain and mode                 0.248 ns          0.238 ns
Placed cells                                73,231            68,925
Clock cells and clock wire                  1,995, 258.3 mm   2,381, 378.6 mm
Static IR drop                              0.25%             0.26%
Coverage, lines and branches                97.2%, 96.3%      97.1%, 95.6%
Mutants, all and control                    28/30, 18/20      28/30, 17/20
==========================================  ================  ================

4.3  Listed misses and limits of the checks
-------------------------------------------

- The resampler's gated form is compared with its 1.1 form over 400,000
  cycles in the simulator, because its miter's induction did not finish.
- Nine of the ten bad bank copies of the context, and its bad miter, fail
  only their induction step, which shows that the proof does not hold for
  them, not a reachable miss. One bad copy gives a trace from reset.
- The simulator of the sign-off bench sign-extended one operand of the
  resampler once gated clocks moved that logic. The RTL writes the operand
  in a form it compiles right.
- Power is an estimate on typical views with typical-only SRAM models.
  Shift power, the trunk report and the hold class report were not rerun.
- One global-route edge stays over capacity under the allowance of 1.0, and
  the SRAMs are black boxes to DRC and LVS, as before.

5  Release 1.1
==============

5.1  Change
-----------

Release 1.1 changes two registers of the ``olr`` receiver (*olr interface*,
section 5) and is made as a metal-only ECO on the routed layout of release
1.0 (ECO ``status_w1c``, commit ``c5a0767``).

- STATUS is write-one-to-clear. A ring write to 0x0004 is answered done and
  clears each flag whose data bit is 1. A flag event in the cycle of its
  clear wins. In release 1.0 the flags held until a core reset, which also
  scrubs the schedule.
- ID reads 0x4F4C5202 (0x4F4C5201 in release 1.0).

Every other register, outcome and timing is unchanged. Inside the block the
sources of the three flags became one-cycle strobes, so that a cleared flag
is not set again by an event that has passed.

The RTL, testbench, constraints and flow of the release commit are those of
release 1.0, and ``make`` there rebuilds the 1.0 database. The RTL and
testbench changes are patches in ``eco/status_w1c`` of that commit, which
make applies to a copy. The LEF, pins, placement, clock tree and base layers
are those of release 1.0, so a chip that floorplanned 1.0 takes 1.1 without
change.

5.2  Masks
----------

The GDS of 1.0 and 1.1 were compared layer by layer
(``scripts/gds_masks.py``, ``make eco-masks``). The table lists the mask
layers that changed. No other layer differs.

==========================  =========================================
Layers                      Change
==========================  =========================================
Metal2, Metal3, Metal4,     wires of 44 rerouted nets
Metal5
Via1, Via2, Via3, Via4      vias of those nets
Metal1                      via landing pads only, no area changed
Activ, GatPoly, Cont,       none
implants, NWell
TopVia1, TopMetal1,         none
TopVia2, TopMetal2
==========================  =========================================

5.3  Figures
------------

``make signoff`` in a clean checkout of commit ``c5a0767`` rebuilt the 1.0
layout (final DEF sha256 ``566002109d68…``) and gave SIGNOFF PASS for it (30
checks passed, record 19 of 19). It applied the ECO and gave SIGNOFF PASS
for the ECO's configuration (30 checks passed, record 19 of 19), and passed
every project bench on both netlists, in 126 minutes. The changed layout's
DEF has sha256 ``b73fba555aff…``. The lock can't be compared in a checkout
outside the project's folder, and it passed in the working tree of that
commit. The checks passed and those not applicable in that run are given in
the table below.

====================  ======  ==============================
Configuration         Passed  Not applicable
====================  ======  ==============================
``olr``               30      lock, frozen, rebuilt, levels
``olr-status_w1c``    30      lock, rebuilt, levels, faults
====================  ======  ==============================

The figures below are those of the ECO's whole sign-off (its
``olr_eco.toml`` in commit ``c5a0767``) on the changed layout, recorded in
``runs/signoff.csv`` under the name ``olr-status_w1c``. The run record is
*ECO status_w1c: STATUS write-one-to-clear and ID on spare cells*.

=============================================  ===============================================
Figure                                         Value
=============================================  ===============================================
Cells added, removed, resized, moved           0, 0, 0, 0 (15 spare gates used, 9 pins moved)
Nets rerouted                                  44
Worst setup, every mode and corner             +0.163 ns (func and capture, slow), as 1.0
Worst hold, every mode and corner              +0.043 ns (shift, fast), as 1.0
Worst setup at a changed endpoint              +1.900 ns (``ack_rdata[0]``, func, slow)
DRC, LVS, antenna, routing                     no violation
Static IR drop, VDD                            0.25%
Power, sustained workload, typical corner      79.68 mW
Equivalence, changed netlist to patched RTL    EQUIVALENT, in two steps through its synthesis
Coverage, lines and branches                   97.2% and 96.3%
Mutants, all and control                       28 of 30 and 18 of 20
Spares left                                    696 of 711 gates, flops and clock gates
=============================================  ===============================================

5.4  Listed misses and limits of the checks
-------------------------------------------

The items of release 1.0 below stand. The following are new.

- Slip can't be raised from the ports, so the clear of STATUS bit 2 is shown
  by the formal proof of the register file and by a write that keeps the
  other flags. A late update is raised only with the core clock slowed out
  of specification.
- The event that meets its clear in one core cycle is counted only by the
  project's own STATUS run (``eco-status-cover`` in the release commit,
  ``status-cover`` on the main line), since a sign-off bench may not read
  inside the design. The formal cover reaches it too.
- The STATUS run is an extra bench of the sign-off, which counts for
  coverage and mutants and not for the bench check.

5.5  Rebuilding the release
---------------------------

The main line has since taken the change of release 1.1 into its RTL and
testbench, and its ECO folders are removed, so the release is rebuilt from
its own commit. ``make release-1.1`` exports the files of ``c5a0767`` into
``build/release_1_1`` and runs that commit's ``make signoff`` there with the
environment cleared. ``make release-1.1-check`` then requires the results
below, and ``make release-check-fail`` shows that it refuses a failed
report and another DEF.

=====================================================  ========================================
Result, in ``build/release_1_1``                       Required
=====================================================  ========================================
Report of the 1.0 layout (``build/signoff/full``)      SIGNOFF PASS, name ``olr``
Report of the ECO (``build/eco/status_w1c/signoff``)   SIGNOFF PASS, name ``olr-status_w1c``
Final DEF (``build/flow``), sha256                     ``566002109d68…``
Changed DEF (``build/eco/status_w1c``), sha256         ``b73fba555aff…``
=====================================================  ========================================

6  Release 1.0
==============

6.1  Content
------------

Release 1.0 hands the ``olr`` open-loop recording receiver to chip
integration as a routed, signed-off block in IHP SG13G2 at 133 MHz. It holds
the RTL and its testbench, the constraints of the modes func, shift and
capture, the layout flow that rebuilds the routed database from the RTL, the
sign-off configuration with the locked limits, and the documents below.

=====================================  ===========================================================
Item                                   Where
=====================================  ===========================================================
Specification and register map         *olr open-loop recording receiver*, *olr interface*
Integration notes                      *olr integration notes*
Design review and its findings         *olr design review*
Routed database, GDS, DEF, netlists    ``make back-end`` (``build/flow/6_final.*``)
LEF, Liberty per mode and corner,      ``make views`` (``build/flow/views``), checked by
SPEF, SDC per mode, clock latencies    ``make views-check``
Run records and sign-off figures       ``runs/``, ``runs/signoff.csv``
Metal-only ECO path on spare cells     ``eco/``
=====================================  ===========================================================

6.2  Figures
------------

The release is signed off by ``make signoff`` from a clean checkout. The
layout is rebuilt to GDS and ``signoff run signoff/olr.toml`` gives SIGNOFF
PASS, after which the scan shift, OCC, four-state reset and capture benches
on the final netlist and the target check pass. ``make signoff`` in a clean
checkout of the release commit (``2a1cde5``) took 60 minutes and ended with
SIGNOFF PASS (31 checks passed, the record check 19 of 19 within 2% of
``runs/signoff.csv``), and every bench on the final netlist passed. Its
final DEF is the layout of the closure pass (*Closure pass: every class of
miss at its cause*), sha256 ``566002109d68…``, whose figures are given
below.

The checks frozen, rebuilt and levels were not applicable in that run. The
clone lay where the lock could be compared, so the lock and record checks
both ran. The sign-off of the closure pass (30 passed, with frozen, rebuilt,
levels and record not applicable) and the runs of release 1.1 (section 5.3)
count one check fewer because the record or the lock was not applicable,
and no check is missing from them.

=============================================  ===============================================
Figure                                         Value
=============================================  ===============================================
Worst setup, every mode and corner             +0.163 ns (func and capture, slow)
Worst hold, every mode and corner              +0.043 ns (shift, fast); +0.073 ns func, capture
Clock insertion, clk_core, capture, slow       2.411 ns (limit 2.7 ns)
Skew per domain, worst                         0.248 ns (clk_shift in shift, slow)
DRC, LVS, antenna, routing                     no violation
Static IR drop, VDD                            0.25%
Power, sustained workload, typical corner      79.68 mW
Synthesized cells                              59,316
Placed cells                                   73,231, with 711 spare and 232 tie cells
Die                                            2,145.60 x 1,440.18 um
Coverage, lines and branches                   97.0% and 96.0%
Mutants, all and control                       28 of 30 and 18 of 20
=============================================  ===============================================

6.3  Listed misses and limits of the checks
-------------------------------------------

The items below stand in this release.

- Global routing leaves one gcell edge one track over its adjusted
  capacity, at (1231, 828) um beside a TopMetal1 strap. Detailed routing
  finishes it with no violation.
- The flow extracts once for every corner. Sign-off's capacitance scaling
  of 1.12 at the slow corner and 0.88 at the fast one is covered by the
  routed repair's setup margin of 0.12 ns and a hold margin of 0.05 ns.
- The SRAMs are the kit's black boxes to DRC and LVS, and the DRC run does
  not check density or metal fill.
- Two mutants of all modules and two of the control logic survive, with a
  proof or a written argument each.
- No ATPG patterns or fault coverage are produced. The capture bench checks
  the chains and the OCC pulses with random patterns.
- The ECO path was tried once on a copy of the released layout and is not
  part of the released database.
