==========================================
olr design review
==========================================

The plan was reviewed before design work by working concrete cases through
it step by step: area and pins against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults shown with a failing case were kept, and the plan was
changed as stated. Findings DR-01 to DR-14 come from that review. Findings
R2-1 to R2-6 come from a second review of the plan, made on the interfaces,
formats and register map settled after the first. Findings C-1 to C-8 come
from reading the reports of the first full pass (layout of commit
``8ceeda0``), and their runs are those of the closure pass (*Closure pass:
every class of miss at its cause*). Findings R3-1 to R3-4 come from reading
release 1.0 for the metal-only ECO of release 1.1 and from that ECO's own
runs (*ECO status_w1c: STATUS write-one-to-clear and ID on spare cells*).
Findings DR2-1 to DR2-5 come from a review of the power plan of release
2.0, clock gating, made before its RTL work. Findings DR3-1 to DR3-6 come
from a review of the plan of release 3.0, the 150 MHz grade, made before
its RTL work, and findings R5-1 to R5-4 from reading the records of
release 2.0 as the starting point of 3.0. Findings DR4-1 to DR4-5 come from
a review of the plan's part 10.5, made after the 150 MHz trial. Findings
DR5-1 to DR5-6 come from a review of the plan's part 11, the compact
derivative of release 4.0, and findings R6-1 to R6-6 from reading the
records of release 3.0 as its starting point. Findings DR6-1 to DR6-8 come
from a review of the plan's part 12, the deep-store derivative of release
5.0, and findings R7-1 to R7-5 from reading the records of release 4.0.

Each finding is listed with the test or run that covers it and its state:
passes, fails or open. A cover stays open until that test or run exists and
passes. Section numbers refer to *olr open-loop recording receiver* (the
specification).

The runs named are the following. The top testbench has thirteen runs
(workload, resets, ring, stall, epoch_window, resample, bitexact, reset4,
logfull, logwait, gapstall, residual and capture). All of them pass in
Verilator and in the simulator. The capture run switches
``test_mode`` and is listed in the sign-off configuration as an extra bench
on the RTL only. The OCC bench
runs on the RTL and, with the scan shift simulation and the four-state
reset simulation, on the placed, scan-stitched netlist
(``make netlist-tests-placed``). On that netlist the scan shift passes all
32 chains over 419 shift cycles, the OCC bench passes 15 cases with exactly
two full-width pulses per capture request, and the reset simulation passes
five cases with no unknown control output. Each bench fails, as it must,
on its bad input: a chain table with chain 0 one flop longer, the core OCC
bypassed at its mode multiplexer, and the flops of ``rec_valid`` and
``ring_out_valid`` without reset. The model check compares the context's
forward differences with the real-valued cubic. The layout runs are the
floorplan and target check, the trial placement (*First synthesis and
trial placement of olr*), the placement with setup repair (*Setup repair
added at detailed placement*), the equivalence check of that placed netlist
against the RTL and the early sign-off check on its DEF, the first
back-end runs to GDS (*Back end: first routes of the olr block*), and the
first full pass through routing, repair and GDS (commit ``8ceeda0``) with
its stage logs and the clock report of its routed layout.

The bench check counts 18 of 18 items. Mutant testing catches 28 of 30
mutants over all modules and 18 of 20 in the control logic (26 of 30 and 18
of 20 without the capture run). Before the assertion below was corrected,
coverage was measured with logwait left out: lines 96.4% and branches 94.8%
by the bench alone (97.1% and 96.1% with the capture run), against 96.3%
and 94.6% before the new runs. All runs together take about 22 s in
Verilator.

The mutants that survived the earlier bench are listed below by their
change, with the run that now catches them or the reason that no port can
show them. Their numbers in the draw can move when the RTL changes.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Mutant
     - Scope
     - Result
   * - ``u_context.update_slot_index[6]`` stuck at 0 where an epoch load
       closes an update window with nothing pending (``olr_context.sv``,
       ``if (window_pending || update_here)``)
     - all
     - Caught by logwait. The run fills the log with GAP records to just
       below the reservation limit, lets lander 0 reserve its update, and
       loads landers 1 and 2 so that two epoch records wait and the update
       record waits behind them. A load in the update window of lander 1
       follows, and the update record must leave with the index n + D.
   * - ``u_fft.buf1_a_men`` without reset
     - all
     - Survives. Without reset the strobe keeps its power-up value while
       the core is in reset, which can only add reads of port A of transform
       buffer 1 at address 0. Port A never writes. Its read data is used two
       cycles after a read issued by the transform or the estimator, which
       stay idle until the first block after the reset is full, so the
       stray data is replaced before any use.
   * - ``u_frontend.integ3_i`` without reset
     - all
     - Survives, proved equal at the ports of the front end. A constant
       offset of the third integrator leaves the three combs after three
       outputs, and the front end sends none of the first three outputs
       after a reset or restart. The proof (``make -C tb/proofs
       frontend-integ3``) compares ``wr_valid`` and ``wr_data`` of the front
       end and of a copy without that reset, under free resets, FIFO state
       and ADC data, and passes by induction in about a minute. The same
       proof with ``warm_count`` left without reset finds a difference
       (``frontend-warm-fails``).
   * - Bit 5 of ``-{1'b0, twiddle_sin}`` inverted in the fourth octant of
       ``u_fft.twiddle_im``
     - all
     - Caught by residual. Three tones on bins -29 to -27, the middle one 3%
       higher, give nearly equal magnitudes around the peak, so a small
       error of the transform moves the interpolated residual. The bench
       follows the buffer fill through the SAMPLE records, computes each
       block's transform and estimate bit for bit from section 3.8 and 3.9
       of the specification, and compares the residual field of every LOG
       record exactly. The mutant moves it by 2 to 3 LSB. The workload and
       epoch_window runs make the same comparison.
   * - ``u_context.data_pop`` inverted as the load condition of
       ``u_context.sample_q``
     - control
     - Caught by gapstall. The run fills the log, stops the rounds behind a
       waiting GAP record, and lets them catch up on the 16 words held in
       the FIFO while all landers run one set, whose records must then be
       equal. The mutant gives landers 1 and 2 the Q sample of the next
       word.
   * - ``u_nco.ring_grant`` stuck at 1 for ``u_nco.sincos_men``
     - control
     - Survives. The sine SRAM is then enabled in every idle cycle, which
       adds reads at the phase of the last slot. Writes keep their enable
       and address. The read data is used by the mixer two cycles after a
       slot read and by the ring two cycles after a granted read, and an
       idle read is neither. The ring run writes the whole table while the
       NCO reads it and reads every word back.
   * - Match of ``IDLE`` stuck at 1 for ``u_regs.access_we``
     - control
     - Survives. ``access_we`` then follows ``req_we`` in every state while
       the request is seen with the ring up and the core ready. The node
       holds ``req_we`` with the request until the acknowledge, so it
       changes only when a ring reset clears the node and the core still
       sees the old request, for at most two cycles. A write caught then
       just before it executes runs as a read, which leaves it not
       executed. Section 2.3 of the specification allows that outcome for
       an access that a ring reset reaches before it is executed, and its
       status is lost with the reset.

The logwait run stopped on the assertion ``check_update_slot_free`` of
``olr_context``, in Verilator and in the simulator, when lander 1's epoch
load closes its update window while the update record of lander 0 waits
behind epoch records (``olr_context: log entry of an update lost``, at
2,748 µs). Section 5.4 of the specification allows that wait, and neither
the epoch branch nor the application branch with nothing pending writes the
update slot, so no record is lost. All checks of the bench pass on that
run in the simulator, which continues past the assertion, and in the
netlist of the mutant check. The assertion was too wide, and it now covers
only the branches that write the update slot. The logic is unchanged, and
logwait passes on the RTL in Verilator and in the simulator.

Two further tests were added for cases that the bench did not reach. The
gapstall run checks the outcome of section 5.4 with the log full: the
rounds stop behind the waiting GAP record (``INPUT_INDEX`` does not move
for 3,000 core cycles), every GAP record arrives after the drain, and the
record after the stall starts exactly 16 samples after the data resumed.
The resets run now sweeps a core reset pulse in 1 ns steps across the edge
that writes a sine table or schedule word and raises the acknowledge, and
requires done with the new word or error with the old one, with both seen.
It also sweeps a ring reset in 5 ns steps across a read and requires the
first read after the release to return ID. Both pass. The patch
``tb/faults/ack_core_reset.patch``, which clears the acknowledge with the
core reset, makes the resets run fail. ``tb/faults`` also holds the
changes of the three caught mutants as patches.

The equivalence check proved the placed netlist of flow commit ``a8bfc02``
(RTL ``d02ba89``) equivalent to the RTL, with ``scan_en`` and ``test_mode``
held at 0 and the seven SRAM macros compared at their pins. The early
sign-off check passes its constrained, exceptions and sdc checks on the
placed DEF. The sign-off of the first full pass (*First full pass:
routed layout, sign-off*, commit ``8ceeda0``) met setup and hold in every
mode at the slow, typical and fast corners, and passed the crossing,
equivalence, DRC, LVS, electrical and IR drop checks. Its rtl check found
four registers of ``u_context`` whose next state differs from the RTL only
in a state that is not reached after reset, and they are compared by the
sequential proof alone.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-01
     - The host rewrites a lander's next coefficient set over the ring while
       the epoch loader fetches it word by word. The context gets new phase
       terms with old delay terms, a model that neither the schedule nor the
       log describes.
     - serious
     - A set is eligible only once its valid word, written last, is set. The
       next set is copied to shadow registers before its epoch, ring writes
       to a set in use or copied are refused with the error status, and
       EPOCH_STATUS gives the last set loaded (section 6.2).
     - Passes: ring run, which sweeps a write to the next set across the
       loader's fetch of that set and checks the set used and every
       refused write.
   * - DR-02
     - An update applied a fixed number of cycles after the block lands at
       sample offset 128 in one block and 129 in the next, because inputs
       arrive every 16.625 core cycles with synchroniser jitter, while the
       ground applies each update at a fixed offset.
     - serious
     - New coefficients go into a pending set within 28 cycles and take
       effect at the lander's advance for input sample n + 140, where n is
       the index of the block's last sample. The offset and the sample index
       are logged (section 4.2).
     - Passes: workload run, with the clocks 100 ppm apart each way so
       that their phases sweep, printing ``FIGURE update_offset_spread 0``.
   * - DR-03
     - The ring has no ready. An access through the crossing takes about
       five ring cycles and a short write packet three, so the second of two
       back-to-back writes was lost.
     - moderate
     - Every packet carries a status byte (done, busy, error). A packet that
       meets a busy node passes unexecuted with busy, and the master repeats
       it.
     - Passes: ring run, with table and set writes back to back while the
       landers run, busy packets sent again, and a read-back of every
       address.
   * - DR-04
     - ``clk_smp`` is padded to about 2.3 ns for shift-mode balance, and the
       ADC bus is timed against the pin with a 1.0 ns minimum input delay.
       Hold at the 24 ADC registers fails by 0.9 to 1.3 ns at the slow
       corner.
     - serious
     - Two delay cells per ADC bit in the input stage (about 1.4 ns slow,
       0.6 ns fast). Setup keeps about 8 ns (section 9.2).
     - Passes: first routes, run 5 (*Back end: first routes of the olr
       block*, section 3). The delay cells took hold on the ``adc_i`` and
       ``adc_q`` paths from -0.920 ns to +0.176 ns at the slow corner and
       to +0.584 ns at the fast corner after repair. In the first full
       pass the clock tree stage read -1.122 ns without the cells,
       -0.024 ns with them and +0.147 ns after repair at the slow corner,
       and sign-off met hold in every mode and corner (worst +0.032 ns).
   * - DR-05
     - ``rst_smp_n`` alone clears the FIFO write pointer while the read
       pointer stays. The core can see 2, 1 or 15 entries and reads up to 24
       stale samples. ``rst_core_n`` alone is the mirror case.
     - serious
     - Either reset clears both sides of the FIFO. Each side restarts only
       when it has seen the other side out of reset, and a tag word with the
       sample index restarts the data (sections 2.3 and 3.3).
     - Passes: resets run, which applies each reset alone in mid-traffic at
       random phases and widths and checks the GAP record, the sample
       indices and the stream after release.
   * - DR-06
     - ``rst_ring_n`` clears the node's address after the core has taken
       the request, so register 0 is written. A short ``rst_core_n`` during
       a request lets the write complete while the node reports error, and
       a request can wait for ever.
     - serious
     - Either reset clears both halves of the crossing. The node holds the
       request with address and data until the acknowledge and raises it
       only while the core is seen ready. An access completes or is
       dropped, never partly done (section 2.3).
     - Passes: resets run. A table write is now acknowledged on the edge of
       its SRAM write, and the acknowledge is held by the ring half of the
       crossing, so a core reset pulse during a write gives done only when
       the write reached the SRAM. The same run sweeps the pulse in 1 ns
       steps across the acknowledge edge of sine table and schedule writes.
   * - DR-07
     - With a plain glitch-free multiplexer the OCC could not leave
       ``clk_shift`` while the tester holds it low, a ring pulse in the
       window gave a third pulse, and ``scan_en`` rising during the second
       pulse cut it short.
     - serious
     - ``scan_en`` is synchronised into the functional clock, a counter
       opens a clock gate for exactly two cycles, and the output returns to
       ``clk_shift`` only after the count and the rise of ``scan_en``. The
       tester protocol is stated (section 2.5).
     - Passes: OCC bench, 15 cases with windows of 94 ns to 2 µs,
       ``clk_shift`` stopped and a ring pulse in the window, on the RTL and
       on the placed, scan-stitched netlist, with exactly two full-width
       pulses per capture request. It fails on that netlist with the core
       OCC bypassed at its mode multiplexer. In the capture run of the top
       testbench every core pattern moved the record stream exactly twice
       and the smp and ring patterns not at all.
   * - DR-08
     - With ``rec_ready`` low for long enough, both snapshot halves fill and
       samples were lost with no record. After 262 ms the log is full, and
       an update must then break the 28-cycle bound or go unlogged.
     - serious
     - The snapshot SRAMs form one 512-word store drained as it fills, and a
       stated ``rec_ready`` low time (670 µs at three landers) loses
       nothing. Beyond it samples are counted into an OVERFLOW record. Log
       space is reserved, and with the log full updates are skipped and
       recorded (section 5).
     - Passes: stall run, with ``rec_ready`` low for 670 µs (89,120 core
       cycles against 89,116 from the formula of section 5.2) from the
       phase that puts the most outputs into the hold, 507 records held and
       none lost, then for twice the store with the OVERFLOW records checked
       against the missing samples. The logfull run fills the log with GAP
       records and checks the skipped update and its record. The gapstall
       run fills it completely and checks that the rounds stop behind the
       waiting GAP record, resume after the drain and lose no GAP record.
       The logwait run holds an update record behind waiting epoch records
       and checks that it leaves with its own index.
   * - DR-09
     - The capture-enable bits sat in the ring chain, which is clocked in
       capture. A ring capture pulse inside the OCC's synchroniser delay
       overwrote them, giving no pulses in a core pattern or pulses in a
       ring pattern.
     - moderate
     - The enable bits are clocked by ``clk_shift`` gated with ``scan_en``
       and hold through capture. A ring capture is a pattern type of its
       own with both enables zero (section 7.1).
     - Passes: OCC bench, core, smp and ring patterns with a
       ``clk_shift`` pulse in the window, checking the enable bits and the
       pulse counts. The capture run reads chain 31 back after every
       pattern and finds the enable bits held through capture. The OCC
       bench passes these cases on the placed, scan-stitched netlist too.
   * - DR-10
     - The core was sized at 52% of the finished cell area. At a true
       starting utilization the core is about 1,880 µm wide, and a north
       row of three macros (1,904 µm and gaps) no longer fits.
     - serious
     - Starting utilization is taken on the netlist that enters the
       floorplan. Macros are placed by rules that hold for a core width of
       1,850 to 2,000 µm, with the table and schedule SRAMs on the south
       edge (section 8).
     - Passes: floorplan and target check on the trial placement,
       starting utilization 52.00%, every macro inside the core with its
       keep-out, chains within 400 flops. In the first full pass (commit
       ``8ceeda0``) the floorplan reads 52.00% on the same core, the stage
       checks find every macro fixed inside the core without overlap,
       global placement ends at an overflow of 0.099, detailed placement
       at 60.8% utilization, and chains 0 to 30 hold 10,326 flops, the
       longest 355. Global routing leaves two gcell edges over capacity
       at the south-west corner of ``u_snap_ram0``, which detailed routing
       closes with no violation. With the
       120 µm channels and the 110 µm corridor the macro rules hold from a
       core width of 1,948 µm, below the fixed 2,125.44 µm (section 8.2).
   * - DR-11
     - A four-level binary H-tree from the south-west corner was estimated
       at 2.3 to 2.6 ns with late derate against the 2.7 ns limit, and
       padding the other trees to a fixed 2.2 ns left them up to 0.4 ns
       apart.
     - moderate
     - A spine of two fanout-4 levels to 16 taps, planned at 2.3 ns with
       derate. ``clk_smp`` and ``clk_ring`` are padded to the ``clk_core``
       latency measured at each corner (section 8.4).
     - Passes: clock report of the routed layout of the first full pass
       (commit ``8ceeda0``), every mode at both corners against the limits.
       Insertion of ``clk_core`` and ``clk_smp`` reads at most 2.291 ns
       (``clk_core`` in capture mode, slow corner) and skew at most
       0.225 ns in every mode, with ``clk_shift`` over all 10,326 scan
       flops at 2.392 ns in shift mode.
   * - DR-12
     - In shift mode a ``clk_smp`` pointer flop feeding a ``clk_core``
       synchroniser shares only the ``clk_shift`` pin with its capture
       clock. With 0.4 ns between trees, derate on about 0.9 ns of unshared
       path and a short data path, hold slack is about -0.3 ns at the fast
       corner.
     - moderate
     - Hold delay on every crossing endpoint in shift mode, which func mode
       does not see under its crossing bound.
     - Passes: first routes, run 5. Hold from ``clk_smp`` and ``clk_ring``
       registers to ``clk_core`` registers on ``clk_shift`` read -0.006 and
       0.061 ns at the fast corner before hold repair and 0.066 and
       0.090 ns after it. In the sign-off of the first full pass the worst
       hold of shift mode at the fast corner is such a crossing, from
       ``u_ring_node`` to ``u_regs`` on ``clk_shift``, at +0.032 ns.
   * - DR-13
     - The lander count was to be set from the synthesized count, but about
       10% of the placed instances (scan enable tree, clock trees, hold
       cells) appear later. At 1,000 to 1,500 instances a lander this
       overshoots by about two landers.
     - moderate
     - ``LANDERS`` is set from the synthesized count scaled by the
       placed-to-synthesized ratio of a trial placement.
     - Passes: trial placement, 59,198 synthesized and 66,645 placed
       instances, ratio 1.126, which set ``LANDERS`` to 3 (specification,
       section 8.1).
   * - DR-14
     - The plan claimed about 1.8 ns after an SRAM read. With a clock to
       output of 5.2 to 5.3 ns at realistic slews and the capture flop's
       setup, about 1.2 ns is left.
     - moderate
     - Figure corrected, and read data is registered next to the macro with
       no logic between (section 9.3).
     - Passes: sign-off of the first full pass. The worst setup path in
       func and capture modes is still an SRAM read, ``u_fft_buf1``
       A_DOUT[15] into its output register, at +0.222 ns at the slow
       corner. The output registers stand in the channels at their pins,
       and repair and ECO buffers stay there with them (section 8.2 of the
       specification). In the first routes (run 5) these paths failed by up
       to -0.298 ns, with most registers of ``u_snap_ram1`` and
       ``u_log_ram`` pushed out of their channels.
   * - R2-1
     - Phase and all three differences were 48 bits on one scale of 2^-48
       cycle. One LSB of the third difference then adds about 3 x 10^5
       cycles of phase over a one-second epoch, and one LSB of the second
       about 8,000 cycles over the longest epoch, so no realistic cubic
       term could be set.
     - serious
     - d1 96 bits, d2 64 bits, d3 48 bits, all with an LSB of 2^-96, so the
       advance is exact. One LSB of d3 is worth 1/48 cycle at the end of
       the longest epoch of 2^31 samples (section 3.4).
     - Passes: bitexact run, in which one lander runs non-zero d2 and d3
       words and its records differ from both a linear and a quadratic
       phase law and match the reference model bit for bit. The model check
       (``make model-check``) gives a largest phase error of 3.8e-6 cycle
       against 7.6e-6 over a 2^31-sample epoch, and its failing case
       (``make model-check-fail``) gives 0.496 cycle with d3 at the old
       step of 2^-48.
   * - R2-2
     - The resampler gave exactly one output per input per lander. A lander
       whose delay changes at rate r needs one output more or fewer every
       1/r inputs (every 100,000 inputs at r = 10^-5), so its interpolation
       point left the four-sample history and the filter extrapolated.
     - serious
     - The position steps by 1 + rate, and each input gives 0, 1 or 2
       outputs per lander. A negative position sets the slip flag, which
       cannot occur for a rate below 2^-2 (section 3.6).
     - Passes: resample run at delay rates up to ±1/16, checking the
       output count of every lander and the slip bit. The outputs are not
       compared bit for bit at those rates.
   * - R2-3
     - Either reset cleared both sides of each crossing asynchronously. A
       short ``rst_smp_n`` pulse then released the core-side pointer
       synchroniser at an arbitrary point of the ``clk_core`` cycle, with a
       release that no timing check covers, so flops of one pointer could
       leave reset in different cycles and show a value never written.
     - serious
     - No flop is cleared asynchronously by another domain's reset. The
       other domain's reset arrives through a two-stage synchroniser as a
       synchronous clear, and pointers and requests use three-stage
       synchronisers so that the clear always comes first (section 2.2).
     - Passes: met by design (section 2.2), the resets run passes, and
       the crossing check of the sign-off of the first full pass finds
       the listed scheme on all 12 crossings. Shift mode, which only
       shifts the chains, was not searched by that check.
   * - R2-4
     - The protocol asked for ``clk_shift`` low only at the ``scan_en``
       edges. The OCC's shift gate follows the synchronised ``scan_en``,
       which changes up to three functional periods (47 ns at ``clk_smp``)
       after the edge, at a time unrelated to ``clk_shift``. A
       ``clk_shift`` edge then gives a short pulse on every flop of the
       domain.
     - moderate
     - ``clk_shift`` stays low from 4 ``clk_smp`` periods (63 ns) before to
       4 periods after each ``scan_en`` edge, and the capture window is at
       least 94 ns (section 2.5).
     - Passes on RTL: OCC bench, both OCCs at the minimum protocol (94 ns
       window) over 100 phases of the functional clock, and the capture run
       of the top testbench with 70 ns around each ``scan_en`` edge. The
       OCC bench passes these cases on the placed, scan-stitched netlist
       too.
   * - R2-5
     - A lander's epoch load between its block end and D replaced its
       coefficients, and the pending correction, estimated against the old
       set, was then added to the new one, so the new epoch started off its
       schedule by the correction.
     - moderate
     - An epoch load in that interval cancels the pending update, and a LOG
       record of kind 1 is written (section 4.3).
     - Passes: epoch_window run, an epoch load inside each lander's update
       window, checking the kind 1 record, its offset and index, and that no
       update was applied.
   * - R2-6
     - ``rst_smp_n`` alone restarted the ADC sample count at 0 while the
       core kept its input sample index. The tag word after release then
       carried an index far behind the core's, so no gap could be counted,
       epoch starts lay up to 2^32 samples ahead and the recording after the
       reset was on a wrong time base.
     - serious
     - The sample counter counts through ``rst_smp_n`` and is cleared only
       by ``rst_core_n`` through its own synchroniser on ``clk_smp``, so the
       GAP record counts exactly the samples lost (section 2.3).
     - Passes: resets run, which applies ``rst_smp_n`` alone in mid-traffic
       and checks the GAP record against the sample counter.
   * - C-1
     - The func and capture constraints bounded ``clk_core`` to ``clk_smp``
       by 15.625 ns, the destination period. The FIFO read pointer can step
       on consecutive core cycles after a stall of the record stream, 7.518
       ns apart, so two increments with bit delays of 3 and 11 ns are sampled
       as a code that is neither.
     - serious
     - Every crossing is bounded by the shorter of its two periods in every
       mode where both clocks run (7.518 ns with ``clk_core``, 15.625 ns
       between ``clk_smp`` and ``clk_shift``). Section 2.4 lists each
       crossing of the sign-off configuration with its scheme and why the
       bound holds it.
     - Passes: sign-off slack 57 of 57 items and crossings 12 of 12 on the
       closure layout; the first full pass layout also met the new bounds.
   * - C-2
     - The four ``u_context`` registers listed as retimed were not retimed.
       The poll decision read a three-entry shadow array with an index that
       can hold 3, so the RTL gave x there and synthesis chose the value.
     - moderate
     - An index past the last lander now reads as a full shadow, so nothing
       is polled for it. This is the reason for the RTL change after the
       freeze. The ``[[retimed]]`` entry is removed.
     - Passes: the sign-off rtl check, 7 of 7 items, with every register
       compared (591 of 33,053 points rest on random runs).
   * - C-3
     - The routed repair added 1,494 hold buffers on 1,740 ends that already
       met hold, by the layout tool's own allowance, on top of a 0.05 ns
       margin over the specification's uncertainty. Of the 2,804 hold
       buffers of the first full pass, 1,593 served scan data inside a
       domain, a class that met hold at +0.084 ns without them.
     - moderate
     - Hold repair pads no end that meets its margin. The margins are set
       on purpose: 0.05 ns on every end for the gap between the flow's
       single extraction and sign-off's per-corner one, 0.1 ns at the SRAM
       inputs for the kit's SRAM hold of 0.34 to 0.41 ns. The flow's
       estimates and extraction take the kit's via resistance, which the
       platform's RC script had set at a tenth. Hold buffers fell from
       2,804 to 818, and the scan data class from 1,593 to 5.
     - Passes: closure pass, hold +0.073 ns (func, capture) and +0.043 ns
       (shift) at fast in sign-off; hold classes in the run record. The
       largest class left is the SRAM inputs, set by the kit's hold times.
   * - C-4
     - Global routing ended with one or two gcell edges over at the
       south-west corner of ``u_snap_ram0``, let through by
       ``GRT_ALLOW_CONGESTION``.
     - minor
     - The south-west corner is clear once the SRAM read bits are no longer
       buffered against a false limit (C-5). One edge at (1231, 828) um,
       beside a TopMetal1 strap over a Metal5 strap, stays one track over the
       adjusted capacity, with free tracks by the router's count. Three
       attempts (the C-5 fix, Metal2 0.3 and Metal3 0.15, a full reroute)
       left it, so the allowance stays on with its reason.
     - Open, listed: 1 gcell edge, 1 track; detailed routing ends with 0
       violations and sign-off routing passes.
   * - C-5
     - The flow read the platform's 256x48 and 256x64 SRAM Liberty, whose
       A_DOUT capacitance limit is 6.4e-14 in farads under a pF unit, and
       repair chased about 240 limits it could not meet.
     - moderate
     - The flow reads copies made at run time in the build folder with the
       limit restated in pF (0.064), the value that sign-off reads. No kit
       file is in the repository.
     - Passes: limit warnings at the SRAM outputs fell from 240 drivers to
       0 after the routed repair, and buffers on SRAM output nets from 298
       to 58.
   * - C-6
     - Mutant testing caught 26 of 30, exactly the bar, and the bench alone
       caught 80%.
     - moderate
     - New runs logwait, gapstall and residual, and a stronger resets run
       (section above). The survivors keep a proof or a written argument.
     - Passes: mutants 28 of 30 (all) and 18 of 20 (control); four planted
       faults each fail the bench.
   * - C-7
     - The gap record stall with a full log and the acknowledge flops kept
       at the reset edge had no directed test.
     - moderate
     - Directed tests in the gapstall and resets runs. Both pass on the
       RTL, so the weaknesses are closed. The logwait run exposed an
       assertion wider than the branches that write the update slot, which
       was narrowed; the logic is unchanged.
     - Passes: gapstall and resets runs; the planted fault
       ``ack_core_reset.patch`` fails resets.
   * - C-8
     - Hold in shift mode between domains rests on the difference of two
       trunks, and no run gave it per pair.
     - serious
     - The trunk report gives, for each pair of domains, the worst shift
       hold, where the trunks part and the unshared delay of each side, and
       the same for each OCC's capture path.
     - Passes: closure layout at fast, core to smp +0.084 ns, core to ring
       +0.095, smp to core +0.052, ring to core +0.064 ns, all parting at
       the ``clk_shift`` pin buffer with 0.89 to 1.05 ns unshared (flow
       extraction; sign-off's worst shift hold is +0.043 ns).
   * - R3-1
     - The broken input of the ECO's equivalence check passed on no answer:
       ``eco-equivalence-bad`` took exit 2 (search budget spent) with a
       diagnosis as the expected failure.
     - serious
     - The broken input is now a copy of the changed netlist with one pin of
       the change on a wrong pin (``broken.eco``: the constant of the late
       strobes also drives the ``rec_valid`` port buffer), which the port
       shows in the first cycle after reset. The check passes only on a
       difference (exit 1). Exit 2 fails it.
     - Passes: NOT-EQUIVALENT (exit 1) with a trace, in 28 s. A break seen
       only at a register (slip held at one) gave no answer, because the
       checker judges ports with registers free; it is not used.
   * - R3-2
     - The quick sign-off of the trial ECO left most groups unrun.
     - serious
     - The ECO has its own whole configuration (``olr_eco.toml`` of the ECO,
       in commit ``c5a0767``) with the patched RTL and testbench, the
       resynthesized patched RTL as ``files.synth``, a ``[frozen]`` table
       against the 1.0 layout and goals of no cell added, removed, moved or
       resized. ``make signoff`` of that commit runs it after the released
       layout's sign-off.
     - Passes: ``make signoff`` in a clean checkout of ``c5a0767``, SIGNOFF
       PASS for 1.0 and for the ECO (30 checks each). The first working-tree
       run failed ``equiv`` at the slip register (run record, section 5).
   * - R3-3
     - Metal-only was stated, not shown.
     - moderate
     - ``scripts/gds_masks.py`` compares the GDS of 1.0 and 1.1 cell by cell
       and layer by layer, and fails when a base layer changed. It is seen
       to fail on a GatPoly square and to pass on a Metal2 square.
     - Passes: Metal1 to Metal5 and Via1 to Via4 changed, no base layer,
       no TopMetal layer.
   * - R3-4
     - The STATUS flags' sources (``late_update`` and ``late_epoch`` in the
       context, ``slip`` in the resampler) are themselves held until a core
       reset, so a write-one-to-clear in the register file would be set
       again in the next cycle.
     - serious
     - The three sources become one-cycle strobes, and STATUS alone holds
       the flags. Release 1.0 reads the same, since its flag was the OR of
       the held source. In the layout each source register's hold input is
       tied off: two pins to a spare inverter whose input is tied low, one
       to a spare tie net.
     - Passes: the STATUS run of the patched testbench clears each flag it
       can raise from the ports; it failed on the first RTL patch.
   * - R3-5
     - The README gave 31 checks for the clean-checkout sign-off of release
       1.0 (``2a1cde5``), while the run records give 30 for the closure pass
       (``64aba57``) and for both configurations of release 1.1
       (``c5a0767``), as if a check were missing.
     - minor
     - The counts differ by the lock or record check being not applicable,
       not by a missing check. The 1.0 clone lay where the lock could be
       compared, so lock passed and the record ran. The closure pass had the
       record not applicable, and the 1.1 runs had the lock not applicable.
     - Passes: README and release notes name the checks not applicable in
       each run.
   * - DR2-1
     - Banks taken as whole units with one enable: the FFT gated "during a
       transform" never fills, so no transform starts after reset, and the
       NCO's slot delay line gated on slot valid feeds one lander's sample
       about 14 times into the mixer.
     - serious
     - A bank is a group of registers with one hold condition, proved on
       the 1.1 RTL before its multiplexers were removed. Valid and strobe
       bits, counters, the FFT fill logic and the NCO's slot delay line stay
       on the free clock (specification, section 2.6).
     - Passes: the hold proof of each of the 63 banks on the 1.1 RTL, the
       proof of each gated unit against its 1.1 form (the resampler by a
       400,000-cycle comparison), and the locked testbench, 18 of 18 with
       workload and bitexact, on the gated RTL (*Clock gating of 2.0*).
   * - DR2-2
     - Gating the register file on a ring access stops its ready count
       after ``rst_core_n``, the request synchroniser can't change behind
       its own gate, the one-cycle STATUS strobes are lost, and the
       context's restart tag after ``rst_smp_n`` is popped without an
       advance.
     - serious
     - The register file, reset synchronisers, both crossings, handshake and
       ready flags and the context's FIFO tag logic are not gated.
     - Passes: the resets run (each reset alone, in mid-traffic, an access
       in the first cycle after it) and the status run of the locked
       testbench on the gated RTL.
   * - DR2-3
     - The kit's gates have drive 1. In place of a buffer level a gate takes
       0.47 ns, which brings capture insertion of ``clk_core`` from 2.411
       to about 2.85 ns; as an added stage it adds 0.27 ns and 0.27 to
       0.44 ns of skew between gated and ungated sinks.
     - serious
     - Each gate drives one ``sg13g2_buf_16`` and the local tree of its bank.
       The gates take the clock from a spine of their own at the trunk end,
       a level ahead of the taps, the taps are cut by all registers, and
       taps and banks are padded to one arrival. The trunk itself gave
       nothing back, so the spine was changed.
     - Passes: the trial tree on the 1.1 placement, 2.411 ns and 0.177 ns
       in capture mode at the slow corner (*Trial clock tree with functional
       gates*), and the clock report of the 2.0 layout (``6f719bd``), at
       most 2.488 ns and 0.238 ns in every mode at both corners.
   * - DR2-4
     - With SRAM port registers behind a gate, a memory enable loaded on an
       access is held high while the gate is closed, and the macro repeats
       the access every edge, about 12 mW over two macros.
     - serious
     - Every SRAM port register stays on the free clock, and each port's
       memory enable is low in every cycle without an access.
     - Passes: no port register is in a bank (specification, section 2.6),
       and the macros draw 0.167 mW in the sign-off of ``6f719bd`` against
       0.171 mW in 1.1 (*Closure of release 2.0*).
   * - DR2-5
     - The capture netlist bench loads its reference copy with one edge at
       the clock roots, which a closed gate stops.
     - minor
     - The bench holds the reference copy's ``scan_en`` high for the load
       edge and low for the capture pulses, and checks that every bank
       whose enable is low holds through both pulses.
     - Passes: on the final netlist of ``6f719bd`` the capture bench finds
       63 banks in the core domain, 37 and 38 of them closed in the two
       patterns and held, with 0 mismatches in core, smp and ring. A gate
       whose test enable is tied low, and every gate's tied high, are
       refused.
   * - DR3-1
     - With ``rec_ready`` taken through a register alone, a word accepted
       at one edge stays on the outputs and is accepted again at the next.
       A registered copy of ``rec_ready`` also reloads a slot twice and
       wraps the count and credit when ready is high while valid is low.
       The live ``rec_ready`` to the 65 output flops is about -0.18 ns at
       150 MHz.
     - serious
     - The live ``rec_ready`` loads only the output stage, placed at the
       east pins. The transfer is registered as ``pop_q``, the stage reads
       ``queue[read_slot + pop_q]`` and sees the queue non-empty only while
       ``count > pop_q``, and the queue is one entry deeper.
     - Passes without the rework: on the 3.0 layout (commit ``307cc39``)
       the live ``rec_ready`` meets the output stage with +0.426 ns in func
       and +0.391 ns in capture at the slow corner, and hold with
       +0.378 ns at the fast corner, at 150 MHz (*Closure at 150 MHz*,
       section 6). The output stage is clocked -0.041 to +0.003 ns from the
       mean. The RTL of 2.0 is kept, so the pop_q rework, its extra bench
       and its planted fault were not built.
   * - DR3-2
     - The locked testbench counts output periods of 532 cycles, 4 us only
       at 7.518 ns. At 6.667 ns the stall run asks for 567 held records of
       a 512-word store and fails, and the power workload would not run at
       the SDC's period.
     - serious
     - Before RTL work the testbench is run at 6.667 ns on the 2.0 RTL, and
       a revision that takes its cycle counts from the period and the
       specification's times is written as a patch against the locked
       file, with the same figures at 7.518 ns.
     - Passes on the 2.0 RTL: the locked testbench fails stall and
       gapstall at 6.667 ns. The revision ``tests/tb_period/olr_tb.patch``
       passes all 15 runs at both periods, with every log at 7.518 ns equal
       to the locked bench's, the five planted faults caught at both
       periods, and the same 53 mutant verdicts (28 of 30, 17 of 20)
       (*Testbench at the 150 MHz period*). The revision is the locked
       testbench of 3.0: ``tb/olr_tb.sv`` has the sha256 of the lock
       (``90351d68…``), the patch reverse-applies to it without fuzz
       (``make tb-period-patch-check``), and the olr150 bench, coverage and
       mutants run in CI (``make signoff-design-150``).
   * - DR3-3
     - The estimator's squares and magnitude pipeline is crossed twice on
       the update path, so each added stage costs two cycles. With both
       splits the update uses 28 of 28 cycles, counted to the pending-set
       write, and the figure of 2.0 counts to the offer.
     - serious
     - The budget is counted in cycles, each added stage listed with its
       cost, and the count ends at the pending-set write or a check holds
       the offer to 27.
     - Passes: no stage was added, so the update is offered at cycle 23
       and the pending set written at cycle 24. The project's update offer
       check holds the offer to 27 on every sign-off run
       (``make update-offer-check``, a bad report at 28 refused in CI), and
       the specification, section 4.1, lists the reserve stages with their
       cost in update cycles.
   * - DR3-4
     - The 133 MHz limits require at least 0.226 ns of setup uncertainty,
       so one SDC at 150 MHz with 0.200 ns fails the ``olr`` sdc check.
     - minor
     - Each configuration times the layout at its own period and
       uncertainty: ``olr`` with the mode SDCs at 7.518 ns and 0.226 ns,
       ``olr150`` with its own at 6.667 ns and 0.200 ns.
     - Passes: the sdc check of ``olr150`` (32 of 32) and of ``olr`` on
       the 3.0 layout, each at its own period and uncertainty
       (*Closure at 150 MHz*).
   * - DR3-5
     - The NCO row quoted the accumulate loop only. The lander select into
       the phase registers was +1.18 ns in 1.0, about +0.35 ns at 150 MHz.
     - minor
     - The select path is listed, and the slot's lander is decoded one
       cycle early, a feed-forward stage.
     - Measured: the lander select is +0.981 ns and the phase accumulate
       loop +1.463 ns on the 2.0 layout at 133 MHz, and +0.561 ns and
       +0.950 ns on the 150 MHz trial (*Placement and clock tree at
       150 MHz*, section 4), where the early decode is not needed. On the
       final 3.0 layout the lander select is +1.137 ns at 150 MHz on
       sign-off's extraction, so no early decode was built
       (*Closure at 150 MHz*, section 3).
   * - DR3-6
     - For ``rec_ready`` the first register's setup and the hold delay cell
       on the port also come out of the 2.77 ns input budget, which leaves
       about 1.8 ns for the load enable and its fan-out to 65 flops.
     - moderate
     - The input budget is 2.77 ns less setup with the hold cell counted,
       and the output stage and the transfer flop close next to the east
       pins.
     - Passes: on the 3.0 layout ``rec_ready`` meets setup with +0.426 ns
       (func) and +0.391 ns (capture) at the slow corner and hold with
       +0.378 ns at the fast corner, through a delay cell as its port
       buffer (*Closure at 150 MHz*, section 6). Measured on the 150 MHz
       trial at the tree stage: 2.432 ns
       after setup, less the 0.376 ns by which the output stage is clocked
       ahead of the mean arrival, leaves 2.056 ns; the path takes 1.834 ns
       with a 0.120 ns hold cell on the port, and its hold at the fast
       corner is +0.273 ns (*Placement and clock tree at 150 MHz*,
       section 4).
   * - R5-1
     - Release 2.0 has no worst-path record, no endpoint slack by class,
       and its hold classes and trunk report were not rerun, so the 536
       hold buffers added over 1.1 (818 to 1,354) have no cause.
     - moderate
     - The endpoint slack of ``clk_core`` at the slow corner in func and
       capture is taken by class on the 2.0 layout, with the five worst
       paths of each mode and corner, the hold classes and the trunk
       report.
     - Passes: on the 2.0 layout the worst ``clk_core`` endpoint is
       +0.560 ns in func and capture at the slow corner, and 14 classes lie
       under +0.85 ns, eight of them not in the plan's table. The 536 added
       hold buffers sit mostly on scan and data paths between gated bank
       trees and tap trees, whose clocks part at the trunk end (377), and
       at SRAM inputs (141). The trunk pairs read +0.066 to +0.106 ns at
       the fast corner (*Starting point of release 3.0*, sections 2 to 5).
   * - R5-2
     - The integration notes give the shift power of 1.x for release 2.0.
     - minor
     - The shift power of 2.0 at 25 MHz replaces it.
     - Passes: 45.76 mW at 25 MHz on the 2.0 layout, 8.76 mW of it in the
       clock tree (1.1: 43.53 and 5.82 mW), in the integration notes
       (*Starting point of release 3.0*, section 6).
   * - R5-3
     - Clock wire grew from 258.3 mm to 378.6 mm with the gates, and the
       clock group takes 18.90 of 43.96 mW, with no account of where.
     - moderate
     - Clock wire and cells are taken per bank tree, with the longest bank
       branches and the reason they cross the die.
     - Passes: the tap trees take 111.8 mm and 14.28 mW, the 63 bank trees
       213.2 mm and 2.04 mW, the gate spine 8.2 mm. Bank and tap trees
       overlap over each unit's area, and the longest branches (1.1 to
       1.2 mm) belong to banks whose registers spread 800 to 1,150 µm with
       the gate away from their centre (*Starting point of release 3.0*,
       section 7).
   * - R5-4
     - Nine of the ten bad copies of the context's banks fail only their
       induction step, which does not show that the weakened gate misses a
       load that reset can reach.
     - minor
     - Each gets a bounded check from reset that reaches the missed load
       and fails with a trace, or the reason that no such trace exists.
     - Passes: every bad bank fails its hold assertion from reset at steps
       3 to 59 with a trace, and the 1.1 banks pass the same bounded check
       (``make gating-context-reach``, *Bad context banks reached from
       reset*).
   * - DR4-1
     - The 0.17 to 0.30 ns that the worst path of each class loses to skew
       is read with derate and before pessimism removal. On the worst path
       of 2.0 only about 0.065 ns is arrival and about 0.135 ns derate, so
       balancing gives back little and later banks cost insertion.
     - serious
     - Report the loss after pessimism removal split into arrival and
       derate, balance only the arrival part, reduce the derate part by a
       longer common path costed in insertion, and budget any deliberate
       skew.
     - Passes: ``make skew-split`` gives the split by class. On 2.0 the
       worst path loses 0.199 ns (0.063 arrival, 0.136 derate), and most
       other classes 0.007 to 0.033 ns (*Skew of the critical classes*).
       On the final 3.0 layout the loss is at most 0.209 ns, the arrival
       part at most 0.073 ns and the derate part 0.080 to 0.139 ns. Every
       class meets 150 MHz, so no common path was lengthened and no
       deliberate skew added, with 0.180 ns of insertion left in capture
       (*Closure at 150 MHz*, section 3).
   * - DR4-2
     - Cloning gates per region needs a second spine level, which removes
       the gates' lead, while the wire saved lies in bank trees drawing
       2.04 mW. Gate placement explains at most 17.4 of 119.8 mm of added
       clock wire.
     - serious
     - Gates and bank buffers at the centre of their registers, clones
       only within the spine's depth, regions before the stitch, judged by
       clock power at 150 MHz, insertion and hold by class.
     - Tried and not kept: gates at the centre of their banks saved 5 to
       12 mm of clock wire and 0.57 mW of clock power at 150 MHz, but cost
       0.04 to 0.24 ns of setup and raised insertion where a spread bank
       set it (*Clock gates at the centre of their banks*). No gate was
       cloned, the spine keeps 63 gates in one level, and no region is
       used. The late groups go to the trunk end instead. ``make
       bank-trees`` on the final layout: taps 109.2 mm and 15.48 mW, 63
       banks 208.4 mm and 2.16 mW, gate spine 8.8 mm, clock 20.36 mW of
       the run's power at 150 MHz (first 3.0 route 108.3 mm, 208.3 mm,
       20.17 mW; 2.0 at 133 MHz 111.8 mm, 213.2 mm). The longest bank
       branch, 2.3 mm, belongs to the FFT multiply bank, whose gate
       placement left 1,100 µm from its 145 registers; it is the bank that
       the tree stage moved to the trunk end. Hold buffers fell to 992
       (2.0: 1,354), and scan hops between leaf trees from 4,233 to 137
       (*Closure at 150 MHz*, section 5).
   * - DR4-3
     - The clock report takes skew over register pins only: 0.238 ns on
       2.0, 0.425 ns with the SRAM clock pins. An earlier SRAM clock would
       pass a domain over 0.6 ns. Its figures come from the flow's
       extraction.
     - serious
     - Skew per domain over every sink, SRAM pins included, an SRAM lead
       budgeted from it, and the closing figures on sign-off's extraction.
     - Passes: the clock report takes skew over every sink and reports the
       register skew and the SRAM lead beside it, and the check refuses a
       domain over 0.6 ns through its SRAM pins
       (``tests/cases/clock_sram_lead.tsv``) and a table without those
       columns. On the final layout with sign-off's extraction
       (``make clock-report-signoff``): skew at most 0.434 ns, register
       skew 0.251 ns, SRAM lead 0.284 ns of a budget of 0.349 ns, insertion
       at most 2.520 ns (*Closure at 150 MHz*, section 4). One trial layout
       with other wire values reached 0.629 ns and was refused.
   * - DR4-4
     - Part 10.5 said no hold cell is expected on ``rec_ready``, but the
       trial's path carries one, and its output stage is clocked 0.376 ns
       ahead of the mean.
     - moderate
     - Bring the port flops within 0.3 ns of the mean first, then read
       setup and hold at both grades before deciding the rework.
     - Passes: on the routed 3.0 layout the output stage is clocked
       -0.041 to +0.003 ns from the mean in every mode and corner
       (``make port-offsets``, which refuses a stage over 0.3 ns), with a
       delay cell as the port buffer. Setup and hold of ``rec_*`` meet at
       both grades (*Closure at 150 MHz*, section 6).
   * - DR4-5
     - The draft work order asked for SIGNOFF PASS of ``olr150`` and also
       allowed 150 MHz misses to stand in ``tb/pending``.
     - moderate
     - Two end states, named in the closing note and the README.
     - Passes, first end state: ``make signoff`` in a clean checkout of
       ``5f863da`` gave SIGNOFF PASS for ``olr150`` and for ``olr`` on the
       3.0 layout, ``tb/pending`` is empty, and every project check passed
       on the final netlist (*Closure at 150 MHz*, section 2). The README
       and the closing record name this state.
   * - DR5-1
     - The scan swap runs before global placement, so placement sees about
       1.115 mm² of cells in about 1.64 mm² of free area, and a target
       density of 0.62 spreads them into the corridor, strip and pin
       escapes.
     - serious
     - Target density derived from the free area with its margin, and the
       keep-outs checked empty after global placement.
     - Passes: ``make free-area`` finds 1.1135 mm² of cells in 1.6673 mm²
       of free area (66.78%), a least target of 0.72, and no cell in any
       keep-out after global placement, where the stage now moves the few
       dozen cells that global placement leaves at their edges. The flow
       takes 0.80, which routed with 3% less wire and 0.044 ns more setup
       than 0.72. ``make route-use`` gives the routed track use at the
       channel mouths, the corridor, the strip and the north-row gap; the
       busiest place stays the strip (30/11/33% on Metal2/3/4, 3.0:
       34/13/37%), and one global-route edge stays over capacity at the
       corner of the strip and the ``u_snap_ram0`` pin escape, where 3.0
       had its one (*Floorplan of the compact derivative*).
   * - DR5-2
     - The requirements fix a 3:2 outline at 52% starting utilization,
       which the derivative's core gives at about 57%, and the target
       check compares the core with its settings only.
     - serious
     - The derivative states the departure, its check holds the outline
       to the slot and reports the starting utilization beside 52%, and
       3.0 stays buildable.
     - Passes: ``make check-targets`` holds the die to the slot (2,780,604
       of 2,781,045 µm², aspect 1.5016) and prints 57.32% beside the
       rule's 52%, and refuses the 3.0 outline
       (``make check-targets-slot-fail``). The README and the release notes
       state the departure. ``make release-3.0`` rebuilt 3.0 from 5f863da
       with SIGNOFF PASS for both grades and its final DEF digest, in 99
       minutes.
   * - DR5-3
     - A lead of the SRAM clock pins helps their read and input hold, and
       both pushed the pins earlier with no bound but the domain's skew.
     - serious
     - A planned arrival in a window, no earlier than the latest register
       less 0.6 ns and a margin, no later than the read needs; SRAM input
       hold left to buffers and reported against 725.
     - Passes: the tree stage plans each SRAM clock pin no earlier than
       the latest register less 0.5 ns at the slow corner, pads it there
       if it is earlier, and fails when a read keeps less than 0.10 ns.
       No pin needed a pad. On sign-off's extraction the SRAM pins stand
       0.215 to 0.463 ns ahead of the latest register at the slow corner
       in every mode (skew 0.463 ns), and the clock report lists each
       pin's planned and built offset (*Closure of the compact
       derivative*, section 4). SRAM input hold buffers are given against
       725 in section 5 of that record.
   * - DR5-4
     - Gates within their registers' bounding box is the trial rejected on
       3.0.
     - serious
     - The 3.0 rule stays; a gate moves or is cloned only where a tree
       trial gains in setup, insertion and hold; each gate's distance from
       its registers and enable is reported.
     - Passes: ``make gate-distances`` lists all 63 gates against 3.0. The
       FFT multiply gate stands 568 µm from its bank's centre on the
       derivative (3.0: 1,699 µm, with the 1,090 µm horizontal gap that
       3.0's records gave as 1,100 µm). Moved to the centre of its 145
       registers at the tree stage, it cost 0.081 ns of sign-off setup and
       0.002 ns of insertion for 0.008 ns of hold, and was not kept
       (*Closure of the compact derivative*, section 4).
   * - DR5-5
     - At about 80% density a loss of 0.25 ns would fail ``olrc150`` with
       no remedy.
     - moderate
     - The 3.0 netlist placed and treed at 150 MHz on the derivative
       outline, by class against 3.0; the reserve stages by the 3.0 rule.
     - Passes: at the tree stage no class misses on the derivative (worst
       +0.056 ns, decimator output rounding; 3.0 +0.266 ns), and the routed
       layout closes every class, so no reserve stage was added
       (*Floorplan of the compact derivative*, section 4).
   * - DR5-6
     - Moving the schedule SRAM east would move the scan row.
     - minor
     - The scan row keeps its 3.0 offsets, with the SRAM and its halo west
       of it.
     - Passes: ``make lef-compare-30`` finds every west pin, the ring and
       test pins and the whole scan row (``scan_in[0]`` at 1,503.18 µm)
       equal to 3.0 in offset and layer, the 66 ``rec_*`` pins moved with
       the east edge in order, pitch and layer, and the supply pins moved
       with the grid's new extent; its bad inputs fail.
   * - R6-1
     - The SRAM clock lead is whatever the leaf trees give.
     - serious
     - Planned SRAM clock arrivals (DR5-3).
     - Passes, as DR5-3.
   * - R6-2
     - The FFT multiply gate stands far from its 145 registers.
     - moderate
     - Report and trial (DR5-4).
     - Passes, as DR5-4.
   * - R6-3
     - The ``u_snap_ram0`` output registers drift up to 224.5 µm in the
       last legalizing.
     - moderate
     - Every SRAM output register at its pin after the last legalizing.
     - Passes: the packed registers stay fixed through every later
       legalizing, with room for their largest size. After the tree stage
       the farthest of the 400 stands 28.1 µm from its pin (across rows and
       along them), and the final layout keeps them there (*Closure of the
       compact derivative*, section 6).
   * - R6-4
     - "Rebuilt to GDS bit for bit" rested on the final DEF digest alone.
     - minor
     - Record the GDS digest beside the DEF digest, or say what was
       compared.
     - Passes: ``make release-3.0`` rebuilt the 3.0 DEF bit for bit and a
       GDS that differs from the 3.0 working build's only in the write
       dates of its BGNLIB record and 655 BGNSTR records. From 4.0 the GDS
       is written without dates, ``make signoff`` prints the final DEF and
       GDS sha256, and *Closure of the compact derivative*, section 2,
       compares both digests of the clean rebuild with the working
       build's.
   * - R6-5
     - The flow reads ``rec_ready`` setup 0.20 to 0.28 ns pessimistic.
     - minor
     - Read again on the derivative; correct with a reason or list.
     - Open, listed: on sign-off's slow extraction the flow constraints
       read ``rec_ready`` +0.324 ns (credit) and +0.341 ns (output stage),
       capture mode +0.613 ns, so the flow is 0.27 to 0.29 ns on the safe
       side. The one correction tried on 3.0, holding the OCC test-mux
       selects, hid input hold from repair, and the port meets at both
       grades, so the flow is left as it is.
   * - R6-6
     - Clock power is 20.37 of 47.07 mW; the tap trees take 109.2 mm and
       15.48 mW; 39 µm of clk_core wire per sink.
     - moderate
     - Report clock wire per sink and the tap trees' power against 3.0.
     - Passes: given against 3.0 in *Closure of the compact derivative*,
       section 7.
   * - DR6-1
     - A capture pattern can scan-load a deep read and a load enable, so the
       two-cycle path's reason would hold only from reset.
     - serious
     - The wrapper gates ``A_MEN`` with the last edge's operation and loads
       its read data register only two edges after a read with none
       between, from any state.
     - Passes in part: ``make deep-proofs`` proves the rule on the wrapper
       from an arbitrary start, and both bad copies fail (*Deep-store
       derivative: RTL, testbench and trial*, section 4). The netlist
       capture pattern and capture slack with the exception listed are
       open (second step).
   * - DR6-2
     - The kit's model returns read data at the edge, so data used one
       edge early passes simulation and equivalence.
     - serious
     - A project model of the deep macro drives data out unknown until the
       next edge.
     - Passes: the planted fault ``deep_early_read`` fails ten bench runs
       at 7.518 and 6.667 ns.
   * - DR6-3
     - A log read issued after a store read returns in the same cycle.
     - serious
     - Every read returns at the fifth edge; six queue entries.
     - Passes: the recorder proof holds one return per cycle and its bad
       copy with a short log read fails at step 7; the planted fault fails
       the stall run at both periods.
   * - DR6-4
     - 1,000 cycles of ``rec_ready`` high do not drain a 2,048-word store.
     - serious
     - Drain time of 2,500 cycles derived in section 5.7.4.
     - Passes: the stall run holds twice for 2,710 µs with 2,500 cycles
       between, loses no sample and prints ``FIGURE stall_hold_us 2710``.
   * - DR6-5
     - Insertion decided on a tree-stage estimate against a 0.04 ns margin.
     - serious
     - A routed trial read with sign-off's extraction, line 2.60 ns.
     - Fails: clk_core reads 2.614 ns in capture at the slow corner, 0.014
       ns over the line; no recovery trial was run yet. clk_shift reads
       2.760 ns in shift and is reported (section 9.1).
   * - DR6-6
     - A bounded proof from reset never reaches the full store, the wrap or
       the release.
     - serious
     - Proof by induction with bad copies at the wrap and the release.
     - Passes: k-induction at depth 8; the wrap and release bad copies
       pass 100 and 200 step searches from reset and fail from a seeded
       state. The release copy breaks the read's yield, since no sample can
       meet a busy macro at the release.
   * - DR6-7
     - The RTL could land with no derivative bench in CI.
     - moderate
     - The revision runs in CI with mutants at both grades from the first
       deep-store landing.
     - Passes: ``signoff-design-deep`` in CI; the 512-word configuration by
       the locked bench and ``store512-equivalence``.
   * - DR6-8
     - The departure from two 256x64 snapshot SRAMs was not stated.
     - moderate
     - Stated in the specification (section 5.7), README and target check.
     - Passes: ``make VARIANT=deep check-targets`` prints the snapshot
       macros beside the requirement.
   * - R7-1
     - The first 0.72 density trial placed at 0.62.
     - moderate
     - Find the cause; fail the flow when the placer's target differs.
     - Passes: the trial's keys match a stage run at 0.62, the value that
       the file gave while 0.72 was not given on make's command line.
       Make now refuses a PLACE_DENSITY from the environment, and
       ``scripts/placement_density_check.py`` runs after global placement
       (bad input: ``placement-density-check-fail``).
   * - R7-2
     - Context classes lose 0.3 to 0.45 ns against 3.0, untraced.
     - moderate
     - Trace on the derivative's routed trial.
     - Open: not run on the trial.
   * - R7-3
     - Hold margin fell to +0.025 ns with no record of the worst paths.
     - moderate
     - List the worst hold endpoints by class.
     - Open: the trial holds +0.048 ns (sign-off extraction); the list by
       class was not made.
   * - R7-4
     - Double-width rings around ``u_fft_buf0`` and ``u_snap_ram0``.
     - moderate
     - Name the nets and the cause.
     - Passes: they are 41 single-sink tap-tree nets (12 and 29), 3.0 to
       3.2 times their straight paths, driven from the far side of the
       macro, which no signal layer crosses; 24 mm of wire and 1.68 mW.
       The nets with a clock rule stay clear of the macros.
   * - R7-5
     - Tap trees grew to 730 cells while the die shrank.
     - moderate
     - Report tap fanout and span.
     - Passes on 4.0 and 3.0 (``make tap-trees``): 730 against 664 cells,
       mean fanout 4.55 against 4.90, 180 cells of fanout one; not yet run
       on the trial.

The gated RTL of release 2.0 (commit ``9b7a347``) left the survivors below
in the sign-off's mutant draw. The locked testbench can't change, so the
extra bench ``tests/benches/olr_path_tb.sv`` drives the whole block through
its ports with a known tone from the sine table, two epochs a lander with
different rates and chirps carried through the low halves, and checks
every record against its own reference. With it the draw catches 28 of 30
mutants over all modules and 17 of 20 in the control logic (83.3% and 75.0%
by the design's own bench alone).

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Mutant
     - Scope
     - Result
   * - ``u_fft.buf1_a_men`` without reset
     - all
     - Survives. The argument of 1.0 and 1.1 holds, because the port logic
       is unchanged. The stray strobe can only add reads of port A of
       transform buffer 1 at address 0 during a core reset, and port A never
       writes. From 2.0 the registers that take that read data (``bottom``,
       ``top``) load only behind the gate of a valid butterfly input.
   * - Bit 5 of ``HALF16`` inverted in the second Horner step, I rail
       (``u_resampler.h1_i``)
     - all
     - Caught by ``olr_path_tb``. Lander 0 runs at rate 0 with mu 32767 over
       a four-value I waveform, and the mutant adds 1 to two of every four
       resampler outputs, so every decimated output of lander 0 differs.
   * - Bit 62 of one lander's ``u_context.d1`` inverted at Q
     - all
     - Caught by ``olr_path_tb``. Each phase is loaded one LSB below a table
       step, so the inverted bit moves the table address within two samples
       of the epoch.
   * - ``u_frontend.integ3_i`` without reset
     - all
     - Survives, proved equal at the ports of the front end
       (``make -C tb/proofs frontend-integ3`` and its failing copy). The
       front end is unchanged since 1.1.
   * - ``u_nco.ring_grant`` stuck at 1 for ``u_nco.sincos_men``
     - control
     - Survives. The table port is unchanged by 2.0, and the argument of 1.0
       holds: idle cycles add reads at the phase of the last slot, and no
       idle read is used by the mixer or the ring.
   * - Lander compare stuck at 1 in ``u_resampler.history_hit``
     - control
     - Survives, and no register changes. ``history_hit`` then follows every
       mixer sample, which only widens the enables of the stage gates, and
       the hold proof of each stage bank shows that an added edge loads the
       value already held. The resampler comparison against its 1.1 form
       passes with this change over 400,000 cycles, and fails with
       ``mu_load`` narrowed.
   * - ``engine_high`` stuck at 1 in the low-half write of ``u_context.d1``
     - control
     - Caught by ``olr_path_tb``. The first set of every lander has a d2 with
       low-half bits only, so d1 grows in its high half only through the
       low-half carry.
   * - Match of ``IDLE`` stuck at 1 for ``u_regs.access_we``
     - control
     - Survives. The register file is unchanged since 1.1, and its argument
       holds: a write cut by a ring reset just before it executes runs as a
       read, which section 2.3 allows.
   * - ``mix_resamp_load`` inverted in the step gate of lander 2
     - control
     - Caught by ``olr_path_tb``. The second set is in the shadow right after
       the first epoch, so the mutant takes the second rate early and lander
       2's records differ from output 2 on.
