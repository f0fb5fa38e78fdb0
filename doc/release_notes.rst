==============================
olr release 1.0
==============================

1  Content
==========

Release 1.0 hands the ``olr`` open-loop recording receiver to chip
integration as a routed, signed-off block in IHP SG13G2 at 133 MHz. It holds
the RTL and its testbench, the constraints of the modes func, shift and
capture, the layout flow that rebuilds the routed database from the RTL, the
sign-off configuration with the locked limits, and the documents below.

=====================================  ===========================================================
Item                                   Where
=====================================  ===========================================================
Specification and register map         *olr open-loop recording receiver*, *olr interface*
Integration notes                      *olr integration notes*
Design review and its findings         *olr design review*
Routed database, GDS, DEF, netlists    ``make back-end`` (``build/flow/6_final.*``)
LEF, Liberty per mode and corner,      ``make views`` (``build/flow/views``), checked by
SPEF, SDC per mode, clock latencies    ``make views-check``
Run records and sign-off figures       ``runs/``, ``runs/signoff.csv``
Metal-only ECO path on spare cells     ``eco/``
=====================================  ===========================================================

2  Figures
==========

The release is signed off by ``make signoff`` from a clean checkout: the
layout is rebuilt to GDS and ``signoff run signoff/olr.toml`` gives SIGNOFF
PASS, after which the scan shift, OCC, four-state reset and capture benches
on the final netlist and the target check pass. ``make signoff`` in a clean checkout of the release
commit (``2a1cde5``) took 60 minutes and ended with SIGNOFF PASS (31 checks
passed, the record check 19 of 19 within 2% of ``runs/signoff.csv``), and
every bench on the final netlist passed. Its final DEF is the layout of the
closure pass (*Closure pass: every class of miss at its cause*), sha256
``566002109d68…``, whose figures are given below.

=============================================  ===============================================
Figure                                         Value
=============================================  ===============================================
Worst setup, every mode and corner             +0.163 ns (func and capture, slow)
Worst hold, every mode and corner              +0.043 ns (shift, fast); +0.073 ns func, capture
Clock insertion, clk_core, capture, slow       2.411 ns (limit 2.7 ns)
Skew per domain, worst                         0.248 ns (clk_shift in shift, slow)
DRC, LVS, antenna, routing                     no violation
Static IR drop, VDD                            0.25%
Power, sustained workload, typical corner      79.68 mW
Synthesized cells                              59,316
Placed cells                                   73,231, with 711 spare and 232 tie cells
Die                                            2,145.60 x 1,440.18 um
Coverage, lines and branches                   97.0% and 96.0%
Mutants, all and control                       28 of 30 and 18 of 20
=============================================  ===============================================

3  Listed misses and limits of the checks
=========================================

The items below stand in this release.

- Global routing leaves one gcell edge one track over its adjusted
  capacity, at (1231, 828) um beside a TopMetal1 strap. Detailed routing
  finishes it with no violation.
- The flow extracts once for every corner. Sign-off's capacitance scaling
  of 1.12 at the slow corner and 0.88 at the fast one is covered by the
  routed repair's setup margin of 0.12 ns and a hold margin of 0.05 ns.
- The SRAMs are the kit's black boxes to DRC and LVS, and the DRC run does
  not check density or metal fill.
- Two mutants of all modules and two of the control logic survive, with a
  proof or a written argument each.
- No ATPG patterns or fault coverage are produced. The capture bench checks
  the chains and the OCC pulses with random patterns.
- The ECO path was tried once on a copy of the released layout and is not
  part of the released database.
