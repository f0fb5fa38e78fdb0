..
   ==========================================================================
   worst_paths.rst
   Five worst setup and hold paths of each mode
   ==========================================================================

=============================
Worst paths of the first pass
=============================

1 Run
=====

The five worst setup paths at the slow corner and the five worst hold paths
at the fast corner of each mode were written by ``make timing-classes``
(*Timing by class at the first pass*) on the signed-off final layout of the
first full pass, with the flow's SPEF. Each path is the worst of its
endpoint. The full reports are in the analysis folder
(``timing/MODE.CORNER.paths``), from which the lines below are taken.

2 Setup, slow corner
====================

The table gives the five worst setup paths of each mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - func
     - +0.380
     - ``u_fft_buf1.u_macro`` ``B_DOUT[15]``
     - ``u_fft_buf1.b_dout[15]``
   * -
     - +0.384
     - ``u_fft_buf1.u_macro`` ``A_DOUT[15]``
     - ``u_fft_buf1.a_dout[15]``
   * -
     - +0.420
     - ``u_fft_buf1.u_macro`` ``A_DOUT[14]``
     - ``u_fft_buf1.a_dout[14]``
   * -
     - +0.596
     - ``rec_ready``
     - ``u_recorder.out_count[2]``
   * -
     - +0.618
     - ``rec_ready``
     - ``u_recorder.credit[2]``
   * - shift
     - +0.970
     - ``rec_ready``
     - ``u_recorder.out_count[2]``
   * -
     - +0.987
     - ``rec_ready``
     - ``u_recorder.credit[2]``
   * -
     - +1.023
     - ``rec_ready``
     - ``u_recorder.rec_data[57]``
   * -
     - +1.026
     - ``rec_ready``
     - ``u_recorder.rec_data[52]``
   * -
     - +1.039
     - ``rec_ready``
     - ``u_recorder.rec_data[39]``
   * - capture
     - +0.380
     - ``u_fft_buf1.u_macro`` ``B_DOUT[15]``
     - ``u_fft_buf1.b_dout[15]``
   * -
     - +0.384
     - ``u_fft_buf1.u_macro`` ``A_DOUT[15]``
     - ``u_fft_buf1.a_dout[15]``
   * -
     - +0.420
     - ``u_fft_buf1.u_macro`` ``A_DOUT[14]``
     - ``u_fft_buf1.a_dout[14]``
   * -
     - +0.565
     - ``rec_ready``
     - ``u_recorder.out_count[2]``
   * -
     - +0.587
     - ``rec_ready``
     - ``u_recorder.credit[2]``

The read of ``u_fft_buf1`` takes 5.59 ns from the macro clock to
``B_DOUT``, and the output register stands behind a chain of seven buffers
and inverters that repair put in for load and slew (``max_cap``, ``wire``,
``rebuffer``). The clock reaches the macro 0.11 ns ahead of the register,
which the path gains.

.. code-block:: text

   1.524    1.524   clock network delay (propagated)
   0.000    1.524 ^ u_fft_buf1.u_macro/B_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
   5.589    7.113 ^ u_fft_buf1.u_macro/B_DOUT[15] (RM_IHPSG13_2P_256x32_c2_bm_bist)
   0.329    7.441 ^ max_cap19767/X (sg13g2_buf_2)
   0.223    7.664 ^ wire19400/X (sg13g2_buf_1)
   ...
   0.030    8.275 ^ u_fft_buf1.b_dout[15]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
   1.635    9.153   clock network delay (propagated)
  -0.226    8.927   clock uncertainty
   0.108    9.035   clock reconvergence pessimism
  -0.380    8.655   library setup time
            0.380   slack (MET)

In shift mode ``rec_ready`` is bounded by 3.818 ns without clock latency.
Its port buffer ``input25`` was made a delay cell by hold repair and takes
0.61 ns of the path.

.. code-block:: text

   0.004    0.004 ^ rec_ready (in)
   0.610    0.615 ^ input25/X (sg13g2_dlygate4sd3_1)
   ...
   0.211    2.500 ^ _087163_/Y (sg13g2_xnor2_1)
   0.000    2.500 ^ u_recorder.out_count[2]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
   3.818    3.818   max_delay
  -0.349    3.469   library setup time
            0.970   slack (MET)

3 Hold, fast corner
===================

The table gives the five worst hold paths of each mode. The first four are
the same in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - every mode
     - +0.090
     - ``u_occ_core.u_scan_en_sync.stage[0]``
     - ``u_occ_core.u_scan_en_sync.stage[1]``
   * -
     - +0.091
     - ``u_occ_core.u_rst.stage[0]``
     - ``u_occ_core.u_rst.stage[1]``
   * -
     - +0.091
     - ``u_occ_smp.u_scan_en_sync.stage[0]``
     - ``u_occ_smp.u_scan_en_sync.stage[1]``
   * -
     - +0.093
     - ``u_occ_smp.u_rst.stage[0]``
     - ``u_occ_smp.u_rst.stage[1]``
   * - func, capture
     - +0.139
     - ``u_frontend.adc_count[10]``
     - ``u_frontend.adc_count[15]`` ``SCD``
   * - shift
     - +0.108
     - ``scan_in[27]``
     - ``u_recorder.gap_count_held[10]`` ``SCD``

The synchronisers of the OCCs have no hold buffers. Their two flops share
the register buffer of the clock pin and differ by 0.011 ns of clock, so
the flop's own clock to output (0.122 ns) against 0.05 ns of uncertainty
sets the slack.

.. code-block:: text

   0.104    0.104   clock network delay (propagated)
   0.122    0.226 v u_occ_core.u_scan_en_sync.stage[0]$_DFF_PP1_/Q (sg13g2_dfrbp_1)
   0.000    0.226 v u_occ_core.u_scan_en_sync.stage[1]$_DFF_PP1_/D (sg13g2_dfrbp_1)
   0.115    0.115   clock network delay (propagated)
   0.050    0.165   clock uncertainty
  -0.011    0.154   clock reconvergence pessimism
  -0.018    0.136   library hold time
            0.090   slack (MET)

In shift mode ``scan_in[27]`` reaches the first flop of chain 27 through its
port buffer only, at the mean clock arrival of the domain (0.911 ns), while
the flop sees the clock at 1.004 ns.

.. code-block:: text

   0.911    0.911   clock network delay (propagated)
   0.000    0.911 v input external delay
   0.115    1.027 v input58/X (sg13g2_buf_2)
   0.024    1.051 v u_recorder.gap_count_held[10]$_DFFE_PP0P_/SCD (sg13g2_sdfrbp_1)
   1.004    1.004   clock network delay (propagated)
   0.050    1.054   clock uncertainty
  -0.111    0.943   library hold time
            0.108   slack (MET)

3a Closure layout
================

The five worst paths of each mode on the closure layout, from sign-off's
own reports, are in *Closure pass: every class of miss at its cause*,
section 3. The excerpts above belong to the first full pass.

4 Not checked
=============

Only one path per endpoint is listed, so an endpoint with several close
paths shows once. The reports use the flow's SPEF, not the sign-off
extraction.
