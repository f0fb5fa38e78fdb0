=============================================
Closure pass: every class of miss at its cause
=============================================

1 Outcome
=========

The block was rebuilt from the RTL with the fixes of findings C-1 to C-8
(*olr design review*), spare cells for metal-only changes, and the locked
limits that now carry the frozen outline (``die_area_um2`` at most
3,090,051) and a cells ceiling of 120,000. ``make signoff-record`` in a clean
clone of commit ``64aba57`` rebuilt the layout to GDS and ran ``signoff
run`` on it with ``--record``. The scan shift, OCC, four-state reset and
capture benches on the final netlist, the target check and the utilization
report followed in the same clone. The final DEF of that clone has the same
sha256 (``566002109d68…``) as the working build of the same flow, so the
layout repeats exactly at four threads.

The table gives the runs of this pass that decided something. Slack
figures are sign-off's unless the flow is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - rebuild 1
     - ``49c90b1``
     - crossing bounds (C-1), poll read (C-2), SRAM Liberty copies (C-5),
       spares, no hold padding
     - flow setup -9.72 ns on the scan outputs: the flow constraints bounded
       ``clk_core`` into ``clk_shift`` by 7.518 ns, which covers paths that
       no mode times
   * - rebuild 2
     - ``361b84d``
     - functional clocks into ``clk_shift`` keep one ``clk_shift`` period in
       the flow constraints; kit via resistance
     - global route 0 edges over; flow setup +0.034 ns, sign-off -0.077 ns
       (``u_resampler`` Farrow products) and hold +0.009 ns
   * - rebuild 3 to 5
     - ``040e7e2``
     - hold margin 0.05 ns, routed repair setup margin 0.12 ns; Metal2 0.3
       and Metal3 0.15 adjustments
     - global route stopped on 1 gcell edge over in each (C-4)
   * - rebuild 6
     - ``c9fbd72``
     - adjustments back to 0.4 and 0.25, overflow allowance kept
     - sign-off slack 57 of 57, setup +0.163 ns, hold +0.043 ns
   * - full sign-off
     - ``64aba57``
     - clean clone, ``make signoff-record``
     - see section 3

2 Causes and fixes
==================

Hold was repaired three times over. The platform's RC script sets every via
at a tenth of the LEF's resistance (2 ohm for 20), which the flow then
estimated and extracted with, while sign-off extracts with the LEF's values.
The clk_core spine net read 235 ohm in the flow and 840 in sign-off, and a
ring-to-core path in shift read +0.140 ns in the flow and +0.032 ns in
sign-off. With its estimates too kind on the trunks, the flow carried a
0.05 ns margin, and the layout tool padded 1,740 further ends that met it.
The cut layers now take the LEF's values (``flow/wire_rc.tcl``), hold repair
pads nothing beyond the margin, and the margin is 0.05 ns on every end and
0.1 ns at the SRAM inputs. The routed repair aims 0.12 ns past setup, since
sign-off scales capacitance by 1.12 at the slow corner and extracts more
resistance than the layout tool.

The platform's 256x48 and 256x64 SRAM views give the A_DOUT capacitance
limit in farads under a pF unit, so every read bit was buffered against
6.4e-14 pF. The flow now reads copies with the limit restated as 0.064 pF,
made in the build folder by ``scripts/liberty_units.py``.

The buffers left at the SRAM pins also cleared the south-west corner of
``u_snap_ram0``, and global routing ended with no overflow at rebuild 2. The
later rebuilds leave one gcell edge at (1231, 828) um, beside a TopMetal1
strap over a Metal5 strap, one track over the adjusted capacity with free
tracks by the router's count. It stayed at lower Metal2 and Metal3
adjustments and through a full reroute, so the allowance stays on, with the
edge counted and printed by the stage. Detailed routing ends with 0
violations.

3 Figures
=========

The sign-off run of the clean clone ended as below (56 minutes at six
jobs).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  crossings    12 of 12 items passed, 147 s
   PASS  placement    3 of 3 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  antenna      1 of 1 items passed, 222 s
   PASS  grid         7 of 7 items passed, 249 s
   PASS  bench        18 of 18 items passed, 287 s
   PASS  parasitics   3 of 3 items passed, 479 s
   PASS  electrical   28 of 28 items passed, 480 s
   PASS  slack        57 of 57 items passed, 484 s
   PASS  corners      15 of 15 items passed, 484 s
   PASS  lvs          13 of 13 items passed, 824 s
   PASS  coverage     3 of 3 items passed, 958 s
   PASS  power        5 of 5 items passed, 1380 s
   PASS  clocks       27 of 27 items passed, 1447 s
   PASS  constrained  26 of 26 items passed, 1448 s
   PASS  sdc          32 of 32 items passed, 1448 s
   PASS  exceptions   3 of 3 items passed, 1448 s
   PASS  routing      6 of 6 items passed, 1483 s
   PASS  ir           2 of 2 items passed, 2150 s
   PASS  macros       19 of 19 items passed, 2168 s
   PASS  gatesim      24 of 24 items passed, 2192 s
   PASS  mutants      2 of 2 items passed, 2712 s
   PASS  rtl          7 of 7 items passed, 2834 s
   PASS  drc          3 of 3 items passed, 2862 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 118 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS olr: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks then ran in the same clone on the final netlist,
and all passed (61 minutes from the start of the rebuild).

.. code-block:: text

   RESULT PASS  32 chains, 419 shift cycles
   RESULT PASS  15 cases, simulated 405.5 us
   RESULT PASS  simulated 5.55 us
   RESULT PASS  core, 2 patterns, 20656 flop bits compared, simulated 43.4 us
   RESULT PASS  smp, 2 patterns, 20656 flop bits compared, simulated 43.4 us
   RESULT PASS  ring, 2 patterns, 20656 flop bits compared, simulated 43.5 us
   starting utilization 51.99%

The sign-off run gave the figures below, before and after
this pass. The first full pass is commit ``8ceeda0`` with the configuration
of ``49eeaa2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
     - Closure pass
   * - setup, worst (func and capture, slow)
     - +0.222 ns
     - +0.163 ns (``u_fft_buf1`` B_DOUT[15] read)
   * - hold at fast: func, shift, capture
     - +0.089, +0.032, +0.089 ns
     - +0.073, +0.043, +0.073 ns
   * - hold buffers (tree, global route, routed repair)
     - 2,804 (947, 363, 1,494)
     - 818 (806, 7, 5)
   * - buffers on SRAM output nets
     - 298
     - 58
   * - capacitance warnings at SRAM outputs after repair
     - 240 drivers
     - 0
   * - global route overflow
     - 2 gcell edges
     - 1 gcell edge, 1 track
   * - synthesized cells (sign-off count)
     - 59,571
     - 59,316
   * - placed cells (sign-off count)
     - 74,070 (flow count)
     - 73,231, with 711 spare cells and 232 tie cells
   * - cell area
     - 1,311,240 um2
     - 1,313,150 um2
   * - power on the sustained workload
     - 78.99 mW
     - 79.68 mW
   * - static IR drop, VDD
     - 0.22%
     - 0.25%
   * - coverage, lines and branches
     - 96.3%, 94.6%
     - 97.0%, 96.0%
   * - mutants, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20 (86.7% and 90% by the bench alone)

Cell area rose by 0.15% although 1,986 hold buffers went, because the spare
cells and their ties add about 5,600 um2 and the slower wires that the kit's
via values give took more repair. Power rose by 0.9%, most of it in the
clock tree, whose wires now read their real resistance.

The clock report of the final layout (``make clock-report``, flow
extraction) gives the insertion and skew below, in ns.

=======  =========  ==========  ======================  ======================
Mode     Clock      Sinks       Slow insertion / skew   Fast insertion / skew
=======  =========  ==========  ======================  ======================
func     clk_core   8,514       2.067 / 0.209           0.991 / 0.097
func     clk_smp    1,421       2.020 / 0.054           0.905 / 0.036
func     clk_ring   391         2.332 / 0.012           1.022 / 0.010
shift    clk_shift  10,326      2.529 / 0.248           1.170 / 0.123
capture  clk_core   8,514       2.411 / 0.209           1.133 / 0.097
capture  clk_smp    1,421       2.342 / 0.054           1.038 / 0.036
capture  clk_shift  391         2.529 / 0.012           1.107 / 0.010
=======  =========  ==========  ======================  ======================

The five worst paths of each mode, setup at slow and hold at fast, from the
sign-off reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. code-block:: text

   func setup, slow
      0.1632  clk_core   u_fft_buf1.u_macro -> u_fft_buf1.b_dout[15]
      0.2115  clk_core   u_fft_buf1.u_macro -> u_fft_buf1.a_dout[15]
      0.4914  clk_core   u_estimator.square_im[0] -> u_estimator.magnitude[31]
      0.5050  clk_core   u_fft_buf1.u_macro -> u_fft_buf1.b_dout[19]
      0.5254  clk_core   u_resampler.proc_lander[1] -> u_resampler.c3_i[17]
   func hold, fast
      0.0734  clk_core   u_snap_ram1.dout[23] -> u_snap_ram1.dout[22]
      0.0801  clk_core   u_context.slot_resamp_load -> u_context.shadow_rate[1][9]
      0.0856  clk_core   u_decim32.dec_in_index[28] -> u_resampler.s4_in_index[4]
      0.0881  clk_core   u_resampler.in_index[0][27] -> u_resampler.in_index[0][18]
      0.0881  clk_smp    u_occ_smp.u_scan_en_sync.stage[0] -> stage[1]
   shift setup, slow
      1.3018  path       rec_ready -> u_recorder.credit[2]
      1.3062  path       rst_core_n -> u_snap_ram1.dout[31]
      1.3139  path       rst_core_n -> u_snap_ram1.dout[29]
      1.3141  path       rst_core_n -> u_snap_ram1.dout[28]
      1.3165  path       rst_core_n -> u_snap_ram1.dout[27]
   shift hold, fast
      0.0426  clk_shift  scan_in[19] -> u_context.shadow_d2[0][0]
      0.0496  clk_shift  scan_in[29] -> u_context.shadow_d2[2][10]
      0.0526  clk_shift  scan_in[22] -> u_estimator.upd_corr2[63]
      0.0613  clk_shift  u_sample_fifo.wr_gray[4] -> g_pointer_sync[4].u_wr_to_rd.stage[0]
      0.0630  clk_shift  u_ring_node.req -> u_regs.u_req_sync.stage[0]
   capture setup, slow
      (the five paths of func setup, same slacks)
   capture hold, fast
      (the five paths of func hold, same slacks)

4 Hold classes and trunk risk
=============================

Every hold buffer of a layout is classed by the ends it serves (``make
hold-classes``, *Hold buffers by class*). The closure layout gives the
table below, each class in its own mode at the fast corner, with and
without its buffers.

==========================  =========  =================  =================
Class                       Buffers    Without, fast (ns)  With, fast (ns)
==========================  =========  =================  =================
SRAM inputs                 645        -0.192 (181 ends)  +0.162
scan data inside a domain   3          +0.084             +0.121
shift paths between trunks  3          +0.035             +0.078
ring to core                0          none               none
ADC inputs                  0          none               none
other (D pins in the ring)  167        -0.390 in shift    +0.081 in shift
==========================  =========  =================  =================

 On the first full pass the
largest class was scan data inside a domain, 1,593 buffers, 1,346 of them
from the routed repair, on ends that met hold at +0.084 ns without them:
the padding of the layout tool, which is now off. The class that remains
largest is the SRAM inputs, whose hold times at the fast corner are 0.34 ns
(address) to 0.41 ns (data and bit mask) in the kit's views, against SRAM
clock pins already 0.2 to 0.4 ns ahead of their taps' registers.

The trunk report (``make trunk-report``, *Trunk risk in shift mode*) on the
final layout gives, for each pair of domains in shift mode, the worst hold
and where the two clock paths part. Every pair parts at the buffer of the
``clk_shift`` pin, with 0.89 to 1.05 ns of unshared delay on each side at
the fast corner.

========================  ==========  ==========  ======================
Pair, launch to capture   Fast (ns)   Slow (ns)   Endpoints
========================  ==========  ==========  ======================
core to smp               +0.084      +0.171      7
core to ring              +0.095      +0.165      51
smp to core               +0.052      +0.328      40
ring to core              +0.064      +0.386      67
smp and ring              none        none        0
========================  ==========  ==========  ======================

These figures use the flow's extraction. Sign-off's worst shift hold on the
same layout is +0.043 ns, at a scan input port.

5 Open or not checked
=====================

- One gcell edge of global routing stays one track over (C-4), as above.
- Two mutants of all modules and two of the control logic survive with a
  proof or a written argument (*olr design review*).
- The SPEF of the flow serves every corner; sign-off's corner scaling is
  covered by margins, not modelled in the flow.
- Density, the SRAMs' insides and metal fill are not checked by the DRC run
  (SRAMs are the kit's black boxes).
- The hold class table and the trunk report use the flow's extraction, not
  sign-off's.
