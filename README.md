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

<img src="doc/layout.png" width="420" alt="Routed olr block of release 4.0 from the GDS: FFT buffers north-west, log and snapshot SRAMs in the east column, table and schedule SRAMs south"> <img src="doc/clock_trees.png" width="360" alt="Clock trees of the routed block by domain">

## Status

This is release 4.0 (`VERSION`, release notes in
[doc/release_notes.rst](doc/release_notes.rst)), the compact derivative of
release 3.0 for a chip whose floorplan leaves the receiver a 3:2 slot of at
most 2,781,045 um2, 90% of the 3.0 die. One layout, built at 150 MHz by the
flow of commit d071874 (final DEF sha256 `2565b52b568a…`, GDS sha256
`c75212943c75…`), is signed off at two grades: `olrc150` (clk_core 6.667 ns,
setup uncertainty 0.200 ns, `signoff/olrc150.toml`) and `olrc` (7.518 ns,
0.226 ns, `signoff/olrc.toml`), whose limits are those of `olr150` and
`olr` with the slot's die goal. The top module stays `olr`. The RTL,
function, register interface (ID 0x4F4C5202), testbench, clocks and modes
are those of 3.0, frozen at the 2.0 freeze (commit 9b7a347).

**The outline departs from the block's own rule.** The specification
(section 8.1) gives a 3:2 outline at 52% starting utilization; release
3.0 meets it and stays buildable (`make release-3.0`). The derivative takes the chip's slot
instead: die 2,043.36 x 1,360.80 um (2,780,605 um2), core 2,023.20 x
1,338.12 um, **57.32% starting utilization**. No netlist of this RTL fits
the slot at 52%. `make check-targets` holds the die to the slot and prints
the starting utilization beside the rule's 52%.

`make signoff-record` on this layout in the working build gave **SIGNOFF
PASS olrc150** and **SIGNOFF PASS olrc** (30 checks passed each, lock
included; frozen, rebuilt, levels and record not applicable) and wrote
`runs/signoff.csv`. Release 4.0 is **signed off at both grades**:
`make signoff` in a clean checkout of commit 33c306e (the layout of
d071874 with the record of both grades) rebuilt the layout to GDS, with the
final DEF sha256 `2565b52b568ac95f…` and GDS sha256
`c75212943c75fa67…` both equal to those of the working build, and gave
**SIGNOFF PASS olrc150** and **SIGNOFF PASS olrc**, 31 checks passed each
(lock and record included; frozen, rebuilt and levels not applicable).
Every project check that followed passed: port offsets and the update
offer check of both runs, scan shift through 32 chains, OCC 15 cases at
6.667 and 7.518 ns, four-state reset, capture of core, smp and ring with
the bank check, the status run on the final netlist, target check and
utilization, the STATUS proof and its bad copy, every gating proof with its
bad copies, the context's bounded checks and the duty of every gate, in
103 minutes, exit 0 (`runs/signoff_40.rst`). Nothing stands in `tb/pending`.

Every target is listed below with the run and commit that measured it.
"150" is the `olrc150` sign-off of the 4.0 layout, "133" its `olrc`
sign-off (`runs/closure_40.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Die, 3:2 slot (locked goal) | at most 2,781,045 um2 | 2,780,605 um2, aspect 1.502, 57.32% starting utilization (rule of the block: 52%, met by 3.0) | `make check-targets`, `make utilization` |
| Setup after routing, every mode and corner, 5% OCV | 0 | +0.271 ns at 150 MHz; +1.096 ns at 133 MHz | 150, 133 |
| Hold after routing, every mode | 0 | +0.025 ns at 150 MHz; +0.025 ns at 133 MHz | 150, 133 |
| Insertion delay, clk_core and clk_smp, OCC and gate included | 2.7 ns | 2.449 ns (clk_core, capture, slow) | clock report on sign-off's extraction |
| Skew per domain over every sink, SRAM clock pins included | 0.6 ns | at most 0.463 ns (register skew 0.189 ns, SRAM lead 0.367 ns) | same |
| SRAM clock pins against the latest register, slow corner | planned no earlier than -0.5 ns | -0.215 to -0.463 ns in every mode | same |
| Record stream output stage from the mean clock arrival | 0.3 ns | -0.019 to +0.017 ns | `make port-offsets`, 150 |
| Power on the sustained workload, typical corner | 55.7 mW at 150 MHz (locked goal) | 47.41 mW at 150 MHz; 43.79 mW at 133 MHz (3.0: 47.07 and 43.48) | 150, 133 |
| Slew, capacitance, fanout, port budgets, crossings | specification | 28 of 28 electrical, 12 of 12 crossings, both grades | 150, 133 |
| DRC, LVS, routing, antenna, grid | no violation | pass (SRAMs as the kit's black boxes) | 150, 133 |
| Static IR drop per rail | 3% | 0.29% (3.48 mV) at 150 MHz, 0.26% at 133 MHz | 150 |
| West pins, ring, test and scan pins | 3.0 offsets and layers | 115 pins equal; 66 `rec_*` moved with the east edge; VDD, VSS moved with the grid | `make lef-compare-30` |
| Register interface, ID | those of 3.0 | locked testbench 18 of 18 at both periods, status run on the final netlist | 150, 133 |
| Scan chains | 32, at most 400 flops | 32, 10,339 scan flops, shift passes on the final netlist | `make netlist-tests` |
| Model update, transform, lost samples, offset spread | 28 cycles, 2,200 cycles, 0, 0 | 23 to the offer (24 to the pending-set write), 2,104, 0, 0 | bench `workload`, `make update-offer-check` |
| Coverage, lines and branches | 90% | 97.1% and 95.6% | 150 |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20, at both periods | 150, 133 |
| Hold buffers | against 3.0's 992 | 943 (SRAM inputs 705, 3.0: 725) | `make hold-classes` |
| Cell density in the free area beside the macros | reported | 77.51% (3.0: 65.63%) | `make free-area-final` |
| Placed instances | about 31,000 (estimate) | 70,521 | 150 |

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
  clean rebuild.

Listed and open: the flow reads `rec_ready` setup 0.27 to 0.29 ns
pessimistic against sign-off (the one correction tried on 3.0 hid input
hold); power rests on typical views (estimates); the resampler is equal to
its 1.1 form by comparison only; one global-route edge stays over capacity
under the allowance of 1.0 (C-4, at the corner of the strip and the
`u_snap_ram0` pin escape); the SRAMs are black boxes to DRC and LVS.

### Release 5.0 in preparation: the deep-store derivative

Release 4.0 stays the released block. Release 5.0 grows the snapshot
store from 512 to 2,048 words in two RM_IHPSG13_1P_1024x64_c2_bm_bist
macros, so that no sample is lost with `rec_ready` low for 2,717 us at
three landers (specification, section 5.7). **This departs from the
requirements' two 256x64 snapshot SRAMs on purpose; releases 3.0 and 4.0
remain the conforming builds.** The store size is the define
`OLR_STORE_WORDS` (512 by default), ID 0x4F4C5203 with 2,048 words. It
is signed off as `olrd150` and `olrd` (`signoff/olrd150.toml`,
`signoff/olrd.toml`, design descriptions `design_d150.json`,
`design_d.json`) and built by `make VARIANT=deep` in `build/deep`.

Closed in the first step (`runs/deep_store_50.rst`, figures of
2026-12-24 on the RTL of a4b2c3c):

- The deep recorder and wrapper (a4b2c3c, a03b535); the 512-word
  configuration is equal to the frozen RTL of 33c306e (`make
  store512-equivalence`, in CI) and passes the locked testbench at both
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

Open: **clk_core misses the trial line of 2.60 ns by 0.014 ns**, no
recovery trial in the tree has been run, and the RTL freeze is not
declared. Slack and hold by class, the context skew split and the tap
report on the trial, the gating proofs of the deep build, netlist run
times, and the twelve bench runs over sign-off's 40 s remain open. The
derivative's mutant draw (CI of 5da89ce) catches 27 of 30 over all modules
and 17 of 20 in control logic; the new survivor, bit 9 of
`u_recorder.store_used` stuck at 1 in the hysteresis compare, has no test
yet and stands as a listed miss.

`make release-4.0` clones 33c306e, runs its own `make signoff` and
requires SIGNOFF PASS for `olrc150` and `olrc` and the final DEF and GDS
sha256 (`2565b52b568a…`, `c75212943c75…`). It ran once from 69212d6 on
2026-12-24: 1 h 45 min, exit 0, SIGNOFF PASS for both (30 checks passed
each; lock, frozen, rebuilt and levels not applicable), every project
check passed, both digests equal.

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
`class-compare-fail`). The whole level is built
and signed off by:

    make signoff

which rebuilds the layout to GDS, runs `signoff run signoff/olrc150.toml`
and then `signoff run signoff/olrc.toml` in every mode and corner with the
STATUS run as an extra bench, the port offsets and the update offer check
of both runs, and then the scan shift, OCC (at 6.667 and 7.518 ns),
four-state reset, capture and STATUS benches on the final netlist (`status-netlist` among them), the target check and the
utilization report, then `status-cover`, `status-proof` and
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
release 4.0, or of 3.0 for a chip that keeps the 3.0 outline.

The project needs the sign-off command `signoff` (configurations of 4.0
in `signoff/olrc.toml` and `signoff/olrc150.toml`, of 3.0 in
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
| `tests/` | OCC bench, four-state reset run, scan shift, capture and STATUS runs, on RTL and netlists, the extra bench of the lander path (`tests/benches`), the formal proofs of the STATUS clear and of every gated unit (`tests/gating`), the testbench revision for the period (`tests/tb_period`), and their bad inputs |
| `eco/` | metal-only ECO path on spare cells: map, stage, checks and make targets |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow, for each grade (`olr150_*` generated) |
| `flow/`, `scripts/` | layout stages and settings, own checks |
| `tools/` | tool command lines, synthesis script, equivalence job, log excerpts |
| `signoff/` | sign-off configurations and locked limits of both grades of 4.0 (`olrc*`) and of 3.0 (`olr*`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, and `signoff.csv`, the figures written by `make signoff-record` |
