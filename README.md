# olr: open-loop recording receiver

`olr` is the open-loop recording receiver of the orbiter relay ASIC. It takes
the 12-bit I/Q stream of one UHF ADC at 64 Msps, follows each of three surface
landers with a Doppler-predicted oscillator and delay model, and records every
lander's resampled 250 ksps baseband, with every correction made to its model,
on one 64-bit valid/ready stream. A 256-point FFT per block and lander closes a
fixed-gain loop on each model. The block is hardened flat in IHP SG13G2 at
133 MHz or 150 MHz (two grades of one layout) with seven SRAM macros, and is timed in the modes func, shift and
capture. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

<img src="doc/layout.png" width="420" alt="Routed olr block of release 4.1 from the GDS: FFT buffers north-west, log and snapshot SRAMs in the east column, table and schedule SRAMs south"> <img src="doc/clock_trees.png" width="360" alt="Clock trees of the routed block by domain">

## Status

This is release 4.1 (`VERSION`, release notes in
[doc/release_notes.rst](doc/release_notes.rst)): release 4.0, the compact
derivative of release 3.0 for a chip whose floorplan leaves the receiver a
3:2 slot of at most 2,781,045 um2, with three RTL defects and one flow
constraint repaired (`runs/repairs_41.rst`).

- A lander without a schedule no longer stops the transforms and updates
  of the other landers: the fill turn passes over a lander with no epoch
  load since the core reset.
- A schedule set whose word 7 was cleared by a write answered done is no
  longer loaded: a write to the polled valid word before the poll's read
  returns makes the poll a miss.
- The core reset is applied on a `clk_core` edge, so a table or register
  write and its acknowledge take the same edge or neither; `rec_valid`
  alone still falls with the pin.
- The flow SDC no longer false-paths the capture-enable bits: they run on
  a generated clock of their own, bounded into the OCC sequences as in
  shift mode.

The schedule testbench (`tests/benches/olr_schedule_tb.sv`) fails on the
4.0 RTL and passes on 4.1, and the two defects planted back are faults it
must catch. `make reset-crossings` finds 57, 43 and 59 asynchronous reset
paths into the acknowledge and the sine and schedule SRAMs on the 4.0
layout and none on 4.1. `make capture-enable-check` finds the
capture-enable paths untimed under the 4.0 flow SDC and timed under 4.1.

The layout was rebuilt by one new run of the 4.0 flow, at 150 MHz, on the
repaired RTL (commit cbcc246): final DEF sha256 `e9fa6df8e777…`, GDS
sha256 `6498aa5620bf…`. The die, core, pins and macro places are those of 4.0.
No ECO was made, and `ECO_RELEASE` stays empty. The layout is signed off
at two grades, `olrc150` (clk_core 6.667 ns, setup uncertainty 0.200 ns,
`signoff/olrc150.toml`) and `olrc` (7.518 ns, 0.226 ns,
`signoff/olrc.toml`). The top module stays `olr`, and the register
interface, its ID 0x4F4C5202, the clocks and the modes are those of 4.0.
`make signoff-record` on this layout gave **SIGNOFF PASS olrc150** and
**SIGNOFF PASS olrc** (30 checks passed each; frozen, rebuilt, levels and
record not applicable) and wrote `runs/signoff.csv`. The layout has not
yet been rebuilt from a clean checkout.

**The core reset's crossings are open in sign-off as a tool item.** The
crossing check lists only the flops that a reset pin clears directly, so
the entries for `rst_core_n` into the acknowledge and the table SRAMs
(`signoff/olrc150_resets.toml`) match no crossing on either layout; they
stand as a `tool:` row in `tb/pending`, and `make reset-crossings` stands
in for them.

**The outline departs from the block's own rule.** The specification
(section 8.1) gives a 3:2 outline at 52% starting utilization; release
3.0 meets it and stays buildable (`make release-3.0`). The derivative takes the chip's slot
instead: die 2,043.36 x 1,360.80 um (2,780,605 um2), core 2,023.20 x
1,338.12 um, **57.33% starting utilization**. No netlist of this RTL fits
the slot at 52%. `make check-targets` holds the die to the slot and prints
the starting utilization beside the rule's 52%.

Release 4.0 (layout of d071874, signed off at commit 33c306e, tag v4.0)
stays buildable: `make release-4.0` clones 33c306e, runs its own `make
signoff` and requires SIGNOFF PASS for `olrc150` and `olrc` and the final
DEF and GDS sha256 (`2565b52b568a…`, `c75212943c75…`). It ran once from
69212d6 on 2026-12-24: 1 h 45 min, exit 0, SIGNOFF PASS for both (30
checks passed each; lock, frozen, rebuilt and levels not applicable),
every project check passed, both digests equal.

Every target is listed below with the run and commit that measured it.
"150" is the `olrc150` sign-off of the 4.1 layout, "133" its `olrc`
sign-off, both by `make signoff-record` on the layout of cbcc246 with the
configuration of 01afa29 (`runs/repairs_41.rst`); 4.0's figures are in
`runs/closure_40.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die, 3:2 slot (locked goal) | at most 2,781,045 um2 | 2,780,605 um2, aspect 1.502, 57.33% starting utilization (rule of the block: 52%, met by 3.0) | `make check-targets`, `make utilization` |
| Setup after routing, every mode and corner, 5% OCV | 0 | +0.180 ns at 150 MHz; +1.005 ns at 133 MHz | 150, 133 |
| Hold after routing, every mode | 0 | +0.056 ns at 150 MHz; +0.056 ns at 133 MHz | 150, 133 |
| Insertion delay, clk_core and clk_smp, OCC and gate included | 2.7 ns | 2.641 ns (clk_core, capture, slow; 4.0: 2.449 ns) | clock report on sign-off's extraction |
| Skew per domain over every sink, SRAM clock pins included | 0.6 ns | at most 0.571 ns (register skew 0.236 ns, SRAM lead 0.473 ns; 4.0: 0.463 ns) | same |
| SRAM clock pins against the latest register, slow corner | planned no earlier than -0.5 ns | -0.254 to -0.571 ns: **`u_snap_ram1` at -0.571 ns and `u_fft_buf0` at -0.556 ns miss the plan** (listed) | same |
| Record stream output stage from the mean clock arrival | 0.3 ns | -0.011 to +0.027 ns | `make port-offsets`, 150 |
| Power on the sustained workload, typical corner | 55.7 mW at 150 MHz (locked goal) | 48.92 mW at 150 MHz (clock 22.12 mW); 45.12 mW at 133 MHz (4.0: 47.41 and 43.79) | 150, 133 |
| Slew, capacitance, fanout, port budgets, crossings | specification | 28 of 28 electrical, 12 of 12 crossings, both grades | 150, 133 |
| DRC, LVS, routing, antenna, grid | no violation | pass (SRAMs as the kit's black boxes) | 150, 133 |
| Static IR drop per rail | 3% | 0.30% (3.62 mV) at 150 MHz | 150 |
| Pins, macro places, die and core | those of 4.0 | equal in the final DEFs of 4.0 and 4.1 | DEF comparison |
| Register interface, ID | those of 4.0 | locked testbench 18 of 18 at both periods, schedule bench, status run on the final netlist | 150, 133 |
| Scan chains | 32, at most 400 flops | 32, 10,349 scan flops, shift passes on the final netlist | `make netlist-tests` |
| Model update, transform, lost samples, offset spread | 28 cycles, 2,200 cycles, 0, 0 | 23 to the offer (24 to the pending-set write), 2,104, 0, 0 | bench `workload`, `make update-offer-check` |
| Coverage, lines and branches | 90% | 97.2% and 95.6% | 150 |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20 | 150, 133 |
| Planted faults | every one caught | 7 of 7 | 150, 133 |
| Hold buffers | against 4.0's 943 | 938 | final DEF |
| Placed instances | about 31,000 (estimate) | 70,610 | 150 |

What was done for the derivative, each with its run record:

- `runs/floorplan_40.rst`: the outline in the slot, the placement density
  derived from the free area (at least 0.72, 0.80 taken from two routed
  trials), every keep-out empty after global placement, routed track use
  at the channel mouths, the column and the north-row gap, and the 3.0
  netlist placed and treed at 150 MHz against 3.0 by class.
- `runs/closure_40.rst`: the layout, slack by class at both grades against
  3.0, the clock trees with each SRAM clock pin's planned and built
  arrival, the gate distances and the FFT multiply gate trial (not kept),
  hold buffers by class, SRAM reads with the output registers held at their
  pins, port timing, power, clock wire per sink and what failed on the way.
- `runs/signoff_40.rst`: the check summaries of both sign-off runs of the
  clean rebuild of 4.0.
- `runs/repairs_41.rst`: the three RTL repairs and the constraint repair of
  4.1, each with its test before and after, the layout run and its sign-off;
  `runs/signoff_41.rst`: the check summaries of both sign-off runs.

Listed and open: two SRAM clock pins of the 4.1 layout lead the latest
register by more than the planned 0.5 ns (`u_snap_ram1` 0.571 ns,
`u_fft_buf0` 0.556 ns), inside sign-off's skew limit of 0.6 ns, and
insertion rose from 2.449 to 2.641 ns; the core reset's crossings are open
in sign-off as a tool item (above); the 4.1 layout has not been rebuilt
from a clean checkout; its views were written and pass `make
views-check`, but were not compared with 3.0's (`make lef-compare-30`
needs the 3.0 release build); the flow reads `rec_ready` setup 0.27 to 0.29 ns
pessimistic against sign-off (the one correction tried on 3.0 hid input
hold); power rests on typical views (estimates); the resampler is equal to
its 1.1 form by comparison only; one global-route edge stays over capacity
under the allowance of 1.0 in 4.0 (C-4, at the corner of the strip and the
`u_snap_ram0` pin escape), two in 4.1; the SRAMs are black boxes to DRC and LVS.

### Release 5.0 in preparation: the deep-store derivative

Release 4.1 is the released block. Release 5.0 grows the snapshot
store from 512 to 2,048 words in two RM_IHPSG13_1P_1024x64_c2_bm_bist
macros, so that no sample is lost with `rec_ready` low for 2,717 us at
three landers (specification, section 5.7). **This departs from the
requirements' two 256x64 snapshot SRAMs on purpose; releases 3.0, 4.0 and
4.1 remain the conforming builds.** The store size is the define
`OLR_STORE_WORDS` (512 by default), ID 0x4F4C5203 with 2,048 words. It
is signed off as `olrd150` and `olrd` (`signoff/olrd150.toml`,
`signoff/olrd.toml`, design descriptions `design_d150.json`,
`design_d.json`) and built by `make VARIANT=deep` in `build/deep`.

Closed in the first step (`runs/deep_store_50.rst`, figures of
2026-12-24 on the RTL of a4b2c3c):

- The deep recorder and wrapper (a4b2c3c, a03b535); the 512-word
  configuration was equal to the frozen RTL of 33c306e in every CI run up
  to the 4.1 repairs, and is now compared with the RTL of 4.1 (commit
  cbcc246; `make store512-equivalence`, EQUIVALENT, and its bad twin,
  NOT-EQUIVALENT, both in CI). It passes the locked testbench at both
  grades.
- The testbench revision `tb/olrd_tb.sv` (sha256 `d5d1bd0d7a66…`), the
  locked bench with `tests/tb_deep/olrd_tb.patch`, passes every run at
  7.518 and 6.667 ns on the deep RTL and prints `FIGURE stall_hold_us
  2710`; its twelve runs take 45 to 47 s.
- The proofs `make deep-proofs` (wrapper from an arbitrary start, recorder
  slots and one read return by induction) pass and `make deep-proofs-bad`
  fails each bad copy; the three planted faults are caught.
- Trial synthesis 57,381 cells; outline by the 52% rule: core 2,343.36 x
  1,564.92 um, die 2,363.52 x 1,587.60 um (3,752,324 um2).
- Routed trial at 150 MHz read with sign-off's extraction: setup +0.271 ns,
  hold +0.048 ns, clk_core insertion 2.614 ns in capture at the slow corner.

A second routed trial, on the RTL with the 4.1 schedule and reset repairs
(a34a6e5, before `rec_valid` took the pin's reset) and the clock
controllers held in their box, read with sign-off's extraction (`signoff
run signoff/olrd150.toml --only slack,clocks,routing`, all three passed,
2026-12-25): 55,699 synthesized cells, core 2,337.12 x 1,561.14 um, die
2,357.28 x 1,583.82 um at 52.00%, setup +0.327 ns, hold +0.073 ns, wire
3.706 m, and clk_core insertion 2.582 ns in capture at the slow corner
(func 2.250 ns, skew 0.471 ns, `u_snap_ram1` at -0.471 ns against the
planned -0.500 ns), under the line of 2.60 ns. The return bank's gating
proofs (`make gating-recorder-deep` and its bad copies, in CI) pass, and
its gate opens on 12 of 849,388 edges of the workload (`make
gating-duty-deep`). The mutant that survived the derivative's draw, bit 9
of `u_recorder.store_used` stuck at 1 in the hysteresis compare, is now
caught by `tests/benches/olrd_hysteresis_tb.sv` at both periods.

Open: the RTL freeze of the derivative is not declared. The analysis
targets time the deep reads single-cycle, because they read the mode SDCs
without `constraints/olr_deep_store.sdc`, and the class rules lack the
wrapper's read rule (`u_snap_ram*.g_rule.*`); the trial's snapshot SRAM
west mouth uses 37.9% of its Metal4 tracks, over the 34% written for the
first trial. Netlist run times of the derivative's benches were not
measured, and its twelve bench runs take over sign-off's 40 s.

Release 3.0 (signed-off commit 5f863da, tag v3.0), release 2.0 (4ac8e22,
tag v2.0) and release 1.1 (c5a0767, tag v1.1) stay buildable. `make
release-3.0` clones 5f863da, runs its own `make signoff`, and `make
release-3.0-check` requires SIGNOFF PASS for `olr150` and `olr` and the
final DEF sha256 `d14c608c49ab…`, and prints the GDS sha256 of the
rebuild. It ran once, in 99 minutes with exit 0: SIGNOFF PASS for `olr150` and `olr` (30 checks passed each; the lock, which the release folder cannot see, and frozen, rebuilt and levels not applicable), every project check of 3.0 passed, the final DEF digest equal, and GDS sha256 `093e5709bb71…`, which differs from the GDS of the 3.0 working build only in the write dates of its library and structure records. `make release-2.0` and `make release-1.1` do the same
for their commits (each ran once, exit 0); neither file set changed, so
neither was rerun.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the design, bench, coverage and mutants of the
deep-store derivative at both grades (`signoff-design-deep`, `olrd150` and
`olrd` with the testbench revision), the design and locked bench of
`olrc150` and `olrc` (`signoff-design-512`), the equivalence of the
512-word configuration with the frozen RTL (`store512-equivalence`), the
deep store proofs and their bad copies (`deep-proofs`, `deep-proofs-bad`),
the check that the revision is the locked bench with its patch
(`tb-deep-patch-check` and its bad input), the placement density check on
its bad input, and the rest as before. It takes the RTL
through synthesis, floorplan, scan, power grid and placement, proves the
placed netlist equal to the RTL, runs the early sign-off check on the placed
DEF, holds the placed design to the floorplan and scan targets, and runs the
block benches (`tests/tests.mk`) on the RTL and on the placed, stitched
netlist, each with its broken input. It also runs the STATUS run with the
register file's count of events met by their clear (`status-cover`), the
formal proof of the STATUS clear and its bad copy in which the clear wins
(`status-proof`, `status-proof-bad`), the gating proofs of the FFT,
recorder, resampler and NCO and every gating bad copy
(`gating-proofs-quick`, `gating-proofs-bad`), the bounded checks of the
context's bad banks from reset (`gating-context-reach`), the release and LEF
checks on their bad inputs (`release-check-fail`, `lef-compare-fail`), the
check that the `olr150` SDCs equal their
generation (`grade-sdc-check` and its bad inputs), the check that the
locked testbench is the period revision (`tb-period-patch-check` and its
bad input), the bad inputs of the port offset and update offer checks
(`port-offsets-fail`, `update-offer-check-fail`), the check that every
keep-out is empty after global placement with a target density at least
the derived one (`free-area`), and the bad inputs of the slot check, the
free-area, routed track use, LEF comparison against 3.0, gate distance and
class comparison scripts (`check-targets-slot-fail`, `free-area-fail`,
`route-use-fail`, `lef-compare-30-fail`, `gate-distances-fail`,
`class-compare-fail`), the reset crossing check and the capture-enable
check on the placed netlist with their bad inputs (`reset-crossings`,
`capture-enable-check` and their `-fail` targets), the deep store's return
bank proofs with their bad copies (`gating-recorder-deep`,
`gating-recorder-deep-bad`), the derivative's target check on its bad
floorplan (`check-targets-deep-fail`), the 512-word equivalence on its
bad twin (`store512-equivalence-fail`) and both runs of the schedule bench
on the RTL (`schedule-bench`). The whole level is built
and signed off by:

    make signoff

which rebuilds the layout to GDS, runs `signoff run signoff/olrc150.toml`
and then `signoff run signoff/olrc.toml` in every mode and corner with the
STATUS run as an extra bench, the port offsets and the update offer check
of both runs, and then the scan shift, OCC (at 6.667 and 7.518 ns),
four-state reset, capture and STATUS benches on the final netlist (`status-netlist` among them), the target check and the
utilization report, the reset crossing and capture-enable checks on the
final layout, then `status-cover`, `status-proof` and
`status-proof-bad`, and last every gating proof with its bad copies, the
context's bounded checks and the duty of every gate on the workload
(`gating-proofs`, `gating-proofs-bad`, `gating-context-reach`,
`gating-duty`). It applies no ECO, because `ECO_RELEASE` in
`eco/eco.mk` is empty. `make signoff-record` runs the sign-off of both
grades and writes their figures to `runs/signoff.csv`.
`make release-1.1`, `make release-2.0` and `make release-3.0` rebuild
releases 1.1, 2.0 and 3.0 as described above, and `make release-3.0-lef`
writes the 3.0 abstract in the release folder for `make lef-compare-30`. `make trial-150` places this build's netlist and builds its
tree with the `olr150` flow SDC in `build/trial_150`, and `make
trial-150-timing trial-150-ports` time it by class. Other targets:
`make place`, `make back-end` (clock tree to GDS and the clock report),
`make views` and `make views-check` (LEF, Liberty per mode and corner
for each grade, netlists, SPEF, SDC and clock latencies for the chip),
`make clock-report-signoff`, `make port-offsets`, `make
update-offer-check`, `make estimate-correlation`, `make skew-split`,
`make lef-compare` (against 2.0), `make lef-compare-30` (pins by class and
macros against 3.0), `make free-area`, `make free-area-final`, `make
route-use`, `make gate-distances`, `make class-compare`, `make shift-power`, `make hold-classes`,
`make trunk-report`, `make timing-classes`, `make endpoint-classes`, `make
bank-trees`, `make area-by-unit`, `make
layout-picture`, `make equivalence`, `make check-targets`, `make
model-check`. Metal-only functional ECOs on the spare cells go through
`eco/` (`eco/README.rst`), and the next one will be made on the layout of
release 4.1, or of 3.0 for a chip that keeps the 3.0 outline.

The project needs the sign-off command `signoff` (configurations of 4.1
in `signoff/olrc.toml` and `signoff/olrc150.toml`, the core reset's
crossings in `signoff/olrc150_resets.toml`, of 3.0 in
`signoff/olr.toml` and `signoff/olr150.toml`, with their locked limits in
`signoff/*.limits.toml`), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). `build/` is
a scratch folder; everything in it is rebuilt from the committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `olr_pkg.sv` holds the lander count |
| `tb/`, `model/` | self-checking testbench (locked, the period revision of release 3.0), planted faults, open items in `tb/pending`, Python reference model and its vectors |
| `tests/` | OCC bench, four-state reset run, scan shift, capture and STATUS runs, on RTL and netlists, the extra benches of the lander path, the schedule (lander without a set, withdrawn set) and the deep store's hysteresis (`tests/benches`), the formal proofs of the STATUS clear and of every gated unit with the 4.1 repairs of their release forms (`tests/gating`), the testbench revisions (`tests/tb_period`, `tests/tb_deep`), and their bad inputs |
| `eco/` | metal-only ECO path on spare cells: map, stage, checks and make targets |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow, for each grade (`olr150_*` generated) |
| `flow/`, `scripts/` | layout stages and settings, own checks |
| `tools/` | tool command lines, synthesis script, equivalence job, log excerpts |
| `signoff/` | sign-off configurations and locked limits of both grades of 4.1 (`olrc*`), of 3.0 (`olr*`) and of the deep-store derivative (`olrd*`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, and `signoff.csv`, the figures written by `make signoff-record` |
