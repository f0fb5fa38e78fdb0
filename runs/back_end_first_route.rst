==========================================
Back end: first routes of the olr block
==========================================

1 Runs
======

The clock tree, routing and final stages were run on the placed database of
the grid without core Metal5 straps (``3_3_detail_place.odb`` of the flow's
placement before the straps were added). The table gives each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow (gcell edges)
     - DRC
     - Area (um2)
   * - 1, trunk of six buffers
     - clock tree
     - 0.093
     - 0.0
     - 0.070
     - not routed
     - not routed
     - not recorded
   * - 2, trunk of three buffers, tap balance, SRAM clocks
     - GDS
     - -0.462
     - -1.69
     - 0.049
     - 461 (waived)
     - 0
     - 1,881,434
   * - 3, tap copies, port buffers
     - GDS
     - -0.764
     - -4.51
     - 0.07
     - 465 (waived)
     - 0
     - FILL_IN
   * - 4, SRAM output registers at their pins
     - FILL_IN
     - FILL_IN
     - FILL_IN
     - FILL_IN
     - 575 (waived)
     - FILL_IN
     - FILL_IN
   * - 5, grid with core Metal5 straps
     - global route, failed
     - not reached
     - not reached
     - not reached
     - 69,195
     - not routed
     - not recorded

Slack in this table comes from the flow's own constraints, which time all
modes at once, at both corners with extracted parasitics. The mode figures
follow in section 3.

2 Clock tree
============

The clk_core trunk runs from the OCC mode mux to the centre of the core
through three buffers over 1,692 um of Manhattan length. A first trunk with a
buffer every 400 um (six buffers) put 2.72 ns of insertion at the slow
corner in functional mode and 3.05 ns in capture mode, where the clock also
passes the OCC's gate and test mux. With a buffer every 900 um the trunk lost
about 0.4 ns.

The tree builder balances each of the 16 taps on its own. Their mean
arrivals spread from 1.96 to 2.20 ns at the slow corner, which put the skew of
clk_core at 0.63 ns in the first run. Each early tap now gets copies of the
tap cell at its output, 0.096 ns each, until it meets the latest tap.

Each SRAM clock pin is driven from its tap through a buffer of its own and
sees the clock 0.16 to 0.43 ns ahead of the registers of its tap. The clk_smp
and clk_ring trees are padded at their roots until clk_shift arrives at the
same mean time as in clk_core, within 0.06 ns at both corners.

3 Modes
=======

The clock report (``scripts/clock_report.tcl``) of run 2 read the routed DEF
and its SPEF, one mode and one corner at a time, with the mode's own
constraints.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Clock
     - Insertion (ns)
     - Skew (ns)
   * - func
     - slow
     - clk_core
     - 1.950
     - 0.140
   * - func
     - slow
     - clk_smp
     - 1.891
     - 0.036
   * - shift
     - slow
     - clk_shift, all 10,317 flops
     - 2.207
     - 0.140
   * - capture
     - slow
     - clk_core
     - 2.267
     - 0.140
   * - capture
     - fast
     - clk_core
     - 0.988
     - 0.072

The worst setup paths are SRAM reads into their output registers
(``u_snap_ram1.dout[22]``, -0.462 ns), whose registers stand up to a tap away
from the macro behind three buffers. Run 4 moves every such register to its
pin before the tree is built.

In shift mode the setup report reads -12.4 ns (TNS -301 ns). The bound of
one core period from clk_shift to clk_core applies to every scan data pin,
because clk_core reaches the core flops through the OCC gate and test mux,
whose select is a register. This is a matter of the shift constraints, not
of the layout.

4 Routing
=========

Global routing overflows at the mouths of the 60 um channels between the
stacked snap and log SRAMs (tightest area 1,353.6 to 1,382.4 um by 1,108.8 to
1,137.6 um, 139% of what detailed routing can fill). Layer adjustments of
0.65, 0.5 and 0.15 left 3,743 overflowing tracks, and 0.5, 0.35 and 0.1 left
2,085. Padding the cells within 60 um of a macro by two sites on each side
left 2,066 and was taken out. With the overflow waived (GRT_ALLOW_CONGESTION),
detailed routing closed from 3,688 violations to none in 3.6 minutes, with no
antenna violation left.

The grid with core Metal5 straps (run 5) takes 28% of the Metal2 and Metal4
capacity, because the via stacks from each strap to its rail block the
upright layers along the whole strap. Global routing there left 69,195
overflowing tracks, and the router counted 143 tracks across the row of
macros at 979 to 1,138 um, where 1,869 nets must cross.

5 Not run
=========

The sign-off command was not run on these layouts. KLayout's DRC and LVS on
the GDS were not run. The SRAM output pins keep 250 capacitance and about 110
slew violations, because their registers were far from them (run 2).
