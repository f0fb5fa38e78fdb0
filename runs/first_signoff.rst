..
   ==========================================================================
   first_signoff.rst
   First sign-off run on the routed layout
   ==========================================================================

=======================================
First sign-off run on the routed layout
=======================================

1 Run
=====

The sign-off command ran the layout, decks and timing groups (``--only
layout,decks,timing``) on the routed layout of run 5 of *Back end: first
routes of the olr block*, with the committed constraints of commit
``1bcede8``. That layout predates the ring crossing fix and the renamed tie
net, so the function and logic groups (gatesim, equiv, rtl, structure,
crossings) were not run on it. It took 75 minutes, most of it in DRC.

2 Results
=========

The table gives each check that ran.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - placement, grid, macros, antenna, routing
     - pass
     - utilization 62.7%, 4.72 m of signal wire, no router marker
   * - drc, lvs
     - pass
     - kit deck, SRAMs as black boxes; density not checked
   * - power, ir
     - pass
     - 77.2 mW on the workload, static drop 1.17 mV (0.10%) against 3%
   * - corners, parasitics, constrained, exceptions, sdc
     - pass
     -
   * - slack
     - fail
     - setup -0.575 ns in func and capture at slow (SRAM reads of
       ``u_snap_ram1``); -12.677 ns in shift (clk_core reaches the core
       flops through the OCC); hold +0.044 ns
   * - clocks
     - fail
     - port skew 1.883 ns in shift at slow on chain 31's capture-enable
       flops; latency at most 2.096 ns
   * - electrical
     - fail
     - 194 slew and 109 capacitance misses at slow, nearly all on SRAM pins
       of ``u_snap_ram1`` and ``u_log_ram``

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.57505 ns, u_snap_ram1.g_macro.u_macro/A_DOUT[24]
        to u_snap_ram1.dout[24]$_DFF_PP0_/D; 29 of 21070 endpoints miss
   fail setup/shift/slow_1p08V_125C: -12.677 ns, scan_in[6] to u_fft.buf1_a_addr[6]$_DFFE_PP0P_/SCD
   fail port_skew/shift/slow_1p08V_125C/clk_shift: 1.8834 ns (at most 1.2),
        u_occ_smp.capture_enable$_DFF_PN0_/CLK at 0.1943, mean 2.078

3 Diagnosis and what follows
============================

The SRAM read and electrical misses share one cause: the 60 um channels
between the stacked east SRAMs overflow (444 gcell edges in global routing),
and the output registers of ``u_snap_ram1`` and ``u_log_ram`` end up below
``u_snap_ram0`` instead of beside their pins. Wider channels and registers
held at the pins are the next floorplan change. The shift-mode setup miss is
a constraint fault: clk_core must stop at the OCC's functional gate in shift
mode. The capture-enable flops are clocked apart by design and are now
listed under ``[[timing.offset]]``. Each miss stands in ``signoff/pending``.
