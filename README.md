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

This is release 1.1 (`VERSION`, release notes in
[doc/release_notes.rst](doc/release_notes.rst)). The main line carries the
1.1 function in its RTL: STATUS is write-one-to-clear, ID reads 0x4F4C5202,
and the sources of the three flags are one-cycle strobes. Its testbench is
the locked 1.1 testbench, which adds the STATUS run (`+test=status`) to that
of 1.0. Release 2.0, which adds functional clock gating to cut power, is in
progress and is not signed off. Its power goal of 55.7 mW (70% of the
79.68 mW of the 1.0 and 1.1 layout) is in the locked limits and stands open
in `tb/pending`. A layout built by `make` on the main line comes from the
1.1 RTL through the whole flow, so it is not a released database.

Release 1.1 was made as a metal-only ECO on the routed layout of release
1.0 (15 spare gates, 44 nets rerouted, no cell added or moved). Its
signed-off files are those of commit c5a0767, and the commits from there to
the tag v1.1 (b9efa1a) change only documents and CI. The GDS of 1.0 and 1.1 differ on Metal1 to
Metal5 and Via1 to Via4 only, and the LEF of 1.1 equals that of 1.0. The
run record is `runs/eco_status_w1c.rst`, and the findings behind it are
rows R3-1 to R3-4 of `doc/design_review.rst`.

Release 1.1 is rebuilt by `make release-1.1`. It exports the files of
c5a0767 into `build/release_1_1`, runs that commit's own `make signoff`
there with the environment cleared, and then `make release-1.1-check`,
which requires SIGNOFF PASS in both reports of that run (names `olr` and
`olr-status_w1c`), a final DEF with sha256 `566002109d68…` and a changed
DEF with sha256 `b73fba555aff…`. `make release-check-fail` shows that the
check refuses a failed report and another DEF.

`make signoff` in a clean checkout of commit c5a0767 rebuilt the 1.0 layout
bit for bit (final DEF sha256 `566002109d68…`) and gave **SIGNOFF PASS** for
it (30 checks passed, record 19 of 19, with lock, frozen, rebuilt and levels
not applicable). It applied the ECO (changed DEF sha256 `b73fba555aff…`,
the same as in the working tree) and gave **SIGNOFF PASS** for the ECO's own
configuration (30 checks passed, record 19 of 19, with lock, rebuilt, levels
and faults not applicable). It passed every project bench on both netlists
(scan shift through 32 chains, OCC 15 cases, four-state reset, capture per
domain, STATUS runs), the target checks, both equivalence steps with the
broken input refused, the formal proof and the mask comparison, in 126
minutes. The lock check was not applicable because that checkout lies
outside the project's folder. It passed 1 of 1 in the working tree of that
commit.

<img src="doc/eco_status_w1c.png" width="420" alt="Spare cells used by the ECO and the nets it rerouted, near the register file">

| Target of the ECO | Limit | Measured | Run, commit |
|---|---|---|---|
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | ECO sign-off, c5a0767 |
| Base layers, placement, clock tree, pins, outline of 1.0 | unchanged | frozen 7 of 7; GDS base layers equal | ECO sign-off and `eco-masks`, c5a0767 |
| Changed netlist against the patched RTL | proved | EQUIVALENT, through the patched synthesis | `eco-equivalence`, c5a0767 |
| Every group of the ECO's sign-off, every mode and corner | SIGNOFF PASS | SIGNOFF PASS, 30 checks | `make signoff`, clean checkout of c5a0767 |
| Setup and hold, every mode and corner | 0 | +0.163 ns and +0.043 ns, as 1.0; changed endpoints at least +1.900 ns setup | ECO sign-off, c5a0767 |
| STATUS and ID tests of the interface | pass | status run passes on the patched RTL and the ECO netlist | STATUS runs of the ECO, c5a0767 |

Release 1.0 (commit 2a1cde5, tag v1.0) is the block as handed to chip
integration with its views (`make views`) and integration notes
([doc/integration.rst](doc/integration.rst)). `make signoff` in a clean
checkout of its release commit gave SIGNOFF PASS (31 checks passed, the
record within 2% of `runs/signoff.csv`, with frozen, rebuilt and levels not
applicable) and passed every bench on the final netlist, in 60 minutes, on
the same layout as the figures below. That clone lay where the lock could be
compared, so both the lock and the record check ran. The runs that count 30
checks had one of the two not applicable, and no check is missing from them.

The layout of release 1.0 is **signed off**: `make signoff-record` in a
clean checkout of commit 64aba57 rebuilt the layout and gave SIGNOFF PASS
(30 checks passed, with frozen, rebuilt, levels and record not applicable,
none open, in 56 minutes) with the locked limits that carry the frozen
outline, and wrote the main figures to `runs/signoff.csv`. The scan shift, OCC, four-state reset
and capture benches on its final netlist, the target check and the
utilization report pass. The run record is `runs/closure_pass.rst`, and the
fixes behind it are rows C-1 to C-8 of `doc/design_review.rst`.

The RTL was frozen at commit d02ba89. It changed in commit c34a575,
because the poll reads of the context's shadow array gave x past the last
lander (C-2), and in commit 1ba0b48, which takes in the change of release
1.1. An assertion outside synthesis was narrowed in 64aba57. The outline is
die 2,145.60 x 1,440.18 um (3,090,050 um2) and core 2,125.44 x 1,417.50 um,
sized at 52% starting utilization, and is a goal of the locked limits. The
flow now keeps this core through the settings `CORE_WIDTH` and
`CORE_HEIGHT` in place of sizing it from the utilization, and the target
check holds the core to them and reports the starting utilization.

Every target is listed below with the run and commit that measured it.
"Closure" is the sign-off run of the clean checkout of 64aba57, whose
layout is the same as that of c9fbd72.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup after routing, every mode, slow, typical and fast corner, 5% OCV | 0 | +0.163 ns (func and capture, slow; SRAM read of u_fft_buf1) | closure, 64aba57 |
| Hold after routing, every mode | 0 | +0.043 ns (shift, fast; scan input); func and capture +0.073 ns | closure, 64aba57 |
| Insertion delay, clk_core and clk_smp, OCC included | 2.7 ns | 2.411 ns (clk_core, capture, slow) | clock report, c9fbd72 |
| Skew per domain, every mode | 0.6 ns | at most 0.248 ns (clk_shift over all 10,326 scan flops in shift) | clock report, c9fbd72 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | no violation | closure, 64aba57 |
| DRC, LVS | no violation | pass (SRAMs as the kit's black boxes, density not checked) | closure, 64aba57 |
| Routing, antenna, grid | no violation | pass; global route leaves 1 gcell edge one track over, detailed route clean | closure, 64aba57 |
| Static IR drop per rail | 3% | 0.25% (VDD) | closure, 64aba57 |
| Power on the sustained workload | 55.7 mW, goal of release 2.0, open | 79.7 mW | closure, 64aba57 |
| Port budgets (ADC 1.0/7.0 ns, stream 3.7 ns, ring and scan 40%) | specification | met, port skew within the limit | closure, 64aba57 |
| Clock-domain crossings, bounded by the shorter period | listed and synchronised | 12 of 12 pass | closure, 64aba57 |
| Scan chains | 32, at most 400 flops | 32, longest 355; shift through every chain passes on the final netlist | closure, 64aba57 |
| OCC pulses and capture per domain on the netlist | two full-width pulses | OCC 15 cases; capture of core, smp and ring with no mismatch | closure, 64aba57 |
| Control outputs known after reset, four-state | no unknown | five cases pass | closure, 64aba57 |
| Outline (locked goal) | die at most 3,090,051 um2 | 3,090,050 um2, 52.00% starting utilization | closure, 64aba57 |
| Synthesized cells | at most 120,000 | 59,316 | closure, 64aba57 |
| Pin edges, macro orientation, layers | specification | met | `make check-targets`, 64aba57 |
| Model update, last bin to new coefficients | 28 cycles | 23 cycles | bench `workload` |
| Transform duration | 2,200 cycles | 2,104 cycles | bench `workload` |
| Lost input samples in the sustained run | 0 | 0 | bench `workload` |
| Update offset spread | 0 | 0 | bench `workload` |
| Coverage, lines and branches | 90% | 97.0% and 96.0% | closure, 64aba57 |
| Mutants caught, all modules / control | 85% / 70% | 28 of 30 (93.3%; 86.7% by the bench alone) / 18 of 20 (90%) | closure, 64aba57 |
| Placed instances | about 31,000 (estimate) | 73,231 (sign-off count, 711 spare and 232 tie cells in it) | closure, 64aba57 |
| Equivalence, final netlist against the synthesized one and the RTL | proved | pass, every register compared | closure, 64aba57 |

The placed count is about twice the 31,000-instance estimate. The fixed
datapath (Farrow resampler, contexts with 96-bit differences, FFT and
estimator) dominates, and one lander adds only about 2,750 cells, so the
sizing rule picked three landers (`runs/area_by_unit.rst`).

Open and listed are the power goal of release 2.0 (`tb/pending`) and one
gcell edge of global routing one track over the adjusted capacity (C-4).
The flow extracts once for all corners and covers sign-off's corner scaling
with margins, and the SRAMs are black boxes to DRC and LVS.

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
(`status-proof`, `status-proof-bad`), and the release check on a failed
report (`release-check-fail`). The whole level is built and signed off by:

    make signoff

which rebuilds the layout to GDS, runs `signoff run signoff/olr.toml` in
every mode and corner with the STATUS run as an extra bench, and then the
scan shift, OCC, four-state reset, capture and STATUS benches on the final
netlist (`status-netlist` among them), the target check and the
utilization report, and last `status-cover`, `status-proof` and
`status-proof-bad`. It applies no ECO, because `ECO_RELEASE` in
`eco/eco.mk` is empty. `make signoff-record` runs the sign-off of
`signoff/olr.toml` alone and writes its figures to `runs/signoff.csv`.
`make release-1.1` rebuilds release 1.1 as described above. Other targets:
`make place`, `make back-end` (clock tree to GDS and the clock report),
`make views` and `make views-check` (LEF, Liberty per mode and corner,
netlists, SPEF, SDC and clock latencies for the chip), `make hold-classes`,
`make trunk-report`, `make timing-classes`, `make area-by-unit`, `make
layout-picture`, `make equivalence`, `make check-targets`, `make
model-check`. Metal-only functional ECOs on the spare cells go through
`eco/` (`eco/README.rst`), and the next one will be made on the layout of
release 2.0.

The project needs the sign-off command `signoff` (configuration in
`signoff/olr.toml`, locked limits in `signoff/olr.limits.toml`), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). `build/` is
a scratch folder; everything in it is rebuilt from the committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `olr_pkg.sv` holds the lander count |
| `tb/`, `model/` | self-checking testbench (locked, release 1.1), open items in `tb/pending`, Python reference model and its vectors |
| `tests/` | OCC bench, four-state reset run, scan shift, capture and STATUS runs, on RTL and netlists, the formal proof of the STATUS clear, and their bad inputs |
| `eco/` | metal-only ECO path on spare cells: map, stage, checks and make targets |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow |
| `flow/`, `scripts/` | layout stages and settings, own checks |
| `tools/` | tool command lines, synthesis script, equivalence job, log excerpts |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, and `signoff.csv`, the figures written by `make signoff-record` |
