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

<img src="doc/layout.png" width="420" alt="Routed olr block from the GDS: FFT buffers north-west, log and snapshot SRAMs in the east column, table and schedule SRAMs south"> <img src="doc/clock_trees.png" width="360" alt="Clock trees of the routed block by domain">

## Status

This is release 3.0 (`VERSION`, release notes in
[doc/release_notes.rst](doc/release_notes.rst)), the 150 MHz grade of the
block. One layout, built at 150 MHz by the flow of commit 307cc39 (final
DEF sha256 `d14c608c49ab…`), is sold at two grades: `olr150` (clk_core
6.667 ns, setup uncertainty 0.200 ns, `signoff/olr150.toml`) and `olr`
(7.518 ns, 0.226 ns, `signoff/olr.toml`). The RTL, function and register
interface (ID 0x4F4C5202) are those of 2.0, frozen at commit 9b7a347,
because the 2.0 netlist placed at 150 MHz met the grade (`runs/trial_150.rst`)
and the routed 3.0 layout closes every class without a new stage. The
outline, pins, pin layers, grid and macro places are those of 2.0
(`make lef-compare`), so the chip takes 3.0 in place of 2.0. The latencies
in ns at both grades are in [doc/interface.rst](doc/interface.rst),
section 10.

Release 3.0 is **signed off at both grades**. `make signoff` in a clean checkout of commit 5f863da (the layout of
307cc39 with the record of both grades) rebuilt the layout to GDS bit for
bit (final DEF sha256 `d14c608c49ab…`) and gave **SIGNOFF PASS olr150**
and **SIGNOFF PASS olr**, 31 checks passed each (lock and record
included; frozen, rebuilt and levels not applicable). Every project check
that followed passed: port offsets and the update offer check of both
runs, scan shift through 32 chains, OCC 15 cases at 6.667 and 7.518 ns,
four-state reset, capture of core, smp and ring with the bank check, the
status run on the final netlist, target check and utilization, the STATUS
proof and its bad copy, every gating proof with its bad copies, the
context's bounded checks and the duty of every gate, in 97 minutes. Nothing stands in `tb/pending`.

Every target is listed below with the run and commit that measured it.
"150" is the `olr150` sign-off of the 3.0 layout, "133" its `olr` sign-off,
both of commit 307cc39 (`runs/closure_30.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup after routing, every mode and corner, 5% OCV | 0 | +0.248 ns at 150 MHz; +1.073 ns at 133 MHz | 150, 133 |
| Hold after routing, every mode | 0 | +0.044 ns at 150 MHz and at 133 MHz | 150, 133 |
| Insertion delay, clk_core and clk_smp, OCC and gate included | 2.7 ns | 2.520 ns (clk_core, capture, slow) | clock report on sign-off's extraction |
| Skew per domain over every sink, SRAM clock pins included | 0.6 ns | at most 0.434 ns (register skew 0.251 ns, SRAM lead 0.284 ns) | same |
| Record stream output stage from the mean clock arrival | 0.3 ns | -0.041 to +0.003 ns | `make port-offsets`, 150 |
| Power on the sustained workload, typical corner | 55.7 mW at 150 MHz (locked goal) | 47.07 mW at 150 MHz; 43.48 mW at 133 MHz (2.0: 43.96) | 150, 133 |
| Slew, capacitance, fanout, port budgets, crossings | specification | 28 of 28 electrical, 12 of 12 crossings, both grades | 150, 133 |
| DRC, LVS, routing, antenna, grid | no violation | pass (SRAMs as the kit's black boxes) | 150, 133 |
| Static IR drop per rail | 3% | 0.31% (3.73 mV) | 150 |
| Outline, pins, pin layers, macro places | those of 2.0 | equal: SIZE 2145.6 BY 1440.18, 183 pins, 7 macros | `make lef-compare` |
| Register interface, ID | those of 2.0 | locked testbench 18 of 18 at both periods, status run on the final netlist | 150, 133 |
| Scan chains | 32, at most 400 flops | 32, longest 356, 10,339 scan flops, shift passes on the final netlist | `make netlist-tests` |
| OCC pulses at 150 and 133 MHz, four-state reset, capture per domain | specification | OCC 15 cases at each period, reset 5 cases, capture core, smp and ring with 0 mismatches and the closed banks held | `make netlist-tests` |
| Model update, transform, lost samples, offset spread | 28 cycles, 2,200 cycles, 0, 0 | 23 to the offer (24 to the pending-set write), 2,104, 0, 0 | bench `workload`, `make update-offer-check` |
| Coverage, lines and branches | 90% | 97.1% and 95.6% | 150 |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 / 17 of 20, at both periods | 150, 133 |
| Planted faults | caught | 5 of 5 at both periods | 150, 133 |
| Outline (locked goal) | die at most 3,090,051 um2 | 3,090,050 um2, 51.51% starting utilization | `make utilization` |
| Synthesized cells | at most 120,000 | 56,692 | 150 |
| Hold buffers | against 2.0's 1,354 | 992 | `make hold-classes` |
| Placed instances | about 31,000 (estimate) | 70,553 | 150 |

What was done for the grade, each with its run record:

- `runs/tb_period.rst`: the testbench revision that takes its counts from
  the period, now the locked bench (`make tb-period-patch-check` holds the
  bench to the patch).
- `runs/start_20.rst`, `runs/trial_150.rst`: the 2.0 starting point and
  the 2.0 netlist placed at 150 MHz.
- `runs/estimate_correlation.rst`: the tree stage's estimate against the
  routed extraction; the measured wire RC and a flow hold of the OCC test
  muxes were tried and taken back, with their reasons.
- `runs/skew_classes.rst`: skew of the critical classes split into arrival
  and derate after pessimism removal; the cause of the SRAM clock lead.
- `runs/scan_order.rst`: scan chains along the leaf clock trees (hops
  between trees 4,390 to 137, hold buffers 1,212 to 992).
- `runs/trial_bank_centre.rst`: gates at the centre of their banks, not
  kept.
- `runs/closure_30.rst`: the layout, slack by class against 2.0, clock
  figures, hold buffers by class, port timing, power by group and unit, and
  what failed on the way.

Listed and open: the SRAM clock lead is not set by the tree stage (0.284 ns
used of 0.349 ns on the final layout, 0.461 ns on a trial layout); the FFT
multiply bank's gate stands 1,100 um from its registers and its bank was
moved to the trunk end instead; the `u_snap_ram0` output registers drift
along their row (reads +0.513 ns); the flow reads `rec_ready` setup 0.20 to
0.28 ns pessimistic; power rests on typical views (estimates); the
resampler is equal to its 1.1 form by comparison only; one global-route
edge stays over under the allowance of 1.0 (C-4); the SRAMs are black boxes
to DRC and LVS.

Release 2.0 (signed-off commit 4ac8e22, tag v2.0) and release 1.1
(c5a0767, tag v1.1) stay buildable: `make release-2.0` clones 4ac8e22 and
runs its own `make signoff`, then `make release-2.0-check` requires SIGNOFF
PASS and the final DEF sha256 `3a8e00a59638…` (ran from 28f4333 in 94
minutes, exit 0); `make release-1.1` does the same for c5a0767 (ran once,
110 minutes, exit 0). Neither file set changed, so neither was rerun.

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
design, bench, coverage and mutants of `olr150` at 6.667 ns
(`signoff-design-150`), the check that the `olr150` SDCs equal their
generation (`grade-sdc-check` and its bad inputs), the check that the
locked testbench is the period revision (`tb-period-patch-check` and its
bad input), and the bad inputs of the port offset and update offer checks
(`port-offsets-fail`, `update-offer-check-fail`). The whole level is built
and signed off by:

    make signoff

which rebuilds the layout to GDS, runs `signoff run signoff/olr150.toml`
and then `signoff run signoff/olr.toml` in every mode and corner with the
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
`make release-1.1` and `make release-2.0` rebuild releases 1.1 and 2.0 as
described above. `make trial-150` places this build's netlist and builds its
tree with the `olr150` flow SDC in `build/trial_150`, and `make
trial-150-timing trial-150-ports` time it by class. Other targets:
`make place`, `make back-end` (clock tree to GDS and the clock report),
`make views` and `make views-check` (LEF, Liberty per mode and corner
for each grade, netlists, SPEF, SDC and clock latencies for the chip),
`make clock-report-signoff`, `make port-offsets`, `make
update-offer-check`, `make estimate-correlation`, `make skew-split`,
`make lef-compare` (against 2.0), `make shift-power`, `make hold-classes`,
`make trunk-report`, `make timing-classes`, `make endpoint-classes`, `make
bank-trees`, `make area-by-unit`, `make
layout-picture`, `make equivalence`, `make check-targets`, `make
model-check`. Metal-only functional ECOs on the spare cells go through
`eco/` (`eco/README.rst`), and the next one will be made on the layout of
release 3.0.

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
| `tb/`, `model/` | self-checking testbench (locked, the period revision of release 3.0), planted faults, open items in `tb/pending`, Python reference model and its vectors |
| `tests/` | OCC bench, four-state reset run, scan shift, capture and STATUS runs, on RTL and netlists, the extra bench of the lander path (`tests/benches`), the formal proofs of the STATUS clear and of every gated unit (`tests/gating`), the testbench revision for the period (`tests/tb_period`), and their bad inputs |
| `eco/` | metal-only ECO path on spare cells: map, stage, checks and make targets |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow, for each grade (`olr150_*` generated) |
| `flow/`, `scripts/` | layout stages and settings, own checks |
| `tools/` | tool command lines, synthesis script, equivalence job, log excerpts |
| `signoff/` | sign-off configurations and locked limits of both grades |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, and `signoff.csv`, the figures written by `make signoff-record` |
