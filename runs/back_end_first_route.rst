==========================================
Back end: first routes of the olr block
==========================================

1 Runs
======

Runs 1 to 5 took the clock tree, routing and final stages from the placed
database of the grid without core Metal5 straps. Run 6 took the placement of
the grid with core Metal5 straps through the clock tree to global routing.
The table gives each run.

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
   * - 1, trunk of three buffers, tap balance, SRAM clocks
     - GDS
     - -0.462
     - -1.69
     - 0.049
     - 461 (waived)
     - 0
     - 1,881,434
   * - 2, tap copies, port buffers
     - GDS
     - -0.764
     - -4.51
     - 0.07
     - 465 (waived)
     - 0
     - 1,887,735
   * - 3, SRAM output registers moved to their pins
     - GDS
     - -0.664
     - -2.03
     - 0.09
     - 575 (waived)
     - 0
     - 1,888,249
   * - 4, SRAM output registers packed into rows beside their pins
     - GDS
     - -0.306
     - -0.40
     - 0.073
     - 787 (waived)
     - 0
     - 1,887,866
   * - 5, as 4, repairs move no cells
     - GDS
     - -0.299
     - -1.44
     - 0.079
     - 444 (waived)
     - 0
     - 1,888,728
   * - 6, grid with core Metal5 straps
     - global route, failed
     - not reached
     - not reached
     - not reached
     - 10,756
     - not routed
     - not recorded

Slack in this table comes from the flow's own constraints, which time all
modes at once, at both corners with extracted parasitics. The mode figures
follow in section 3.

2 Clock tree
============

The clk_core trunk runs from the OCC mode mux to the centre of the core
through three buffers over 1,692 um of Manhattan length. Before routing, a
trunk with a buffer every 400 um (six buffers) gave a mean clk_shift arrival
of 2.17 ns at the slow corner, and a buffer every 900 um gave 1.91 ns. Note
that the clock report on placement estimates prices the whole trunk at the
clock wire's default resistance and reads up to 0.7 ns high there, so only
its figures on extracted wires are used.

The tree builder balances each of the 16 taps on its own. Their mean
arrivals spread from 1.96 to 2.20 ns at the slow corner, and the skew of
clk_core read 0.63 ns before the taps were balanced. Each early tap now gets copies of the
tap cell at its output, 0.096 ns each, until it meets the latest tap.

Each SRAM clock pin is driven from its tap through a buffer of its own and
sees the clock 0.16 to 0.43 ns ahead of the registers of its tap. The clk_smp
and clk_ring trees are padded at their roots until clk_shift arrives at the
same mean time as in clk_core, within 0.06 ns at both corners.

3 Modes
=======

The clock report (``scripts/clock_report.tcl``) of run 5, the state of the
scripts, read the routed DEF and its SPEF, one mode and one corner at a time,
with the mode's own constraints. Insertion is the latest arrival at any
register or SRAM from the clock pin, and skew is the spread of the latest
arrivals over the registers.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - func
     - clk_core
     - 1.915
     - 0.205
     - 0.846
     - 0.103
   * - func
     - clk_smp
     - 1.715
     - 0.034
     - 0.737
     - 0.013
   * - func
     - clk_ring
     - 2.066
     - 0.012
     - 0.893
     - 0.009
   * - shift
     - clk_shift, all 10,317 flops
     - 2.230
     - 0.237
     - 0.978
     - 0.124
   * - capture
     - clk_core
     - 2.225
     - 0.205
     - 0.975
     - 0.103
   * - capture
     - clk_smp
     - 2.035
     - 0.034
     - 0.869
     - 0.013
   * - capture
     - clk_shift (ring)
     - 2.110
     - 0.012
     - 0.913
     - 0.009

The slack of each mode follows in the next table.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func
     - slow
     - -0.298
     - -1.43
     - 0.273
   * - func
     - fast
     - 2.434
     - 0.0
     - 0.084
   * - shift
     - slow
     - -12.423
     - -299.1
     - 0.273
   * - shift
     - fast
     - -10.130
     - -244.3
     - 0.084
   * - capture
     - slow
     - -0.298
     - -1.43
     - 0.273
   * - capture
     - fast
     - 2.458
     - 0.0
     - 0.084

Every failing setup path in func and capture modes is an SRAM read into its
output register (-0.298 ns in run 5, on u_snap_ram1). The output
pins of u_snap_ram1 and u_log_ram face the 60 um channels below them. The
clock tree stage packs the output registers into the channel rows at their
pins (run 4), but after that stage 55 of the 64 registers of u_snap_ram1 and
45 of u_log_ram stand below u_snap_ram0 again, behind up to 0.4 pF of wire,
in run 5 too, where the repairs move no cells. Which step moves them was not
found. The same wires carry the 255 capacitance violations at the SRAM
outputs, whose Liberty limit is 0.064 pF, and most of the 136 slew
violations. Holding the registers fixed through the repairs stopped the
stage with six overlaps, because the repairs resize them.

In shift mode the bound of one core period from clk_shift to clk_core
applies to every scan data pin, because clk_core reaches the core flops
through the OCC gate and test mux, whose select is a register. Chains that
start at a scan input with its 16 ns input delay then miss by up to 12.5 ns.
This is a matter of the shift constraints, not of the layout.

The ADC delay cells took hold on the adc_i and adc_q paths from -0.920 ns to
0.176 ns at the slow corner, and 0.584 ns at the fast corner after repair.
In the flow constraints, hold from clk_smp and clk_ring registers to clk_core
registers on clk_shift read -0.006 and 0.061 ns at the fast corner before
hold repair, and 0.066 and 0.090 ns after it.

4 Routing
=========

Global routing overflows at the mouths of the 60 um channels between the
stacked snap and log SRAMs (tightest area 1,353.6 to 1,382.4 um by 1,108.8 to
1,137.6 um, 139% of what detailed routing can fill). Layer adjustments of
0.65, 0.5 and 0.15 left 3,743 overflowing tracks, and 0.5, 0.35 and 0.1 left
2,085. Padding the cells within 60 um of a macro by two sites on each side
left 2,066 and was taken out. With the overflow waived (GRT_ALLOW_CONGESTION),
detailed routing closed from 3,732 violations to none in under four minutes
in every run, with no antenna violation left.

The grid with core Metal5 straps (run 6) takes 28% of the Metal2 and Metal4
capacity, because the via stacks from each strap to its rail block the
upright layers along the whole strap. Global routing there left 69,195
overflowing tracks, and the router counted 143 tracks across the row of
macros at 979 to 1,138 um, where 1,869 nets must cross. The placement with
setup repair on the same grid left 69,923, with 4.7% of the die over what
detailed routing can fill. Neither was routed in detail.

5 Not run
=========

The sign-off command was not run on these layouts. KLayout's DRC and LVS on
the GDS were not run, and no equivalence check was run on the routed
netlist. Run 5 took 8.3 minutes from the placed database to GDS on four
threads (clock tree 2.2, global route 1.7, fill 0.3, detailed route 3.6,
final views 0.4, GDS 0.2), and the clock report 4.5 minutes more.
