..
   ==========================================================================
   area_by_unit.rst
   Cells, registers and area of each unit
   ==========================================================================

============
Area by unit
============

1 Run
=====

The signed-off layout of the first full pass (``LANDERS`` = 3) holds 74,070
placed instances without fill, seven macros included, against the plan
estimate of 31,000. Synthesis gave 59,578 cells, so the layout flow added a
net 14,492. The context and the resampler hold 45% of the placed instances
on their own.

``scripts/area_by_unit.py`` counts the cells, registers and Liberty area
(slow corner views) of each ``u_*`` instance of ``rtl/olr.sv``, once in the
synthesized netlist and once in the netlist of the final layout:

.. code-block:: text

   make area-by-unit ANALYSIS_IN=/var/cache/olr-analysis/base
   make area-by-unit-fail

Both netlists are flat. A cell whose name begins with a unit's instance
name (``u_context.d1[0][5]$_DFFE_PP0P_``) belongs to that unit. Every other
cell (the anonymous gates of synthesis and the buffers of the layout flow)
takes the unit of the nearest named cells that it drives, found a level at
a time backwards from the named cells. Where loads of several units are
equally near, the unit of most of them wins. That happened for 49 cells of
the synthesized netlist and 2,479 of the final one, mostly buffers on nets
that reach a scan flop of another unit. Cells that drive no named cell
(port and tie buffers) take the unit of their driver.

2 Counting rules
================

The final layout is counted as follows.

.. list-table::
   :header-rows: 1

   * - Cells
     - Counted as
   * - Synthesized cells
     - their unit, by name or by their loads
   * - Repair, port and scan buffers, rebuilt logic (``load_slew``,
       ``fanout``, ``rebuffer``, ``max_cap``, ``remap``, ``input``,
       ``output``, ``adc_delay``, ``scan_out_buffer``)
     - "inserted", in the unit of their loads
   * - Tie cells of the layout
     - "ties", in the unit whose pins they tie
   * - Hold buffers (``hold<N>``)
     - "hold", in the unit of the endpoint that they serve
   * - Clock tree (``clkbuf``, ``clknet``, ``clock_*``, pad and port clock
       buffers)
     - the row "clock tree", in no unit
   * - Fill (``FILLER_*``)
     - area only, not an instance

Synthesis leaves one tie cell for the whole block. The layout gives every
tied macro pin a tie cell of its own (``A_DLY``, ``B_DLY``, the BIST and
mask inputs), which makes the SRAM wrappers grow from 66 to about 540
cells each.

3 Results
=========

The table gives each unit in synthesis and in the final layout. Areas are
in square microns of standard cells, with the macro area apart.

================  =======  ======  =========  =======  ========  =====  =====  =========  =======
Unit              Synth.   Regs    Synth.     Final    Inserted  Ties   Hold   Final      Macro
                  cells            area       cells                            area       area
================  =======  ======  =========  =======  ========  =====  =====  =========  =======
u_occ_core             52      10        952       60         9      0      0      1,021        0
u_occ_smp              41      10        894       53         9      1      2      1,029        0
u_ring_clk_mux          1       0         20        1         0      0      0         20        0
u_rst_core              2       2        105        5         2      1      0        162        0
u_rst_smp               2       2        105        3         1      0      0        145        0
u_rst_ring              2       2        105        2         0      0      0        138        0
u_rst_count             2       2        105        2         0      0      0        138        0
u_frontend          3,916     859     74,990    4,480       709      0     21     93,404        0
u_sample_fifo       2,618     624     50,470    3,106       723      0     37     63,530        0
u_ring_node         1,124     389     26,976    1,512       277      0    180     37,518        0
u_regs              1,145     211     19,636    1,401       283      0     76     24,724        0
u_context          12,871   2,878    241,585   15,634     3,274      0    595    307,050        0
u_sched_ram            50      48      2,533      428        95    159    124      7,120   70,850
u_nco               1,237     444     30,470    1,611       275      0    132     40,439        0
u_sincos_ram          108      32      2,366      316        80    110     63      4,774   49,488
u_mixer             4,754     394     63,223    5,137       599      0     82     72,159        0
u_resampler        16,163   1,497    218,750   17,830     2,275      1    301    255,236        0
u_decim32           1,656     337     29,788    1,988       381      0     76     37,549        0
u_fft               5,071     624     75,249    5,690       734      1    119     89,278        0
u_fft_buf0             66      64      3,375      536        97    253    120      8,680   96,267
u_fft_buf1             66      64      3,375      531       157    251     55      8,528   96,267
u_estimator         4,706     725     75,922    5,248       674      1    143     91,319        0
u_recorder          3,727     936     74,531    4,690     1,140      0    184     96,331        0
u_snap_ram0            66      64      3,375      546       125    206    149      9,181   93,180
u_snap_ram1            66      64      3,375      694       211    206    211     10,676   93,180
u_log_ram              66      64      3,375      621       215    206    134      9,555   93,180
clock tree              0       0          0    1,945         0      0      0     41,294        0
total              59,578  10,346  1,005,651   74,070    12,345  1,396  2,804  1,310,994  592,413
================  =======  ======  =========  =======  ========  =====  =====  =========  =======

The synthesized total of 1,005,651 um2 plus 592,413 um2 of macros is the
area that synthesis reported (1,598,064.6 um2), and the register count
equals its 10,346. Fill takes 103,098 cells and 1,002,897 um2 more.

The growth from synthesis to the layout is made up as follows.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Synthesized cells
     - 59,578
   * - Synthesized cells gone (buffers removed before placement, removed or
       rebuilt by repair)
     - -3,998
   * - Repair, port and scan buffers, rebuilt logic
     - +12,345
   * - Tie cells of the layout
     - +1,396
   * - Hold buffers
     - +2,804
   * - Clock tree
     - +1,945
   * - Placed instances without fill
     - 74,070

Scan swap replaces every register by its scan twin (68.9 um2 against
52.6 um2), which adds about 169,000 um2 to the same cell count. The placed
count is 2.4 times the estimate, and the synthesized count alone is 1.9
times it.

3a Closure layout
================

On the closure layout (``make area-by-unit``, flow of ``c9fbd72``) synthesis
gives 59,323 cells and 10,346 registers, and the final layout 73,238 placed
instances and 1,312,901 um2 of cell area. The spare clusters and their ties
(943 cells, 15,406 um2, the row ``top``) and 1,995 clock tree cells are
counted in rows of their own. The context (15,282 cells) and the resampler
(17,832) still hold 45% of the instances.

4 Not checked
=============

- The attribution of the anonymous cells follows connectivity, not the RTL
  hierarchy, which synthesis flattened. Shared logic that feeds two units
  counts in one of them.
- Areas are Liberty areas of the slow corner views, which equal the LEF
  footprints of these cells. Placement halos and blocked rows are not
  counted.
- The count was not rerun at another lander count.
