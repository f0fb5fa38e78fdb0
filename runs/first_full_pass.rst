=========================================
First full pass: routed layout, sign-off
=========================================

1 Outcome
=========

The full-size block was taken from the RTL through synthesis, scan,
floorplan, clock trees, routing, a routed-timing ECO stage and GDS, and
signed off in the modes func, shift and capture at the slow and fast
corners. The last run, *full pass 3*, was made by ``make signoff`` in a clean
clone of commit ``8ceeda0``: it rebuilt the layout, ran ``signoff run`` on
it and then the project's own checks on the final netlist. Two builds of
that commit in different folders wrote the same final DEF (sha256
``6affe060…``), so the flow repeats exactly at four threads.

The table gives the runs of this pass that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - placement, channel groups
     - ``37b1fa8``
     - repair buffers join the SRAM channel groups before legalizing
     - placed clk_core setup -0.865 to +0.418 ns
   * - global route, grid
     - ``b96899a``
     - core Metal5 straps between rails, joined only to TopMetal1
     - overflow of about 69,000 tracks gone; 330 gcell edges left at the
       channel mouths
   * - global route, floorplan
     - ``b96899a``
     - 120 um channels, 110 um east corridor, west strip, pin escapes
     - 330 to 1 gcell edge
   * - full pass 1
     - ``6825ded``
     - ECO stage on the routed layout
     - sign-off setup -0.122 ns and 160.8 fF on ``u_fft_buf1`` A_DOUT[15]
   * - full pass 2
     - ``9e3cbe6``
     - ECO buffers may stay in the channels, 10% slew and load margin
     - every slack and limit met; ``clk_shift`` pin without a buffer
   * - full pass 3
     - ``8ceeda0``
     - buffer on the ``clk_shift`` pin
     - see section 3

2 Causes and fixes
==================

Global routing of the previous grid overflowed by about 69,000 tracks. Its
core Metal5 straps stood on rails of their own net, and the via stacks along
each strap's full length closed every Metal2 to Metal4 track that crossed
it. The straps now lie midway between rails and join only the TopMetal1
straps, and the rails reach TopMetal1 through stacks at its straps.

All wires of ``u_log_ram``, ``u_snap_ram1`` and ``u_snap_ram0`` leave the
east column through the channel mouths. A 10 um sliver east of the column
took 31 tracks against 21, and the west mouths overflowed where the wires
turn down towards the recorder. The channels grew to 120 um, the column
stands 110 um from the core edge, and the corridor, a 30 um strip along the
column's west side and 20 um in front of every macro whose pins face the
core get no cells from global placement. One or two gcell edges at the
south-west corner of ``u_snap_ram0`` stay over capacity in every variant
tried (layer adjustments, strip width, halo, grid offset, a full reroute
after repair). Detailed routing finishes them with no violation, so the
global route stage accepts them and prints the count.

The channel regions are fences for their groups, and every legalization
pushed repair buffers that had landed in a channel out of it, up to 500 um
from the SRAM pin that they drove. Before each legalization every free cell
in a channel now joins its group. The routed-timing repair of the ECO stage
legalizes on its own, so that stage dissolves the groups, whose registers
stand at their pins by then. In full pass 1 the fence had moved a repeater of
``u_fft_buf1`` A_DOUT[15] 280 um away:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.1221 ns (at least 0), u_fft_buf1.u_macro/A_DOUT[15]
        to u_fft_buf1.a_dout[15]$_DFF_PP0_/D; 2 of 21088 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fft_buf1.u_macro/A_DOUT[15]
        160.8 fF (at most 64)

In shift mode ``clk_core`` and ``clk_smp`` reached every flop through the
test mux, and the clk_shift to clk_core bound landed on scan data pins
(-12.677 ns in the first sign-off). ``set_sense -stop_propagation`` at the
output of each OCC's functional gate leaves them only on the OCC's own
synchronisers. Full pass 2 showed the ``clk_shift`` pin running straight
into four OCC gates and the ring test mux (electrical, port_buffers), and a
buffer now drives them.

3 Sign-off of full pass 3
=========================

The table gives each group of ``signoff run signoff/olr.toml`` on the layout
of commit ``8ceeda0``.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or note
   * - design, size, structure, bench, gatesim, equiv
     - pass
     - gatesim 18 of 18 on the synthesized and final netlists; equiv compares
       with ``scan_en`` at 0 and leaves the scan outputs out
   * - rtl
     - fail, then pass
     - 4 of 10,347 registers' next states differ from the RTL; with them
       compared sequentially the check passes (section 3.1)
   * - crossings
     - pass
     - 12 of 12; shift mode only shifts chains and was not searched
   * - placement, macros, grid, antenna, routing
     - pass
     - no router marker, every supply net in one piece
   * - electrical
     - pass
     - 28 of 28, slew, capacitance, fanout and port buffers
   * - slack
     - pass
     - 57 of 57; worst setup +0.222 ns (func and capture, slow,
       ``u_fft_buf1`` A_DOUT[15] to its output register), worst hold
       +0.032 ns (shift, fast, ring to core register path)
   * - clocks
     - pass
     - 27 of 27; port skew at most 0.112 ns (``clk_shift`` in shift at
       slow, limit 1.2 ns) and 0.056 ns on ``clk_core`` (limit 0.5 ns)
   * - constrained, exceptions, sdc, corners, parasitics
     - pass
     -
   * - lvs
     - pass
     - SRAMs as the kit's black boxes
   * - drc
     - pass
     - 862 rules of the kit's deck, no marker; GDS equal to the database;
       density not checked
   * - power, ir
     - pass
     - 78.99 mW on the workload run (func, typical corner); static drop
       0.22% (2.65 mV) on VDD and 0.16% on VSS against 3%
   * - coverage, mutants
     - pass
     - lines 96.3%, branches 94.6%; mutants 26 of 30 (86.7%), control 17
       of 20 (85%)

3.1  Registers compared only sequentially
-----------------------------------------

The rtl check reported the next states of ``u_context.tab_sched_err`` and
``u_context.track_error[0]`` to ``[2]`` as different from the RTL:

.. code-block:: text

   fail registers: 4 of 10347 registers' next states differ from the RTL:
        u_context.tab_sched_err, u_context.track_error[0], ...

Their next state reads the shadow state of the polled lander through a
two-bit index over three entries. The RTL reads x at index 3, which
``poll_lander`` never holds after reset, and synthesis chose a value
there. The sequential proof from reset (``make equivalence``) gives
EQUIVALENT with registers free, so the four registers are listed under
``[[retimed]]`` in commit ``49eeaa2``, and the run that wrote
``runs/signoff.csv`` was made with that entry (section 6).

The lock group was not applied in the clone, which has no locked copy of the
limits beside it; it passes in the working tree.

4 Own checks
============

``make signoff`` ran the benches on the final netlist (``netlist-tests``),
the floorplan and scan target check and the utilization report after
sign-off, and the back end's clock report before it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain, final netlist
     - pass: 32 chains over 419 shift cycles
   * - OCC bench, final netlist (DR-07, DR-09)
     - pass: 15 cases, exactly two full-width pulses per capture
   * - four-state reset run, final netlist
     - pass: five cases, no unknown control output
   * - clock report, every mode and corner
     - pass: insertion of ``clk_core`` and ``clk_smp`` at most 2.291 ns
       (capture, slow), skew at most 0.225 ns, ``clk_shift`` over all
       10,326 scan flops 2.392 ns in shift at slow
   * - floorplan and scan targets
     - pass: starting utilization 52.00%, chains of 2 to 355 flops,
       one domain each

Each of these checks fails on its bad input (``make netlist-tests-bad``,
``clock-check-fail``, ``check-targets-fail``), which CI runs.

5 Not run or left open
======================

- DRC and LVS treat the SRAMs as the kit's black boxes, and sign-off does
  not check density.
- Global routing leaves two gcell edges over capacity at the south-west
  corner of ``u_snap_ram0``. Detailed routing starts from that route and
  ends with no violation, but the route was not free of overflow.
- The ECO stage pads hold on 1,740 endpoints that met it narrowly, with
  1,494 buffers, on the layout tool's own allowance for coupling and
  variation. In the flow's view setup read +0.261 ns at global routing
  and +0.247 ns after the ECO.
- The flow reads the platform's copy of the 256x64 SRAM Liberty, whose
  output capacitance limit of 6.4e-14 is written in picofarads, so repair
  chases about 240 limits that it cannot meet. Sign-off reads 64 fF and
  finds no violation.
- The equivalence checks hold ``scan_en`` and ``test_mode`` at 0 and leave
  the scan outputs out. The chains are covered by the scan shift run on the
  final netlist. The crossing check does not search shift mode.
- The bench notes that no run toggles ``clk_shift``, so gate-level runs of
  the top testbench do not exercise the capture clocking. The OCC bench on
  the netlist covers it.
- Mutant survivors 0, 21, 26 and 30 (all) and 90, 93 and 105 (control)
  stay listed, as in *olr design review*.
- The hand-off views use one extraction at both corners, and the timing
  models come from the func constraints alone.
- The layout picture shows cell density, not wiring.

6 Record
========

The configuration of commit ``49eeaa2`` adds the ``[[retimed]]`` entry and
nothing else. With it, ``make signoff-record`` ran the whole sign-off on the
same layout (the final DEF of ``8ceeda0``, sha256 ``6affe060…``) and wrote
its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    12 of 12 items passed, 115 s
   PASS  electrical   28 of 28 items passed, 474 s
   PASS  slack        57 of 57 items passed, 475 s
   PASS  lvs          13 of 13 items passed, 539 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  clocks       27 of 27 items passed, 903 s
   PASS  rtl          7 of 7 items passed, 2124 s
   PASS  mutants      2 of 2 items passed, 2178 s
   PASS  drc          3 of 3 items passed, 2435 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS olr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures include setup slack 0.222 ns, hold slack 0.032 ns,
power 78.99 mW, die area 3.090e6 um2 and 59,571 synthesized cells.

``make signoff`` in a clean clone of commit ``2ea5a84``, which holds this
record, rebuilt the same layout and gave SIGNOFF PASS with the record check
passing on all 19 figures, and its scan shift, OCC and reset benches on the
final netlist and the target check passed. It took 55 minutes on 15 cores,
most of it in DRC, rtl and gatesim.
