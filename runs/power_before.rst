..
   ==========================================================================
   power_before.rst
   Power of the 1.1 layout by unit and group
   ==========================================================================

============================
Power of release 1.1 by unit
============================

1 Run
=====

The sign-off run of release 1.1 (configuration ``olr-status_w1c``, clean
checkout of c5a0767) reports 79.68 mW on the sustained workload, in func
mode at the typical corner. Its instance power table, with the netlist of
the changed layout, is split by unit and group as follows.

.. code-block:: text

   make power-by-unit POWER_RUN=build/release_1_1/build/eco/status_w1c/signoff \
        POWER_NETLIST=build/release_1_1/build/eco/status_w1c/6_eco.v
   make power-by-unit-fail

``scripts/power_by_unit.py`` takes the unit of each cell as the area count
does (``area_by_unit.py``): a named cell by its prefix, every other cell
by the unit of its nearest named loads. A clock buffer below a tap therefore
counts with the unit whose registers it drives. The trunk, spine, taps,
SRAM clock buffers and the pin buffers serve every unit and stand in a row
of their own. The script fails when the instances do not sum to the run's
own figure within 1%, and ``power-by-unit-fail`` gives it a table from
another netlist, which it refused with ``instances sum to 0.01 mW, the run
reports 79.68 mW``.

2 Results
=========

The table gives the power of each unit in mW, largest first. Units below
0.5 mW are summed in the row "other" (ring node, OCCs, reset
synchronisers and the cells of the top), and the seven SRAM wrappers in one
row.

================  =========  =====  ==========  =============  =====  =====
Unit              Registers  Clock  Sequential  Combinational  Macro  Total
================  =========  =====  ==========  =============  =====  =====
u_context             2,878   7.46       15.97           0.56   0.00  23.99
u_resampler           1,497   3.73        7.58           1.28   0.00  12.59
u_recorder              936   2.78        4.39           0.01   0.00   7.18
u_estimator             725   1.60        3.62           0.00   0.00   5.22
u_fft                   624   2.14        2.98           0.04   0.00   5.16
u_frontend              859   0.93        3.06           0.47   0.00   4.45
u_mixer                 394   1.13        2.13           0.46   0.00   3.71
u_nco                   444   0.50        2.19           0.12   0.00   2.81
clock, shared             0   2.44        0.00           0.00   0.00   2.44
u_decim32               337   0.71        1.51           0.14   0.00   2.35
u_sample_fifo           624   0.76        1.31           0.06   0.00   2.13
u_regs                  211   0.65        1.19           0.03   0.00   1.87
SRAM wrappers           400   3.00        1.90           0.03   0.16   5.11
other                   533   0.19        0.46           0.01   0.00   0.68
total                10,462  28.03       48.27           3.21   0.17  79.68
sign-off                     28.05       48.23           3.23   0.17  79.68
================  =========  =====  ==========  =============  =====  =====

The SRAM wrapper row holds the port and output registers next to each
macro and the clock buffers that drive them. The row "other" holds the 116
spare flops of the layout.

3 The plan's estimate
=====================

The plan put the clock pins of the clk_core flops at about 23 mW and the
clk_core tree at 10 to 15 mW, about half of the block's power. The run
shows that clocking takes far more. The flops' internal power is 48.2 mW,
which at 10,346 registers is 35 fJ per register and cycle, against the 21 fJ
of the plan, and the tree takes 28.0 mW. Logic switching takes only 3.2 mW
and the macros 0.17 mW, because the data of most registers changes in a
small share of cycles. Clocking therefore takes 96% of the power, and a
register gated for nine cycles in ten saves about 0.9 of its flop power and
of its leaf buffers' power.

4 Banks chosen
==============

The goal needs 24 mW. The context alone holds 24 mW, of which 23.4 mW is
clocking, and its registers load once per advance of their lander (about
one cycle in 17) or at epoch loads and updates. The estimator, recorder and
FFT hold 17.6 mW, of which 17.5 mW is clocking, and are busy a few percent
of the time. These four units come first. The resampler, decimators and NCO
follow where their data registers have a hold condition in the 1.1 RTL. The
mixer's data registers load every cycle in 1.1, so it has no bank. The
front end (clk_smp), sample FIFO, register file and ring node are not gated,
as the crossings, register file and synchronisers stay on the free clock.
The banks themselves are listed in the clock gating section of the
specification.
