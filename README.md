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

<img src="doc/layout.png" width="420" alt="Placed olr block: FFT buffers north, recorder SRAMs north-east, schedule and table SRAMs south">

## Status

The block is **not signed off**. The RTL, testbench, constraints of all three
modes and the flow to GDS are in place. The first routed layout passed DRC,
LVS, routing, antenna, grid, power and IR drop in sign-off, and misses setup
on SRAM reads, shift-mode setup (a constraint fault) and SRAM pin slew; the
misses stand in `signoff/pending`. Every target is listed below with the run
and commit that measured it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup at placement, slow corner, 5% OCV, ideal clocks | within 5% of 7.518 ns | +0.119 ns | `runs/placement_repair.rst`, a8bfc02 |
| clk_smp setup at placement | within 5% of 15.625 ns | +5.106 ns | same |
| Hold, fast corner | 50 ps uncertainty | -0.294 ns before the clock tree (not yet repaired) | same |
| Insertion delay, clk_core and clk_smp, OCC included | 2.7 ns | 2.096 ns (capture, slow) | `runs/first_signoff.rst`, 1bcede8 |
| Skew per domain, every mode | 0.6 ns | at most 0.237 ns (clk_shift over all flops, slow) | `runs/back_end_first_route.rst`, 9488e79 |
| Setup after routing, slow corner | 0 | -0.575 ns func/capture, -12.677 ns shift (open) | `runs/first_signoff.rst` |
| Hold after routing | 0 | +0.044 ns | `runs/first_signoff.rst` |
| DRC, LVS | no marker | pass | `runs/first_signoff.rst` |
| Port budgets (ADC 1.0/7.0 ns, stream 3.7 ns, ring and scan 40%) | specification | constrained, early check passes | `make signoff-early`, 4be9327 |
| Scan chains | at most 400 flops | 31 chains, longest 355 | `make check-targets`, a8bfc02 |
| Outline | 3:2 at 52% starting utilization | 2,125.44 x 1,417.50 um core, 52.0% | `runs/trial_placement.rst` |
| Pin edges, macro orientation, layers | specification | met | `make check-targets` |
| Static IR drop per rail | 3% | 0.10% | `runs/first_signoff.rst` |
| Model update, last bin to new coefficients | 28 cycles | 23 cycles | bench `workload`, 3035755 |
| Transform duration | 2,200 cycles | 2,104 cycles | bench `workload` |
| Lost input samples in the sustained run | 0 | 0 | bench `workload` |
| Update offset spread | 0 | 0 | bench `workload` |
| Placed instances | about 31,000 (estimate) | 67,168 | `runs/placement_repair.rst` |
| Equivalence, placed netlist against RTL | proved | EQUIVALENT | `tools/logs/equivalence_placed.txt` |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 / 17 of 20 | clean CI run, 475b5e7 |

The placed count is about twice the 31,000-instance estimate. The fixed
datapath (Farrow resampler, contexts with 96-bit differences, FFT and
estimator) dominates, and one lander adds only about 2,750 cells, so the
sizing rule picked three landers.

## Build and test

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff` on the design, bench, coverage and mutants, takes the RTL
through synthesis, floorplan, scan, power grid and placement, proves the
placed netlist equal to the RTL, runs the early sign-off check on the placed
DEF and holds the placed design to the floorplan and scan targets. Other
targets: `make place`, `make signoff-early`, `make equivalence`,
`make check-targets`, `make model-check`, and the block's own benches in
`tests/tests.mk` (`occ-rtl`, `reset4`, `scan-shift`).

The project needs the sign-off command `signoff` (configuration in
`signoff/olr.toml`, locked limits in `signoff/olr.limits.toml`), the IHP
SG13G2 kit under `$PDK_ROOT`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst). `build/` is
a scratch folder; everything in it is rebuilt from the committed files.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `olr_pkg.sv` holds the lander count |
| `tb/`, `model/` | self-checking testbench, Python reference model and its vectors |
| `tests/` | OCC bench, four-state reset run, scan shift run, and their bad inputs |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow |
| `flow/`, `scripts/` | layout stages and settings, own checks |
| `tools/` | tool command lines, synthesis script, equivalence job, log excerpts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
