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

<img src="doc/layout.png" width="420" alt="Routed olr block: FFT buffers north, recorder SRAMs in the east column with their channels, schedule and table SRAMs south">

## Status

The block is **signed off**: `signoff run signoff/olr.toml` gives SIGNOFF
PASS (29 checks passed, none open) on the routed layout of the first full
pass, with the configuration of commit 49eeaa2 and the layout that commit
8ceeda0 builds (`runs/first_full_pass.rst`). `signoff/pending` is empty.
The run wrote its main figures to `runs/signoff.csv` (`make
signoff-record`), and later runs are held within 2% of them.

The RTL is frozen at commit d02ba89: no RTL file has changed since, and no
run of the first full pass asked for a change. A later RTL change needs a
reason from a report, a review or a failing test. The outline is fixed from
the 52% starting utilization of the trial netlist: die 2,145.60 x
1,440.18 um (3,090,050 um2), core 2,125.44 x 1,417.50 um. The locked
limits do not carry the outline yet.

Every target is listed below with the run and commit that measured it. The
layout figures come from the first full pass (`runs/first_full_pass.rst`),
whose layout `make signoff` rebuilds from a clean checkout of commit
8ceeda0.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup after routing, every mode, slow, typical and fast corner, 5% OCV | 0 | +0.222 ns (func and capture, slow; SRAM read of u_fft_buf1) | full pass 3, 8ceeda0 |
| Hold after routing, every mode | 0 | +0.032 ns (shift, fast; ring to core register path) | full pass 3, 8ceeda0 |
| Insertion delay, clk_core and clk_smp, OCC included | 2.7 ns | 2.291 ns (clk_core, capture, slow) | clock report, 8ceeda0 |
| Skew per domain, every mode | 0.6 ns | at most 0.225 ns (clk_core; clk_shift over all 10,326 scan flops in shift) | clock report, 8ceeda0 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC | no violation | full pass 3, 8ceeda0 |
| DRC, LVS | no violation | pass, 862 rules of the kit's deck (SRAMs as black boxes, density not checked); LVS passes (SRAMs as the kit's black boxes) | full pass 3, 8ceeda0 |
| Routing, antenna, grid | no violation | pass; global route leaves 2 gcell edges over, detailed route clean | full pass 3, 8ceeda0 |
| Static IR drop per rail | 3% | 0.22% (2.65 mV, VDD) | full pass 3, 8ceeda0 |
| Power on the sustained workload | none | 79.0 mW | full pass 3, 8ceeda0 |
| Port budgets (ADC 1.0/7.0 ns, stream 3.7 ns, ring and scan 40%) | specification | met, port skew within the limit | full pass 3, 8ceeda0 |
| Clock-domain crossings | listed and synchronised | 12 of 12 pass | full pass 3, 8ceeda0 |
| Scan chains | 32, at most 400 flops | 32, longest 355; shift through every chain passes on the final netlist | `make signoff`, 8ceeda0 |
| OCC pulses on the netlist (DR-07, DR-09) | two full-width pulses | 15 cases pass | `make signoff`, 8ceeda0 |
| Control outputs known after reset, four-state | no unknown | five cases pass | `make signoff`, 8ceeda0 |
| Outline | 3:2 at 52% starting utilization | 2,125.44 x 1,417.50 um core, 52.00% | `runs/trial_placement.rst` |
| Pin edges, macro orientation, layers | specification | met | `make check-targets`, 8ceeda0 |
| Model update, last bin to new coefficients | 28 cycles | 23 cycles | bench `workload`, 3035755 |
| Transform duration | 2,200 cycles | 2,104 cycles | bench `workload` |
| Lost input samples in the sustained run | 0 | 0 | bench `workload` |
| Update offset spread | 0 | 0 | bench `workload` |
| Coverage, lines and branches | 90% | 96.3% and 94.6% | full pass 3, 8ceeda0 |
| Mutants caught, all modules / control | 85% / 70% | 26 of 30 (86.7%) / 17 of 20 (85%) | full pass 3, 8ceeda0 |
| Placed instances | about 31,000 (estimate) | 74,070 after routing, fillers not counted | full pass 3, 8ceeda0 |
| Equivalence, final netlist against the synthesized one | proved | pass | full pass 3, 8ceeda0 |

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
DEF, holds the placed design to the floorplan and scan targets, and runs the
block benches (`tests/tests.mk`) on the RTL and on the placed, stitched
netlist, each with its broken input. The whole level is built and signed off
by:

    make signoff

which rebuilds the layout to GDS, runs `signoff run signoff/olr.toml` in
every mode and corner, and then the scan shift, OCC and four-state reset
benches on the final netlist, the target check and the utilization report.
From a clean checkout it took 55 minutes, five of them to the GDS, and gave
SIGNOFF PASS with every own check passing. Other
targets: `make place`, `make back-end` (clock tree to GDS and the clock
report), `make views` (LEF, Liberty, netlist, SPEF and SDC for the chip),
`make equivalence`, `make check-targets`, `make model-check`.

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
| `tests/` | OCC bench, four-state reset run, scan shift run, on RTL and netlists, and their bad inputs |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow |
| `flow/`, `scripts/` | layout stages and settings, own checks |
| `tools/` | tool command lines, synthesis script, equivalence job, log excerpts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, and `signoff.csv`, the figures written by `make signoff-record` |
