# olr: open-loop recording receiver

`olr` is the open-loop recording receiver of the orbiter relay ASIC. It takes
the 12-bit I/Q stream of one UHF ADC at 64 Msps, follows each of three surface
landers with a Doppler-predicted oscillator and delay model, and records every
lander's resampled 250 ksps baseband, with every correction made to its model,
on one 64-bit valid/ready stream. A 256-point FFT per block and lander closes a
fixed-gain loop on each model. The block is hardened flat in IHP SG13G2 at
133 MHz with seven SRAM macros, and is timed in the modes func, shift and
capture. The specification is [doc/spec.rst](doc/spec.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst).

<img src="doc/layout.png" width="420" alt="Routed olr block from the GDS: FFT buffers north-west, log and snapshot SRAMs in the east column, table and schedule SRAMs south"> <img src="doc/clock_trees.png" width="360" alt="Clock trees of the routed block by domain">

## Status

This is release 2.0 (`VERSION`, release notes in
[doc/release_notes.rst](doc/release_notes.rst)), a re-spin for power with
the function of release 1.1 (STATUS write-one-to-clear, ID 0x4F4C5202) and
its outline, pins and macro places. It adds 63 functional clock gates in
front of banks of `clk_core` registers (specification, section 2.6) and
brings the power on the sustained workload from 79.68 mW to 43.96 mW,
against a goal of 55.7 mW. The RTL was frozen at commit 9b7a347. The LEF of
2.0 equals that of 1.1 in SIZE and every pin, and the seven macros stand in
the same places and orientations (`make lef-compare`), so the chip takes 2.0
in place of 1.1. The scan chains are new.

Release 2.0 is **signed off**: `make signoff` in a clean checkout of commit
4ac8e22 (whose layout is that of 6f719bd, final DEF sha256 `3a8e00a59638…`,
the same as the working build) rebuilt the layout to GDS and gave
**SIGNOFF PASS** (31 checks passed, record 19 of 19, goals 6 of 6 with the
power goal met, faults 5 of 5, with frozen, rebuilt and levels not
applicable), and every project check that follows passed: scan shift
through 32 chains, OCC 15 cases, four-state reset 5 cases, capture per
domain with the bank check, the status run on the final netlist, the
target check and utilization, the STATUS proof, every gating proof with its
bad copies, and the duty of every gate, in 80 minutes.

The run records of 2.0 are `runs/power_before.rst` (power of 1.1 by unit
and group), `runs/trial_gated_tree.rst` (the trial tree on the 1.1
placement), `runs/clock_gating.rst` (banks, proofs, the testbench and the
freeze) and `runs/closure_20.rst` (layout, power and sign-off). The review
findings behind them are rows DR2-1 to DR2-5 of `doc/design_review.rst`.
Nothing stands in `tb/pending`.

Release 1.1 (signed-off commit c5a0767, tag v1.1) was a metal-only ECO on
the 1.0 layout, and release 1.0 (commit 2a1cde5, tag v1.0) the first
hand-off. Release 1.1 is rebuilt by `make release-1.1`, which exports the
files of c5a0767 into `build/release_1_1`, runs that commit's own `make
signoff` there with the environment cleared, and then `make
release-1.1-check`, which requires SIGNOFF PASS in both reports of that run
(`olr` and `olr-status_w1c`), a final DEF with sha256 `566002109d68…` and a
changed DEF with sha256 `b73fba555aff…`. `make release-1.1` ran once from the main line (110 minutes, exit 0) and
gave SIGNOFF PASS for `olr` and for `olr-status_w1c`, with both DEF digests
as stated. The earlier counts
of 31 checks (clean checkout of 2a1cde5) and 30 checks (64aba57, c5a0767)
differ only by the lock or record check being not applicable in one of
them.

Every target is listed below with the run and commit that measured it.
"2.0" is the sign-off of the layout of commit 6f719bd and the project's
checks on its final netlist (`runs/closure_20.rst`).

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Power on the sustained workload, func, typical corner | 55.7 mW (locked goal) | 43.96 mW (1.1: 79.68 mW) | 2.0, 6f719bd |
| Macro power | not above 1.1's 0.171 mW | 0.167 mW | 2.0, 6f719bd |
| Setup after routing, every mode and corner, 5% OCV | 0 | +0.498 ns | 2.0, 6f719bd |
| Hold after routing, every mode | 0 | +0.052 ns | 2.0, 6f719bd |
| Insertion delay, clk_core and clk_smp, OCC and gate included | 2.7 ns | 2.488 ns (clk_core, capture, slow) | clock report, 6f719bd |
| Skew per domain, every mode, both corners | 0.6 ns | at most 0.238 ns | clock report, 6f719bd |
| Gating checks, every gate | 0 | setup +1.585 ns slow, hold +0.452 ns fast (flow timing) | 6f719bd |
| Slew, capacitance, fanout, port budgets, crossings | specification | pass, 28 of 28 electrical, 12 of 12 crossings | 2.0, 6f719bd |
| DRC, LVS, routing, antenna, grid | no violation | pass (SRAMs as the kit's black boxes); global route leaves 1 gcell edge over, detailed route clean | 2.0, 6f719bd |
| Static IR drop per rail | 3% | 0.26% (3.06 mV) | 2.0, 6f719bd |
| Outline, pins, pin layers, macro places and orientations | those of 1.1 | equal: SIZE 2145.6 BY 1440.18, 183 pins, 7 macros | `make lef-compare`, 6f719bd |
| Register interface, ID | those of 1.1 | locked 1.1 testbench passes 18 of 18, status run on the final netlist | 2.0, 6f719bd |
| Scan chains | 32, at most 400 flops | 32, longest 356, 10,339 scan flops; shift through every chain passes on the final netlist | 6f719bd |
| OCC pulses, four-state reset, capture per domain on the final netlist | specification | OCC 15 cases; reset 5 cases; capture core, smp, ring with 0 mismatches, 63 banks found, closed ones held | 6f719bd |
| Outline (locked goal) | die at most 3,090,051 um2 | 3,090,050 um2, 50.91% starting utilization in the frozen outline | 6f719bd |
| Synthesized cells | at most 120,000 | 54,352 | 2.0, 6f719bd |
| Model update, transform, lost samples, offset spread | 28 cycles, 2,200 cycles, 0, 0 | 23, 2,104, 0, 0 | bench `workload` |
| Coverage, lines and branches | 90% | 97.1% and 95.6% | 2.0, 6f719bd |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93.3%; 83.3% by the locked bench alone) / 17 of 20 (85%; 75% by the locked bench alone) | clean checkout, 4ac8e22 |
| Planted faults, the gating fault among them | caught | 5 of 5 | 2.0, 6f719bd |
| Gated units equal to their 1.1 form | proved | six by miter, the resampler by 400,000 cycles of comparison | `make gating-proofs`, 9b7a347 |
| Placed instances | about 31,000 (estimate) | 68,925 | 2.0, 6f719bd |

The placed count is about twice the 31,000-instance estimate. The fixed
datapath (Farrow resampler, contexts with 96-bit differences, FFT and
estimator) dominates, and one lander adds only about 2,750 cells, so the
sizing rule picked three landers (`runs/area_by_unit.rst`).

Listed and open: one gcell edge of global routing one track over the
adjusted capacity (C-4, allowance kept), the resampler proved equal to its
1.1 form by comparison only, and power figures that rest on typical views
(estimates). The flow extracts once for all corners and covers sign-off's
corner scaling with margins, and the SRAMs are black boxes to DRC and LVS.
The context's bad bank copies, which failed only their induction step, now
each fail from reset with a trace (`make gating-context-reach`, commit
6d8af22, `runs/context_reach.rst`).

### Release 3.0 in preparation

Release 3.0 will be a 150 MHz grade of the block (`clk_core` 6.667 ns) on
the outline and pins of 2.0, one layout signed off twice: as `olr` with the
133 MHz limits and as `olr150` with the 150 MHz limits
(`signoff/olr150.limits.toml`, locked). Release 2.0 stays the signed-off
release. Both configurations exist (`signoff/olr.toml`,
`signoff/olr150.toml`, sharing `signoff/olr_block.toml`) and pass their lock
check. `olr150` uses `design150.json` (clock period 6.667 ns) and the mode
SDCs `constraints/olr150_*.sdc`, which `scripts/grade_sdc.py` generates from
the `olr` ones (`make grade-sdc`, checked by `make grade-sdc-check`). The
RTL, the `olr` constraints and the 2.0 layout are unchanged. This step
measured the following.

| Measurement | Result | Record, commit |
|---|---|---|
| Locked testbench at 6.667 ns on the 2.0 RTL | 13 of 15 runs pass; stall (532-cycle output period) and gapstall (index read placed by core-cycle waits) fail | `runs/tb_period.rst`, 1ec97cc |
| Testbench revision with counts from the period | `tests/tb_period/olr_tb.patch` (sha256 `ae8139ab…`): 15 of 15 at 7.518 and 6.667 ns, logs at 7.518 ns equal to the locked bench's, faults 5 of 5, mutants 28/30 and 17/20 with the same 53 verdicts | `runs/tb_period.rst`, 1ec97cc |
| 2.0 layout, `clk_core` endpoints at the slow corner | worst +0.560 ns in func and capture, 14 classes under +0.85 ns | `runs/start_20.rst`, 6c8736d |
| 2.0 hold buffers | 1,354 against 818 in 1.1, mostly between gated bank trees and tap trees (377) and at SRAM inputs (141) | `runs/start_20.rst`, 6c8736d |
| 2.0 shift power at 25 MHz | 45.76 mW (1.1: 43.53 mW), estimate on typical views | `runs/start_20.rst`, 6c8736d |
| 2.0 clock wire by tree | taps 111.8 mm, 63 banks 213.2 mm, gate spine 8.2 mm | `runs/start_20.rst`, 6c8736d |
| 2.0 netlist placed and treed at 6.667 ns | setup +0.200 ns in func and capture at the slow corner (placement estimate), no class failing, no update stage needed | `runs/trial_150.rst`, 28f4333 |

`make release-2.0` rebuilds release 2.0 from a clone of its signed-off
commit 4ac8e22, runs that commit's own `make signoff`, and then `make
release-2.0-check`, which requires SIGNOFF PASS and the final DEF sha256
`3a8e00a59638…`. It ran from commit 28f4333 on 2026-12-23 in 94 minutes
with exit 0: SIGNOFF PASS for `olr` (30 passed, with lock, frozen, rebuilt
and levels not applicable), every project check of that commit passed, and
the final DEF had the stated digest. An earlier attempt, which exported the
commit's files without its history, gave SIGNOFF PASS but stopped at the
context's gating proofs, which read the 1.1 RTL from the history, so the
target now clones the commit.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the design, bench, coverage and mutants, takes the RTL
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
lock and design check of `olr150` (`signoff-design-150`), the check that the
`olr150` SDCs equal their generation (`grade-sdc-check` and its bad inputs),
and the check that the testbench revision applies to the locked testbench
(`tb-period-patch-check` and its bad input). The bench of `olr150` joins
once the revision is locked. The whole level is built and signed off by:

    make signoff

which rebuilds the layout to GDS, runs `signoff run signoff/olr.toml` in
every mode and corner with the STATUS run as an extra bench, and then the
scan shift, OCC, four-state reset, capture and STATUS benches on the final
netlist (`status-netlist` among them), the target check and the
utilization report, then `status-cover`, `status-proof` and
`status-proof-bad`, and last every gating proof with its bad copies, the
context's bounded checks and the duty of every gate on the workload
(`gating-proofs`, `gating-proofs-bad`, `gating-context-reach`,
`gating-duty`). It applies no ECO, because `ECO_RELEASE` in
`eco/eco.mk` is empty. `make signoff-record` runs the sign-off of
`signoff/olr.toml` alone and writes its figures to `runs/signoff.csv`.
`make release-1.1` and `make release-2.0` rebuild releases 1.1 and 2.0 as
described above. `make trial-150` places this build's netlist and builds its
tree with the `olr150` flow SDC in `build/trial_150`, and `make
trial-150-timing trial-150-ports` time it by class. Other targets:
`make place`, `make back-end` (clock tree to GDS and the clock report),
`make views` and `make views-check` (LEF, Liberty per mode and corner,
netlists, SPEF, SDC and clock latencies for the chip), `make hold-classes`,
`make trunk-report`, `make timing-classes`, `make endpoint-classes`, `make
bank-trees`, `make area-by-unit`, `make
layout-picture`, `make equivalence`, `make check-targets`, `make
model-check`. Metal-only functional ECOs on the spare cells go through
`eco/` (`eco/README.rst`), and the next one will be made on the layout of
release 2.0.

The project needs the sign-off command `signoff` (configurations in
`signoff/olr.toml` and `signoff/olr150.toml`, locked limits in
`signoff/olr.limits.toml` and `signoff/olr150.limits.toml`), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). `build/` is
a scratch folder; everything in it is rebuilt from the committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `olr_pkg.sv` holds the lander count |
| `tb/`, `model/` | self-checking testbench (locked, release 1.1), planted faults, open items in `tb/pending`, Python reference model and its vectors |
| `tests/` | OCC bench, four-state reset run, scan shift, capture and STATUS runs, on RTL and netlists, the extra bench of the lander path (`tests/benches`), the formal proofs of the STATUS clear and of every gated unit (`tests/gating`), the testbench revision for the period (`tests/tb_period`), and their bad inputs |
| `eco/` | metal-only ECO path on spare cells: map, stage, checks and make targets |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow, for each grade (`olr150_*` generated) |
| `flow/`, `scripts/` | layout stages and settings, own checks |
| `tools/` | tool command lines, synthesis script, equivalence job, log excerpts |
| `signoff/` | sign-off configurations and locked limits of both grades |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, and `signoff.csv`, the figures written by `make signoff-record` |
