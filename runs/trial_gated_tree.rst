..
   ==========================================================================
   trial_gated_tree.rst
   Trial clock tree with functional clock gates
   ==========================================================================

==========================================
Trial clock tree with functional gates
==========================================

1 Run
=====

Release 2.0 puts a clock gate (``sg13g2_slgcp_1``) ahead of each datapath
bank of ``clk_core``. The clock tree for those gates was decided before the
gated RTL exists, on the placed database of release 1.1
(``3_3_detail_place.odb``), into which ``scripts/trial_gates.tcl`` put 43
gates as the RTL will have them. The clock tree stage and the rest of the
back end then ran as make runs them, and the project's clock report read
the routed layout with its extracted parasitics, one mode and corner at a
time.

The trial script ran as a stage of its own, with the layout command of the
make include in ``tools/``, four threads, ``STAGE_IN`` set to the 1.1
database and ``STAGE_OUT`` to ``build/flow/3_4_trial_gates``. The rest ran
from make.

.. code-block:: text

   make BACK_END=build/trial BACK_END_IN=build/flow/3_4_trial_gates.odb final
   make BACK_END=build/trial clock-report

The clock report ran as ``clock-report`` runs it, one mode and corner a
session, four sessions at a time, and ``scripts/clock_check.py`` read its
tables. The layouts stay in ``/var/cache/olr-h-tree/build`` (``final4``
for the tree kept). The back end was also run on the release 1.1 placement
without gates, as the reference for every figure below. Its clock report equals the sign-off
figures of release 1.1 (``clk_core`` 2.411 ns and 0.209 ns in capture mode
at the slow corner).

2 Trial gates
=============

Each gate is named ``<unit>.u_gate_<bank>.u_cell``, as the wrapper
``olr_clock_gate`` will give it, and takes the clock pins of one bank of
registers chosen by unit and register name. Its GATE input is the Q of the
nearest ungated register of the same unit, so that the gating check is
timed over a local path, and SCE is the ``scan_en`` net. The script found
809 SRAM port registers in these units (a register that drives an SRAM
input or takes an SRAM output through at most six buffers), and none of
them is in a bank. The gates cover the units as follows.

============  =====  ===============  =========  =====
Unit          Gates  Gated registers  Registers  Share
============  =====  ===============  =========  =====
u_context     13     1,976            2,878      69%
u_resampler   9      1,196            1,497      80%
u_mixer       3      384              394        97%
u_recorder    8      535              936        57%
u_estimator   5      612              725        84%
u_fft         5      418              624        67%
All           43     5,121            7,054      73%
============  =====  ===============  =========  =====

Banks hold 56 to 208 registers. The OCCs' own gates, the reset
synchronisers, ``u_regs``, ``u_ring_node`` and ``u_sample_fifo`` keep the
free-running clock.

3 Tree
======

``flow/cts.tcl`` finds the gates by query: cell ``CLOCK_GATE_CELL`` whose
instance name contains ``.u_gate_``, apart from ``u_occ_*``. With no such
gate the stage builds the tree of release 1.1, and on the 1.1 placement it
gave the same taps, the same padding and the same latest tap mean
(2.489 ns) as before. No tap of release 1.1 leads by more than 0.05 ns, so
none is moved there. With gates it builds the following.

- Each gate drives exactly one ``CLOCK_GATE_BUFFER_CELL`` (``sg13g2_buf_16``),
  whose net carries the bank and gets its own tree from the tree builder.
  Where that tree leaves more than 8 loads on the bank buffer, buffers
  below it take at most 8 loads each (6 banks).
- The gates leave the trunk beside its last buffer. A gate root buffer at
  the end of the trunk drives 8 group buffers, each standing midway between
  the root and its group of at most 8 gates.
- The taps are cut by the count of all ``clk_core`` registers, gated ones
  included, so that each tap covers a compact area. Gated registers only
  count for the cut and stay on their banks.
- A tap that ends more than 0.05 ns after every other tap and bank is
  moved from its quadrant buffer to the trunk end, one level earlier. Here
  that was tap 13, which holds the output registers of ``u_snap_ram0``,
  ``u_snap_ram1`` and ``u_log_ram`` in the channels between those macros.
- Taps and banks are balanced as groups of their own. Groups that end early
  get ``sg13g2_buf_16`` pads at their drivers until their mean arrival at
  the slow corner meets the latest.

The gate buffer was chosen from the figures of the slow Liberty below. The
gate and its buffer were timed together into the load that a bank tree
puts on the buffer.

=============  =====================  ============  =====================  ============
Buffer         Delay at 0.16 pF (ns)  Slew (ns)     Delay at 0.24 pF (ns)  Slew (ns)
=============  =====================  ============  =====================  ============
sg13g2_buf_4   0.511                  0.268         0.599                  0.392
sg13g2_buf_8   0.428                  0.142         0.473                  0.203
sg13g2_buf_16  0.439                  0.086         0.464                  0.115
=============  =====================  ============  =====================  ============

``sg13g2_buf_16`` loads the gate more (0.239 ns against 0.200 ns for
``sg13g2_buf_8``), but gives the same total delay and much the sharper edge,
and it is the cell of the taps, so that both branches scale alike between
corners.

4 Results
=========

4.1 Insertion and skew
----------------------

The table gives the clock report of the routed layout for release 1.1 and
for the trial tree, both built by this flow from the same placement.

=========  =======  =========  ==============  ==============  =========  ==========
Mode       Corner   Clock      Insertion 1.1   Insertion       Skew 1.1   Skew
                               (ns)            trial (ns)      (ns)       trial (ns)
=========  =======  =========  ==============  ==============  =========  ==========
capture    slow     clk_core   2.411           2.411           0.209      0.177
capture    slow     clk_smp    2.342           2.386           0.054      0.028
capture    slow     clk_shift  2.529           2.403           0.012      0.017
func       slow     clk_core   2.067           2.087           0.209      0.177
func       slow     clk_smp    2.020           2.063           0.054      0.028
func       slow     clk_ring   2.332           2.208           0.012      0.017
shift      slow     clk_shift  2.529           2.501           0.248      0.177
capture    fast     clk_core   1.133           1.110           0.097      0.081
capture    fast     clk_smp    1.038           1.061           0.036      0.020
capture    fast     clk_shift  1.107           1.080           0.010      0.017
func       fast     clk_core   0.991           0.976           0.097      0.081
func       fast     clk_smp    0.905           0.927           0.036      0.020
func       fast     clk_ring   1.022           0.996           0.010      0.017
shift      fast     clk_shift  1.170           1.151           0.123      0.088
=========  =======  =========  ==============  ==============  =========  ==========

Every figure is within the specification's limits (insertion of
``clk_core`` and ``clk_smp`` at most 2.7 ns, skew at most 0.6 ns), and
``scripts/clock_check.py`` passed on the 14 tables. ``clk_core`` reaches
2.411 ns in capture mode at the slow corner, as in release 1.1, which is
0.089 ns inside the 2.5 ns budgeted for release 2.0 and 0.289 ns inside the
limit. Skew stays under 0.18 ns in every mode, inside the planned 0.4 ns.
The slack summary of the clock report stayed positive in every mode and
corner: setup 0.367 ns and hold 0.062 ns at worst (release 1.1: 0.235 ns
and 0.052 ns). The clock tree stage left the shift crossings at 0.083 ns
(smp to core) and 0.074 ns (ring to core) of hold, and the ADC inputs at
0.087 ns (slow) and 0.493 ns (fast).

4.2 Branches
------------

The clock tree stage balances 16 taps and 43 banks to the latest mean
arrival at the slow corner. The means before padding were as follows
(flow constraints, placement estimates).

=====================================  ==================  ==================
Group                                  Earliest mean (ns)  Latest mean (ns)
=====================================  ==================  ==================
Banks behind gates                     2.313               2.549
Taps other than 13                     2.047               2.376
Tap 13 on its quadrant buffer          2.646               2.646
Tap 13 moved to the trunk end          2.455               2.455
=====================================  ==================  ==================

On its quadrant buffer tap 13 ended 0.098 ns after the latest bank and set
the insertion alone, as the comparable taps 5 and 13 set it in release 1.1
(2.478 ns and 2.489 ns). Moved to the trunk end, it ends before the latest
bank, and the mixer's input bank (``u_mixer.u_gate_input``) sets the
latest mean. The clock trees hold 134 pad cells, against 46 in
release 1.1.

4.3 Gating checks
-----------------

The gating check of every gate (setup and hold of GATE against the rising
edge at CLK) was reported in capture mode at both corners on the routed
layout, one corner at a time. All 43 gates have both checks, and the worst
slacks are as follows.

======  ======  =======================================================
Corner  Check   Worst slack and gate
======  ======  =======================================================
slow    setup   5.378 ns, ``u_mixer.u_gate_products``
slow    hold    1.095 ns, ``u_context.u_gate_shadow_phase_1``
fast    setup   6.440 ns, ``u_mixer.u_gate_products``
fast    hold    0.474 ns, ``u_context.u_gate_shadow_phase_1``
======  ======  =======================================================

The enable leaves a register of an ungated tap, about 0.3 ns after the
gate sees the edge, so hold has ample room, and setup has the period less
that difference. The worst hold path at the fast corner ends as follows.

.. code-block:: text

   0.030    0.979 ^ clkbuf_leaf_1_clock_tap_11_net/Y (sg13g2_inv_8)
   0.002    0.981 ^ u_context.carry_d1$_DFFE_PP0P_/CLK (sg13g2_sdfrbp_1)
   0.002    1.125 v u_context.u_gate_shadow_phase_1.u_cell/GATE (sg13g2_slgcp_1)
   ...
   0.133    0.664 ^ clock_gate_group_5/X (sg13g2_buf_16)
   0.023    0.687 ^ u_context.u_gate_shadow_phase_1.u_cell/CLK (sg13g2_slgcp_1)
  -0.044    0.651   library hold time

4.4 Clock cells and wire
------------------------

The clock network was counted on the routed layouts from the four clock
pins to the register and SRAM clock pins, OCCs included.

===================================  ===========  =====
Figure                               Release 1.1  Trial
===================================  ===========  =====
Clock cells                          2,008        2,217
Buffers                              586          991
Inverters                            1,409        1,170
Clock gates (OCCs included)          6            49
Delay cells                          2            2
Routed clock wire (mm)               258.5        355.4
Routed clock wire behind gates (mm)  0            176.7
===================================  ===========  =====

The bank trees overlap the taps' trees, so the clock wire grows by 97 mm.
Only 178.7 mm now run at every edge, against 258.5 mm before. No clock net
drives more than 8 loads.

5 Trunk and spine
=================

The release 2.0 budget counts the gate as an added stage of at least
0.27 ns and asks the trunk and spine to give back at least 0.2 ns, for an
insertion of 2.5 ns. With the gates on the taps, which keeps the trunk and
spine of release 1.1, the routed insertion was 2.644 ns, 0.233 ns above
release 1.1.

The trunk itself gives nothing back: its two segments of about 850 um take
0.151 ns and 0.223 ns, and shorter segments add a buffer for as much as
they save. The spine below the trunk end has two buffer levels of 0.25 to
0.36 ns each, because each drives long branches to scattered loads, and
that is where the time was found. The gates leave the trunk one level
before the taps, which brings their clock pins 0.19 ns earlier on average
and 0.17 ns earlier at the latest gate (clock tree stage, capture
constraints, slow corner). The tap that holds the north-east SRAM rows was
moved one level up in the same way, and gained 0.19 ns. Together they
brought the routed insertion from 2.644 ns back to 2.411 ns, so the trunk
and spine gave back the whole 0.233 ns of the gate stage. The budget of
2.5 ns holds with 0.089 ns to spare.

6 Trees that were tried
=======================

Eight trees were built on the same trial gates. The stage figure is the
latest group mean at the slow corner that the clock tree stage balances to
(flow constraints, placement estimates), and the routed figures are those
of the clock report for ``clk_core`` in capture mode at the slow corner.
Two trees were given up after the clock tree stage.

=====================================================  ===========  ==============  =========
Tree                                                   Stage (ns)   Insertion (ns)  Skew (ns)
=====================================================  ===========  ==============  =========
Release 1.1, no gates                                  2.489        2.411           0.209
Gates on the taps, other sinks of a tap behind one     2.767        2.644           0.162
buffer of their own
Gate spine with one root and the group buffers at      2.699        2.606           0.184
their gates, taps cut by the count of ungated sinks
As above, taps cut by the count of all registers       2.646        2.536           0.216
As above, four roots and the group buffers midway      2.693        2.595           0.201
One root, taps wider than 800 um or 1,100 um halved    2.855        not routed
One root, a tap of its own for each SRAM output row    2.976        not routed
One root and the group buffers midway                  2.646        2.516           0.195
As above, the latest tap moved to the trunk end        2.549        2.411           0.177
(the tree kept)
=====================================================  ===========  ==============  =========

With the gates on the taps the gate and bank buffer came after the tap
level, and the mixer's input bank set the latest mean at 2.767 ns. The gate
spine moved the gates one level up. Cut by the count of ungated sinks
alone, the taps in the north-east held few registers over a wide area, and
tap 15 (2.699 ns) set the insertion. Cutting by all registers made the taps
compact again, and tap 13, which holds the SRAM rows of the north-east
channels, became the latest.

Four gate roots brought the latest bank down to 2.461 ns, but five buffers
on the last trunk net delayed the spine by 0.047 ns, and tap 13 ended
later. Halving wide taps and giving each SRAM output row its own tap both
made the latest tap later (2.855 ns and 2.976 ns), because the rows lie in
the channels between macros, where the tree builder reaches them through
long wires, and a tap that holds only such rows has nothing to average
them with. Moving the whole tap one level up kept its tree and took the
time out of the spine instead.

The first routed run with group buffers midway left a second bank buffer
on one gate's net, because the fanout repair copied a bank buffer that the
tree builder had given 23 loads. A gate must drive exactly one buffer, so
such loads now go to buffers below the bank buffer. The first version of
that split took two halves and still left 11 and 12 loads, and it now
takes as many buffers as the loads need, at most 8 loads each.

7 Checks and what was not run
=============================

The new stage checks were seen to fail once each. The trial script's
first run matched no register, because the database keeps the escaped
brackets of the register names, and stopped with ``stage check failed:
bank u_context.pending has 0 registers``. The clock tree stage, given a
copy of the trial database in which the bank of ``u_fft.u_gate_bins`` was
moved back onto the root net, stopped with ``stage check failed: clock gate
u_fft.u_gate_bins.u_cell drives nothing``. The gating checks above were
read by a script of this trial, which stopped with ``gating check failed:
no clock gate found`` on the layout of release 1.1.

The following was not run.

- ``signoff`` was not run on the trial layout. Setup and hold of the modes
  come from the clock report's slack summary only, and port budgets,
  slew and capacitance were not checked.
- Power was not estimated, and the 134 pad cells were not traded against
  smaller cells.
- The trial gates are not the 2.0 banks. Their enables come straight from
  a register of the unit, so the gating-check slack shows the timing of
  the tree and not that of the 2.0 enable logic, which may come one or two
  gate levels after its registers.
- The move of the latest tap depends on the placement. On the 2.0 layout
  the stage log names the tap it moves, or none.
