..
   ==========================================================================
   floorplan_40.rst
   Floorplan of the compact derivative in the chip's slot
   ==========================================================================

==========================================
Floorplan of the compact derivative
==========================================

1 Outline
=========

Release 4.0 takes the chip's slot, a 3:2 die of at most 2,781,045 µm²
(90% of 3.0's 3,090,050 µm²). The core keeps the margins of 3.0 (10.08 µm
in x, 11.34 µm in y) and whole rows and sites, so the largest outline in
the slot is 354 rows and 4,215 sites.

=====================  =======================  =======================
Figure                 3.0                      4.0
=====================  =======================  =======================
Die (µm)               2,145.60 x 1,440.18      2,043.36 x 1,360.80
Die area (µm²)         3,090,050                2,780,605
Die aspect             1.490                    1.502
Core (µm)              2,125.44 x 1,417.50      2,023.20 x 1,338.12
Starting utilization   51.51%                   57.32%
=====================  =======================  =======================

The starting utilization counts the synthesized cells before the scan
swap (959,509 µm²) and the seven macros (592,413 µm²). The block's own
rule of a 3:2 core at 52% is met by 3.0 and not by the derivative, which
no netlist of this RTL could meet in the slot. ``make check-targets``
holds the derivative's die to the slot's area and aspect and prints the
starting utilization beside the rule's 52%. The 3.0 outline is refused
(``make check-targets-slot-fail``: die 3,090,050 µm² over the slot).

The macro rules of 3.0 are kept: the FFT buffers on the north edge from
x = 300 µm, the east column 110 µm from the edge with 120 µm channels, the
table and schedule SRAMs on the south edge from x = 400 µm with a 60 µm
gap, and the corridor, strip and pin escapes of 3.0. No rule needed a
change from the congestion or the timing (sections 3 and 4). The gap
between ``u_fft_buf1`` and ``u_log_ram`` on the north row falls from
227.9 µm to 125.6 µm.

2 Density of global placement
=============================

``make free-area`` measures the area left to standard cells once the
macros with their 10 µm halos, the corridor, the strip, the pin escapes
and the three channels are taken from the core, and the cells that global
placement spreads there (the scan-swapped netlist, less the channels'
output registers). The least target density is that ratio plus 0.05,
half the 10% overflow at which global placement stops.

=======================================  ===========  ===========
Figure (mm²)                             3.0          4.0
=======================================  ===========  ===========
Core                                     3.0128       2.7073
Macros                                   0.5924       0.5924
Halos, keep-outs and channels            0.4479       0.4475
Free area                                1.9725       1.6673
Cells outside the channels               1.1135       1.1135
Cell density in the free area            56.45%       66.78%
Least target density                     0.61         0.72
Target density of the flow               0.62         0.80
=======================================  ===========  ===========

At 0.62 on the derivative, global placement raised the target to 0.68 by
itself. Two routed trials, at 0.72 and at 0.80, were built from the same
netlist with the 3.0 flow otherwise unchanged and judged by sign-off's
slack, clocks and routing groups (``signoff run signoff/olrc150.toml
--only slack,clocks,routing``).

=======================================  ===========  ===========
Figure                                   0.72         0.80
=======================================  ===========  ===========
Setup, slow corner (ns)                  +0.231       +0.275
Hold, fast corner (ns)                   +0.075       +0.037
Routed wire (m)                          3.638        3.532
Global route edges over capacity         3            1
Router violations                        0            0
=======================================  ===========  ===========

The flow takes 0.80 (3.0's layout: setup +0.248 ns, 3.789 m of wire). The
free-area check fails a flow whose target lies under the derived least
density.

Global placement leaves a few dozen cells just inside the keep-outs at
every density tried (30 at 0.72 and at 0.80, 36 in 3.0 at 0.62), mostly
in the pin escapes of ``u_fft_buf0`` and ``u_snap_ram0`` and in the strip.
The placement stage now moves each such cell to the nearest edge of its
keep-out that lies in free area, and ``make free-area`` fails when a
keep-out holds a cell after global placement. Every keep-out of the
derivative is empty there (68 cells moved on the final layout).

3 Routing demand at the channels, the column and the north row
===============================================================

The global router's overflow and the routed track use at the places that
the macro rules size, from ``make route-use`` on the final DEF of each
layout. Use is the signal wire on a layer in a box, divided by the track
length that the box holds in the layer's direction (Metal2 and Metal4
upright, Metal3 and Metal5 across). A channel mouth is a 60 µm band
across the channel's end.

=====================================  =========  =========  =========
Place, Metal2/Metal3/Metal4 (%)        3.0        4.0, 0.72  4.0, 0.80
=====================================  =========  =========  =========
``fft_buf1`` channel, west mouth       18/26/22   18/26/25   16/25/23
``fft_buf1`` channel, east mouth       19/22/16   15/19/19   10/14/14
``log_ram`` channel, west mouth        12/22/14   15/22/16   13/18/9
``log_ram`` channel, east mouth        6/10/9     6/10/13    4/8/11
``snap_ram1`` channel, west mouth      25/31/28   29/26/36   28/26/28
``snap_ram1`` channel, east mouth      22/31/21   21/23/26   21/27/30
North-row gap                          6/6/3      5/5/2      1/1/0
East corridor                          13/3/21    9/3/23     14/4/23
West strip                             34/13/37   38/14/42   30/11/33
Core                                   13/17/13   14/18/13   14/18/13
=====================================  =========  =========  =========

The busiest places stay the strip along the column's west side and the
west mouth of the ``snap_ram1`` channel, as in 3.0, and neither rises by
more than a few points. The north-row gap carries almost nothing at its
new width. The one global-route edge left over capacity on the derivative
lies at (1,130, 749) µm, where the strip meets the pin escape of
``u_snap_ram0``: the same corner as 3.0's one edge at (1,231, 828) µm,
moved with the column. Detailed routing ends clean at both densities.

4 Placement and tree at 150 MHz against 3.0
===========================================

The worst endpoint slack by class after the tree stage (placement
estimate, capture mode, slow corner, ``make trial-150-timing`` and
``make class-compare``), for the classes under +0.6 ns in any of the
three. These are figures of the tree stage, before the repairs of global
routing and of the routed layout.

================================================  ========  ========  ========
Class (ns)                                        3.0       0.72      0.80
================================================  ========  ========  ========
Decimator output rounding                         +0.301    +0.191    +0.056
Resampler Farrow result (divide by six)           +0.450    +0.427    +0.096
FFT twiddle multiply                              +0.340    +0.425    +0.245
Estimator magnitude                               +0.526    +0.521    +0.257
Estimator divider                                 +0.346    +0.398    +0.262
Resampler Farrow multiply-add (Horner)            +0.293    +0.380    +0.295
Resampler Farrow coefficients (history select)    +0.417    +0.429    +0.333
Mixer complex multiply                            +0.266    +0.385    +0.336
Context update window                             +0.644    +0.707    +0.339
Estimator squares                                 +0.410    +0.343    +0.352
Context schedule fetch and epoch load             +0.366    +0.612    +0.371
Resampler position and step                       +0.492    +0.427    +0.383
FFT twiddled sum                                  +0.325    +0.312    +0.437
``rec_ready`` to the output stage                 +0.522    +0.230    +0.520
Schedule and sine table reads                     +0.397    +0.301    +0.545
================================================  ========  ========  ========

No class misses at the tree stage, and the reserve stages of the
specification were not needed. The routed trials closed every class at
sign-off (section 2).

5 Not run
=========

- Channels, corridor and strip were not narrowed, although the north-row
  gap and the corridor carry little: the derivative routes with the 3.0
  rules and the density is the lever the plan names first.
- A trial at the block's own 52% rule was not built, since it needs about
  99% of 3.0's die.
