==========================================
olr open-loop recording receiver
==========================================

Specification of the receiver block of the orbiter relay ASIC, with its
floorplan and clocking. The ports, registers and record formats are given
in the interface document (*olr interface*), and the view of the chip team
in *olr integration notes*. Section 10 lists the releases and what each
changed.


1  Design
=========

The block ``olr`` records the UHF return of each surface lander open-loop,
so that carrier and Doppler can be rebuilt on the ground. It takes the
12-bit I/Q stream of one ADC at 64 Msps and follows each of ``LANDERS``
landers (three in this build, 3 to 6 allowed) with a Doppler-predicted
oscillator and delay model. Data flows west to east. The ADC bus enters at the south-west
corner, where the front end removes DC and decimates by 8 to 8 Msps on
``clk_smp``, and an asynchronous FIFO carries the samples into ``clk_core``.
The lander contexts then advance each lander's phase and delay polynomials
once per input sample, the NCO and mixer bring the lander to baseband, and a
cubic Farrow resampler followed by a decimator by 32 gives 250 ksps per
lander. Under the north macro row the carrier estimator transforms one
lander's block at a time and applies a fixed-gain correction to that
lander's model. In the east the session recorder buffers the samples and a
log of every model change and drains both to the 64-bit record stream on
the east edge. A register ring on ``clk_ring``, entering on the south edge,
loads the coefficient schedule and the sine table and reads status.

The main figures of the block are listed below. Measured figures name the
run that produced them.

=================================  ==================================================
Item                               Value
=================================  ==================================================
Process                            IHP SG13G2, seven SRAM macros of the kit
Functional clocks                  133 MHz core, 64 MHz sample, 20 MHz ring
Input                              12-bit I and Q, two's complement, 64 Msps
Landers                            3 (``LANDERS``, 3 to 6 allowed, section 8.1)
Output per lander                  16-bit I and Q at 250 ksps
Record stream                      64 bit, valid/ready, on ``clk_core``,
                                   750 k records/s at three landers
Model update                       28 core cycles after the last bin at most,
                                   23 in the workload run
Update offset D                    140 input samples after the block's last sample
Size                               66,645 placed instances at the trial placement
                                   (plan estimate 31,000)
Outline                            3:2, 52% starting utilization, core
                                   2,125.44 × 1,417.50 µm at the trial placement
Timing corners                     slow 1.08 V 125 C, fast for hold, 5% OCV
=================================  ==================================================


2  Clocks, resets and modes
===========================

2.1  Clocks
-----------

Four clocks enter on the west edge at the south-west corner. The three
functional clocks are asynchronous to each other, and none is divided inside
the block (decimation uses clock enables). Setup uncertainty is 3% of the
period and hold uncertainty is 50 ps on every clock.

==============  ===========  ===========  ==========  ===========================================
Clock           Frequency    Period (ns)  Setup (ns)  Registers
==============  ===========  ===========  ==========  ===========================================
``clk_core``    133 MHz      7.518        0.226       everything after the sample FIFO, all SRAMs
``clk_smp``     64 MHz       15.625       0.469       front end and FIFO write side
``clk_ring``    20 MHz       50.0         1.5         ring node
``clk_shift``   25 MHz       40.0         1.2         every flop in the test modes
==============  ===========  ===========  ==========  ===========================================

``clk_core`` comes from the chip oscillator pad and ``clk_smp`` is the ADC's
forwarded clock. ``clk_core`` and ``clk_smp`` each pass an on-chip clock
controller (OCC), and ``clk_ring`` passes a test multiplexer (section 7).

2.2  Resets
-----------

Each functional domain has its own asynchronous active-low reset. It is
asserted asynchronously and released through a two-flop synchroniser
clocked by the domain's own clock after its OCC or multiplexer. In the test
modes the synchronisers are bypassed, the pins drive the flops directly and
the tester holds them inactive.

The core reset is applied on ``clk_core`` edges. A third flop after its
synchroniser clears the core at the first ``clk_core`` edge after
``rst_core_n`` falls and releases it at the third edge after the pin rises.
No core register or SRAM strobe then changes between edges, so a register
or table write and its acknowledge, which only the ring reset clears, take
the same edge or neither, and no SRAM word but the one written can change.
The one exception is ``rec_valid``, which falls with the pin, so that no
record leaves while ``rst_core_n`` is low. ``clk_core`` must run while
``rst_core_n`` is low.

================  ==============  ====================================================
Pin               Released by     Clears
================  ==============  ====================================================
``rst_core_n``    ``clk_core``    every core flop on a ``clk_core`` edge, and the ADC
                                  sample counter (R2-6)
``rst_smp_n``     ``clk_smp``     front end and FIFO write side, not the sample counter
``rst_ring_n``    ``clk_ring``    ring node
================  ==============  ====================================================

No flop is cleared asynchronously by the reset of another domain (R2-3),
with one exception. The acknowledge of the ring crossing is clocked by
``clk_core`` but belongs to the ring side, so it is cleared by the ring
reset through a reset synchroniser of its own on ``clk_core``, which
asserts at once and releases on a ``clk_core`` edge. Where a crossing holds state on both sides, the other domain's reset reaches
it as a level passed through a two-stage synchroniser and applied as a
synchronous clear. Pointers and requests that cross pass three-stage
synchronisers, one stage more, so that a side is always cleared before it
can see the other side's cleared pointer or request.

SRAM contents are not cleared by any reset. The one exception is the valid
word of every schedule set, which the contexts clear after a core reset
(section 3.4).

2.3  Reset of one domain alone
------------------------------

A reset of ``clk_smp`` alone (``rst_smp_n``) clears the DC filter, the CIC
decimator and the FIFO write side. The FIFO read side sees the peer in
reset within three core cycles, discards the words not yet read and stops.
The ADC sample counter keeps counting through the reset (R2-6). When both
sides are out of reset and each has seen the other up, the front end
pushes a tag word carrying the index of its next sample. The core compares
it with the index it expected and writes one GAP record with the number of
input samples missing. The first decimated samples after the restart carry
the start-up of the filters from zero state. The lander models do not
advance during the gap (section 3.4).

A reset of ``clk_core`` alone (``rst_core_n``) clears the contexts, the
signal path, the transform, the estimator, the recorder and the registers,
which return to their reset values (recording and closed loop off). The
record stream holds ``rec_valid`` low until the reset ends. The FIFO write
side sees the peer in reset and stops. The ADC sample counter is cleared
through its own synchroniser on ``clk_smp``, so the input sample index
restarts at 0. In the first 32 core cycles after the reset the contexts
clear word 7 of all 32 schedule sets, so every set is invalid and the host
must load the schedule again. Every ring access is answered with error
until the core has been out of reset for 31 core cycles and the ring node
has seen it ready.
An access that the core executed before the reset is still answered done,
because the acknowledge is held by the ring half of the crossing. One that
it had not executed never is, and the node answers it with error
(*olr interface*, section 4.3).

A reset of ``clk_ring`` alone (``rst_ring_n``) clears the ring node,
including the bytes in its delay line, so packets in flight are lost and
``ring_out_valid`` stays low until the reset ends. The core sees the ring reset
within four core cycles, through its synchronised copy of the reset or the
dropped request. An access that it has taken but not yet executed is
abandoned, and one that is executing completes, so an access is
done whole or not at all. The acknowledge register on the core side belongs
to the ring half of the crossing and is cleared by the ring reset through
its own synchroniser on ``clk_core``. Core registers keep their values.

2.4  Modes
----------

The three modes below are the names used in the constraints, the sign-off
configuration and the documents.

=========  =============  ===========  =========================================================
Mode       ``test_mode``  ``scan_en``  Clocks at the flops
=========  =============  ===========  =========================================================
func       0              0            ``clk_core``, ``clk_smp``, ``clk_ring``
shift      1              1            ``clk_shift`` through both OCCs and the ring multiplexer
capture    1              0            two pulses of ``clk_core`` or ``clk_smp`` from its OCC,
                                       one domain per pattern, ``clk_shift`` on the ring domain
=========  =============  ===========  =========================================================

Paths between domains are treated per mode as follows.

=========  ============================================================================
Mode       Paths between clock domains
=========  ============================================================================
func       bounded by the shorter of the two periods, clock latency ignored, hold not
           checked
shift      timed on ``clk_shift`` through two trunks, every crossing endpoint gets
           hold delay
capture    excluded, because a pattern captures in one domain only
=========  ============================================================================

Every crossing is bounded by the shorter of its two clock periods in each
mode where both clocks run, which is 7.518 ns for every pair with
``clk_core`` and 15.625 ns between ``clk_smp`` and ``clk_shift``. A Gray
pointer needs that bound, because it can step on consecutive source cycles
(the FIFO read pointer does after a stall of the record stream) and each code
must reach the synchroniser one bit at a time. The other crossings need less
and take the same bound. The table below gives the reason for each crossing
of the sign-off configuration.

==========================================  =============  ==================  ==============================================
Crossing                                    Direction      Scheme              Why the bound holds it
==========================================  =============  ==================  ==============================================
``u_sample_fifo.wr_gray``                   smp to core    Gray pointer        one bit changes per source period
``u_sample_fifo.rd_gray``                   core to smp    Gray pointer        steps on consecutive core cycles, so the bound
                                                                               is one core period, not one sample period
``wr_up``, ``rd_up`` and their echoes       both           handshake level     held until the peer's echo returns, so any
                                                                               bound under two destination periods serves
``u_sample_fifo.memory``                    smp to core    held word           written before the write pointer moves, and
                                                                               read only after its synchroniser shows it
``u_ring_node.req``                         ring to core   handshake level     held until the acknowledge returns
``req_we``, ``req_addr``, ``req_wdata``     ring to core   held word           held from before ``req`` rises until the
                                                                               acknowledge, read after the synchroniser
``u_regs.ack``, ``u_regs.core_ready``       core to ring   handshake level     held until the request falls
``ack_rdata``, ``ack_status``               core to ring   held word           held from before ``ack`` rises until the
                                                                               request falls, read after the synchroniser
OCC ``scan_en`` synchronisers               shift to core  synchroniser        single level, two stages
                                            or smp
capture-enable bits into the OCC sequence   shift to core  held word           static while ``scan_en`` is low
                                            or smp
==========================================  =============  ==================  ==============================================

2.5  Capture protocol
---------------------

The tester must keep to the timing below in every capture pattern. The OCC
sees ``scan_en`` through a synchroniser in its functional clock, so its
shift gate can change up to three functional periods after a ``scan_en``
edge (R2-4). A ``clk_shift`` edge at that moment could give a short pulse.

==========================================================  =======================================
Rule                                                        Limit
==========================================================  =======================================
``clk_shift`` low before and after each ``scan_en`` edge    4 ``clk_smp`` periods (63 ns) each
Capture window (``scan_en`` low)                            7 ``clk_smp`` periods (110 ns) at least
Ring capture pulse away from both ``scan_en`` edges         63 ns at least
``test_mode``                                               static during a test
Reset pins                                                  held high
==========================================================  =======================================

A ring pattern therefore needs a window of at least 146 ns (63 ns, the
20 ns high phase of ``clk_shift``, 63 ns).

The OCC sees the fall of ``scan_en`` two or three functional edges after it
happens, starts its count on the next edge and opens its gate at the
following falling edge, so the second capture edge leaves the OCC 5
functional periods after the fall, or 6 when the synchroniser resolves one
edge late. In a ``clk_smp`` pattern that is 93.75 ns, which would leave
0.25 ns at a window of 6 periods (94 ns), less the clock tree latency from
the OCC to the flops and plus the delay of the ``scan_en`` tree. Because
``scan_en`` is constant in capture-mode timing, this margin is not checked
by static timing, so the window must be at least 7 periods (110 ns). In a
``clk_core`` pattern the second edge comes within 45 ns.

Each OCC gives exactly two full-width pulses of its own clock per capture
request, and no pulse shorter than half a period at either switch between
shift and capture.

The capture run of the top testbench applies this protocol at the ports of
the RTL, with ``clk_shift`` low for 70 ns around every ``scan_en`` edge and
a window of 200 ns. With records waiting and ``rec_ready`` high in the
window, each core pattern moved the record stream exactly twice, one record
for each capture pulse, and the smp and ring patterns did not move it. The
run reads chain 31 back after every pattern. The OCC bench checks the
minimum protocol (section 7.1).


2.6  Clock gating
-----------------

From release 2.0 the registers of ``clk_core`` that load new data in a
small share of cycles are clocked through gates. A bank is a group of
registers with one hold condition, and each bank has one gate
(``olr_clock_gate``, the kit's latch-based cell ``sg13g2_slgcp_1``). The
gate's enable is the OR of every condition under which a register of the
bank loads, taken from registers or from a few gate levels after them.
Where the exact condition is deep, a wider condition is used, and the
bank's registers keep their own load conditions behind the gate. Every
enable was proved on the 1.1 RTL to hold the bank's registers when it is
low, before the hold branch of their multiplexers was removed.

The 63 banks hold 5,923 of the 8,527 ``clk_core`` registers. They are
listed by unit in the table below, with the share of core cycles in which
each gate is open on the sustained workload of the testbench (849,388 core
cycles, ``make gating-duty``). Banks of one lander come three times, once
for each lander, and the figures are per bank.

=============  ========================  =========  ======================================================  =======
Unit           Bank                      Registers  Enable                                                  Open
=============  ========================  =========  ======================================================  =======
context        ``poly`` ×3               160        epoch load or advance of the lander                     12.0%
context        ``epoch`` ×3              119        epoch load of the lander                                < 0.01%
context        ``shadow`` ×3             304        table fetch returning for the lander                    < 0.01%
context        ``sample``                64         a round of samples ready                                9.8%
context        ``slot``                  243        slot valid, or a slot still to issue in the round       24.1%
context        ``window``                179        block end, or the update window open or fresh           1.6%
context        ``update_slot``           62         update valid, or an update waiting for its slot         0.14%
context        ``pending``               178        update valid                                            < 0.01%
context        ``log``                   62         update slot valid, or an epoch log entry waiting        < 0.01%
context        ``ring_data``             48         table request, or the ring side waiting for a word      0.02%
NCO            ``phase`` ×3              48         slot valid for the lander                               6.0%
resampler      ``queue``                 24         mixer output valid                                      18.0%
resampler      ``history`` ×3            160        mixer output valid for the lander                       6.0%
resampler      ``position`` ×3           52         as ``history``, or a slot of the lander in process      18.0%
resampler      ``step`` ×3               52         as ``history``, with an epoch load                      < 0.01%
resampler      ``stage1``                191        first slot of a sample, or new history of the lander    18.0%
                                                    in process
resampler      ``stage2_side``,          113, 73    ``stage1`` enable one and two cycles late               18.0%
               ``stage3_side``
resampler      ``stage2_mu``,            60, 60,    a slot in process or just ended, or new history, one    42.1%
               ``stage3_mu``,            79, 67     to four cycles late
               ``stage4``, ``output``
decimator      ``sum`` ×3                42         resampler output valid for the lander                   5.8%
decimator      ``output``                99         resampler output valid                                  17.5%
FFT            ``block``                 38         last word of a block written                            0.38%
FFT            ``multiply``              145        transform running or its pipeline emptying              1.49%
FFT            ``bottom``, ``top``       32, 32     butterfly input valid, lower or upper half              0.72%
FFT            ``sum_real``,             99, 33,    butterfly stages 4 to 6 valid for the upper half        0.72%
               ``sum_imaginary``,        32
               ``result``
FFT            ``bin``                   40         last stage output valid                                 0.18%
FFT            ``duration``              16         transform done                                          < 0.01%
estimator      ``peak``                  41         magnitude valid or estimate running                     0.20%
estimator      ``neighbors``, ``center``, 64, 57,   their own estimate step                                 < 0.01%
               ``low``, ``residual``,    33, 18,
               ``update``                181
estimator      ``divider``               81         divider steps                                           0.01%
estimator      ``latency``               16         update offered                                          < 0.01%
recorder       ``queue``, ``record``     320, 64    read data valid; record words waiting                   0.55%
recorder       ``overflow``              35         decimator output while no overflow is open              0.55%
recorder       ``context``, ``gap``,     62, 56,    their own log entry taken                               < 0.01%
               ``skip``                  19
=============  ========================  =========  ======================================================  =======

The deep-store derivative (section 5.7) has 64 banks. Its recorder adds
the ``return`` bank, the 64 registers that hold log read data for one more
edge, opened by a log read at the third return stage, and its ``queue``
bank holds 384 registers for six entries. The read data registers of the
deep snapshot wrappers load on their own enable behind the free clock.

The following registers stay on the free clock, because gating them would
change the function or the timing of a handshake: valid and strobe bits,
counters, synchronisers, handshake and ready flags, the register file,
both crossings, the FFT fill logic, the context's FIFO tag logic, and every
SRAM port register (memory enable, write enable, address and data in). A
port's memory enable is low in every cycle without an access, so no macro
repeats an access behind a closed gate. The mixer's data registers load in
every cycle and have no bank. The front end, the sample FIFO, the register
file and the ring node are not gated.

The test enable of every gate is ``scan_en``. The gate's latch is
transparent while its clock is low and passes the OR of the enable and
``scan_en``, so its behaviour follows from the mode sequence of section
2.5 as given below.

===================================  ==========================================================================
Event                                Gate
===================================  ==========================================================================
func mode                            ``scan_en`` low, the gate follows its functional enable
shift mode                           ``scan_en`` high, every gate open, every flop shifts
switch from shift to capture         ``scan_en`` falls while ``clk_shift`` and the functional clocks are low,
                                     so the latch takes the enable computed from the loaded state before the
                                     first capture pulse, and no pulse is cut
capture pulses                       each gate follows its enable, so the enable logic is tested at speed
switch from capture to shift         ``scan_en`` rises while the clocks are low, and every gate is open before
                                     the first shift edge
reset of ``rst_core_n`` alone        the bank registers are reset asynchronously whether the gate is open or
                                     not; the latch has no reset and takes the enable of the reset state at the
                                     next low phase of the clock
reset of ``rst_smp_n`` or            no gate is in those domains; the core-side banks see the reset only
``rst_ring_n`` alone                 through the synchronised restart of section 2.3
===================================  ==========================================================================

Each gate drives one strong buffer, which drives the local tree of its
bank. The gates take the clock from a spine of their own at the end of the
``clk_core`` trunk, one level ahead of the taps, and the ungated sinks are
padded to the gated ones (section 8.4). The gate's enable check is timed
like a register input, in every mode and corner. Its clock pin sees the
clock earlier than the registers that launch the enable, by the gate, its
bank buffer and the local tree, so the enable has one period less that
difference, less the setup uncertainty and the gate's own setup, as derived
in section 9.1.

3  Data path and arithmetic
===========================

All values are two's complement unless stated. "Round half up" means adding
half an LSB and then shifting right arithmetically. "Saturate to 16 bits"
means clipping to -32768..32767.

3.1  Throughput
---------------

A decimated input sample arrives every 8 ``clk_smp`` periods (125 ns),
which is 16.625 core cycles nominal and 16.62 at the worst ±100 ppm of both
clocks. Each data word starts a round, in which the contexts issue
``LANDERS`` lander slots in consecutive core cycles and then advance each
lander's model in two cycles (two more for an update). The advances end
within ``2 * LANDERS + 4`` cycles of the round start (10 at three landers,
16 at six), and the resampler takes two cycles per lander sample (6 at three
landers, 12 at six). Every lander sees every input sample.

Rounds start at least 16 core cycles apart. Because inputs arrive every
16.62 cycles or more, the FIFO drains after a stall at 0.62 cycles per
input. A stall of up to about 250 core cycles (15 words) is absorbed
without loss, and a longer one drops input samples, which a GAP record
reports.

A block is 256 decimated outputs of one lander, 8,192 input samples or
1.024 ms (136,192 core cycles). Blocks are taken from the landers in turn,
so each lander is corrected once every ``LANDERS`` blocks (3.072 ms at three
landers). A lander that has had no epoch load since the core reset makes no
outputs, and its turn passes at once to the next lander (section 3.8). With
fewer landers in view, each one is corrected once every as many blocks as
there are landers loaded.

3.2  Front end
--------------

The ADC inputs are registered at the pins (two delay cells per bit are added
by the layout flow for hold, section 9.2). DC is removed per rail by a
first-order high-pass filter.

::

   y[n] = x[n] - x[n-1] + y[n-1] - (y[n-1] >>> 10)

``y`` has 12 integer and 10 fraction bits (22 bits), wraps on overflow and
resets to 0. The shift truncates toward minus infinity.

Decimation by 8 is a three-stage CIC filter (R = 8, M = 1) with 31-bit
integrators at 64 MHz and combs at the decimated rate. A decimated sample is
taken in the ``clk_smp`` cycle in which the ADC sample counter's low three
bits are 7. The output is shifted right by 15 (9 bits of CIC gain and 6
bits to reach 16 bits), rounded half up and saturated at the positive end,
which is the only end that can overflow. The 16-bit result has 12 integer
and 4 fraction bits of the ADC scale.

The ADC sample counter has 35 bits and counts every ``clk_smp`` cycle. Its
upper 32 bits, at the cycle in which a decimated sample is taken, are that
sample's input sample index. The index wraps at 2^32 (537 s). The newest
ADC sample in the decimated sample of index i is the one taken at the
``clk_smp`` edge at which the counter reads 8i + 2.

3.3  Sample FIFO
----------------

The FIFO holds 16 words of 33 bits in flops, with Gray pointers and
three-stage pointer synchronisers. A word is either a data word (tag 0,
16-bit I and 16-bit Q) or a tag word (tag 1, the 32-bit input sample index
of the next data word). The front end writes a tag word after every start
of either side and after every data word dropped because the FIFO was full.
The head word is copied into a core register, so no core logic reads the
write-clock array directly, and it is offered only after two more core
cycles with the write side still seen up. A word cleared by a write-side
reset is therefore never used.

In normal operation the FIFO holds one or two words. It absorbs the
synchroniser jitter and short stalls of the contexts.

3.4  Lander contexts
--------------------

Each lander has a cubic phase model advanced by forward differences and a
linear delay model. The phase itself lives in the NCO. The differences are
held with the widths below (R2-1), all with an LSB of 2^-96, so that the
advance is exact integer addition with no rounding.

=======  =====  ===================  ==========================  ===================================
Term     Bits   LSB                  Range                       Loaded from schedule word
=======  =====  ===================  ==========================  ===================================
d1       96     2^-96 cycle/sample   ±1/2 cycle/sample (±4 MHz)  2, LSB 2^-48 (``d1 = word << 48``)
d2       64     2^-96 cycle/sample²  ±2^-33 (±7.45 kHz/s)        3, LSB 2^-80 (``d2 = word << 16``)
d3       48     2^-96 cycle/sample³  ±2^-49                      4, LSB 2^-96
=======  =====  ===================  ==========================  ===================================

At each advance ``d1 += d2`` and ``d2 += d3``, with sign extension, and the
NCO adds ``d1[95:48]`` to the phase.

The scaling is derived from the longest epoch. An epoch start is compared
with the input sample index as a signed 32-bit difference, so the longest
epoch that can be scheduled is 2^31 input samples (268 s). Over N = 2^31
samples one LSB of d3 moves the phase by 2^-96 · N³/6 = 1/48 cycle, one LSB
of the loaded d2 by 2^-80 · N²/2 = 2^-19 cycle and one LSB of the loaded d1
by 2^-48 · N = 2^-17 cycle. Truncating ``d1`` to 48 bits at the NCO costs less
than 2^-48 cycle a sample, again at most 2^-17 cycle over the longest epoch.
The model is reproduced bit for bit on the ground, so these figures bound
only how closely the schedule can describe the intended trajectory.

The model check (``make model-check``) runs the forward differences at these
widths against the real-valued cubic over an epoch of 2^31 samples. Its
largest phase error is 3.8e-6 cycle, against a bound of 7.6e-6 cycle. With
d3 at the old step of 2^-48 (``make model-check-fail``) the error reaches
0.496 cycle, and the check fails. In the bitexact run of the top testbench
one lander runs non-zero d2 and d3 words, and its records match the
reference model bit for bit while differing from both a linear and a
quadratic phase law.

The schedule SRAM holds 32 sets of 8 words. Lander L owns
``SETS_PER_LANDER`` = floor(32 / ``LANDERS``) consecutive sets (10 at three
landers, sets 30 and 31 unused) and uses them in order, cyclically, starting
with its first set after a core reset. Every 8
core cycles the loader polls word 7 of the next set of one lander whose
shadow is empty, taking the landers in turn. If the valid mark is set, it
copies words 0 to 6 into that lander's shadow registers. A write to the
polled word that takes the schedule port before the poll's read returns,
in the return cycle included, makes the poll a miss, because the read
data is older than a write that has been answered. The set is polled again
8 cycles later. The epoch starts at
the first data word whose input sample index is at or past the shadow's
epoch start (signed 32-bit difference at least 0), and a start strictly
past sets the late-epoch flag. On that sample's slot the NCO uses the loaded
phase and frequency, d1, d2 and d3 are loaded, and the resampler gets the
delay fraction and rate. The round's advance then applies to the loaded set.
The previous set is freed, and the loader clears its word 7.

Every epoch load requests a LOG record of kind 3 with the new set's index
and the input sample index of the load. These records are best effort. Each
lander holds at most one waiting request, a newer load replaces one that has
not yet been sent, and the rounds never wait for them. With the log short of
space an epoch record can therefore be lost, which ``EPOCH_STATUS`` shows by
its load count.

The schedule SRAM powers up with random contents, so after every core reset
the contexts first write 0 to word 7 of all 32 sets, one set a cycle, before
the loader starts. A core reset alone therefore invalidates every set, and
the host must load the schedule again. A ring access to the schedule that
arrives during these 32 cycles is answered with the error status at once.

The schedule port is then given, in order of priority, to the clearing of a
freed set's word 7, the words of a fetch, a poll and a ring access. A read
returns 3 cycles after its port cycle. A ring access therefore waits at most
for ``LANDERS`` clears and the 7 words of a fetch, and is answered within
``LANDERS + 11`` core cycles (14 at three landers, 17 at six).

Lander advances follow the input samples. During an input gap the models do
not advance, and the GAP record gives the number of samples to account for
on the ground.

3.5  NCO and mixer
------------------

Each lander has a 48-bit phase accumulator (LSB 2^-48 cycle). In one core
cycle the lander's phase is selected, used and replaced by the sum of itself
and the slot's frequency ``d1[95:48]``. On an epoch load the loaded phase is
used in place of the stored one. The sine table address is bit 47 to 40 of
the phase used for the sample, truncated. The select and 48-bit add are one
cycle by design (loop 1) and are not pipelined.

Table word ``a`` of the sine SRAM holds ``{cos, sin}`` of 2πa/256 as two
16-bit values, written over the ring (1.0 is 32767 in the intended table).
The mixer computes the following per lander sample.

::

   I' = sat16((I*cos + Q*sin + 2^14) >>> 15)
   Q' = sat16((Q*cos - I*sin + 2^14) >>> 15)

The products are exact 32-bit values and the sums exact 33-bit values.

3.6  Resampler
--------------

Each lander has a four-sample history of mixed samples (x0 oldest, x3
newest), a position ``t`` and a step, both signed with 4 integer and 48
fraction bits. An epoch load sets ``t = 1 + delay · 2^-32`` and
``step = 1 + rate · 2^-48``, from schedule words 5 and 6, before the sample
of that slot is stepped. Outputs of a lander start with its first epoch load.
Before its first epoch a lander's phase and d1 are 0, so its history holds
input samples mixed with table word 0.

For each lander sample the history shifts and two output slots follow.

::

   slot A:  t = t - 1;  if t < 1 { output at t;  t = t + step }
   slot B:               if t < 1 { output at t;  t = t + step }

A lander therefore gives 0, 1 or 2 outputs per input sample (R2-2), and the
landers no longer stay in step. The interpolation point is
``mu = t[47:32]``, the fraction of ``t`` truncated to 16 bits, between x1
and x2. If ``t`` is negative at a slot, ``mu = 0`` is used and the slip flag
is set. This cannot happen for ``|rate| < 2^-2``.

The cubic Lagrange Farrow filter is evaluated in Horner form with
coefficients scaled by 6, so that they are exact integers. Each Horner step
rounds half up once, and the final division by 6 is a multiplication by
43691/2^18 (1/6 within 1.3e-6).

::

   C0 = 6*x1
   C1 = 6*x2 - 2*x0 - 3*x1 - x3
   C2 = 3*x0 + 3*x2 - 6*x1
   C3 = x3 - x0 + 3*x1 - 3*x2
   H2 = (C3*mu + C2*2^16 + 2^15) >>> 16
   H1 = (H2*mu + C1*2^16 + 2^15) >>> 16
   H0 = (H1*mu + C0*2^16 + 2^15) >>> 16
   y  = sat16((H0*43691 + 2^17) >>> 18)

I and Q are computed separately.

3.7  Decimator
--------------

Each lander's resampler outputs are summed exactly in groups of 32
consecutive outputs (integrate and dump), and the sum is rounded half up and
shifted right by 5 (``(sum + 16) >>> 5``). The result always fits 16 bits.
Each output carries the lander output index, which counts that lander's
decimated outputs from 0 at its first resampler output after a core reset,
and the input sample index of the input that produced its 32nd term.

3.8  Transform
--------------

The decimated outputs of the filling lander are written at bit-reversed
addresses into the filling buffer, so bins come out in natural order. When
the 256th is written, the buffers swap, the transform starts on the full
buffer and the next lander fills the other buffer. A lander that has had no
epoch load since the core reset is passed over when its turn comes, before
any output of its block is written, so that the other landers are not held
up. It takes its turns from its first load on. The block end goes to
the context with the lander and the input sample index of the block's last
sample (``blk_end_index``), which is the input that produced the last
resampler term of the 256th output.

The transform is a 256-point radix-2 decimation in time, in place, with one
read and one write port and two cycles a butterfly. A stage takes 263
cycles (256 and a drain of 7), so eight stages take 2,104 cycles, which the
hardware measures from the first read to the last bin written
(``FFT_CYCLES_MAX``, limit 2,200). Buffer words are ``{re, im}`` of 16 bits.
Twiddles are ``wr = round(32767·cos(2πe/256))`` and
``wi = round(-32767·sin(2πe/256))``, held as a 33-entry first-octant table
and unfolded by symmetry. The product ``t = b·W`` is kept exact, and each
output is scaled by 1/2 and rounded half up once.

::

   top    = sat16((a*2^15 + t + 2^15) >>> 16)
   bottom = sat16((a*2^15 - t + 2^15) >>> 16)

After eight stages a bin holds X[k]/256.

3.9  Estimator
--------------

The estimator squares every bin of the last stage as it is written
(``m = re² + im²``, exact, 33 bits) and keeps the largest. On a tie the
lower address wins. It then reads bins k-1 and k+1 (modulo 256) over both
buffer ports and forms the interpolation with a restoring divider of 10
quotient bits, with a = m[k-1], b = m[k+1] and c = m[k].

::

   q     = floor(|b - a| * 2^10 / (2*(2c - a - b)))   0 if 2c - a - b = 0, at most 512
   delta = q with the sign of b - a                     (rounds toward zero)
   r     = k * 2^10 + delta                             k signed 8 bit, r 18 bit, wrapping

The residual ``r`` is in bins, with 10 fraction bits. One bin is 2^-13
cycle per input sample, which is 2^73 LSB of d1 per LSB of ``r``. The
corrections use the gain shifts of the GAINS register.

::

   corr1 = sext(r) << (73 - gain1)                          added to d1, 96 bit
   corr2 = sext(r) << (57 - gain2), saturated to 64 bits    added to d2

With ``gain1 = g`` the frequency moves by ``r · 2^-g`` bins. With
``gain2 = g`` the frequency rate moves by ``r`` bins per 2^(16+g) input
samples.


4  Model update
===============

4.1  Loop budget
----------------

The update must reach the lander's pending set within 28 core cycles of the
last bin written (loop 2), because the ground applies each logged update at
a fixed sample offset and pipelining cannot shorten this loop. The planned
budget is as follows.

=====================================  ======
Step                                   Cycles
=====================================  ======
Last magnitude and compare             3
Read bins k-1, k, k+1 on both ports    3
Their magnitudes                       2
Numerator and denominator              2
Divider, 10 quotient bits              10
Scaling by the fixed gains             3
Pending-set and log writes             2
Total                                  25
=====================================  ======

The RTL offers the update 23 cycles after the last bin write (peak 2,
neighbour reads and squares 5, difference 2, divider 11, residual,
gains and offer 1 each), and the context writes the pending set at the end
of that cycle, which leaves 4 cycles against the limit. The hardware
measures the count to the offer (``UPDATE_LATENCY_MAX``), and the workload
run printed 23. Because the limit counts to the pending-set write, the
offer must come by cycle 27, which the project's update offer check holds
on every sign-off run.

The 150 MHz grade keeps these stages. The stages below were kept in
reserve for it, each with its cost in update cycles. The estimator's
squares and magnitude pipeline is crossed twice on the update path (the
last bin before the peak, then its neighbours), so a stage there costs two
cycles, and a stage inside the divider iteration costs ten.

=====================================  ===========  ==========================
Reserve stage                          Cost         On the update path
=====================================  ===========  ==========================
Farrow multiply-add split              0            no, feed-forward
Schedule fetch split                   0            no, feed-forward
NCO lander select decoded early        0            no, feed-forward
Estimator squares                      2 cycles     yes
Estimator magnitude                    2 cycles     yes
Divider iteration                      10 cycles    yes, not allowed
=====================================  ===========  ==========================

Squares and magnitude together would take the count to 28, with nothing
left. The context's forward-difference advance lies in a loop and has no
stage in reserve.

4.2  Update offset
------------------

Let n be the input sample index of the block's last sample (``blk_end_index``).
The update takes effect at the lander's advance for input sample n + D,
with D = ``UPDATE_DELAY`` = 140, and sample n + D + 1 is the first to carry
it. The point is fixed by the sample index, not by the time at which the
block end or the update reaches the context, because input samples arrive
asynchronously every 16.625 core cycles and a cycle count would land one
sample earlier or later from block to block.

The update must therefore reach the context no later than the lander's
advance for sample n + D. Counted from the start of the round of sample n,
the block end reaches the context at most 17 + 2L core cycles later for lander L
(slot, NCO, mixer, resampler, decimator and buffer write), the transform
takes at most 2,200 cycles and the update at most 28. The lander's advance
comes 2L + 3 cycles into its round, so the rounds of samples n to n + D
must span at least 17 + 2,200 + 28 - 3 = 2,242 core cycles. With both clocks
100 ppm apart in the worst direction, inputs arrive every 16.6234 core
cycles at the fastest, and the synchroniser can move a round by one cycle,
so D samples span at least 16.6234 D - 1 cycles. This gives D of at least
135, and D = 140 leaves 5 samples (83 core cycles) of margin. The same
margin covers a round of sample n that starts late because up to 5 words
wait in the sample FIFO.

While the context catches up after a stall, rounds start 16 cycles apart,
and 140 rounds span 2,240 cycles. At the limits this is 2 cycles short, but
the transform takes 2,104 cycles by construction (section 3.8), so with the
figures of the workload run the span needed is 17 + 2,104 + 23 - 3 = 2,141
cycles, and D = 140 holds with 6 rounds to spare.

4.3  Application and cancellation
---------------------------------

A block end opens the update window of its lander. Block ends are 8,192
input samples apart and a window lasts D samples, so one window and one
pending set serve all landers. The estimator writes corr1, corr2 and the
residual into the pending set. In the round of input sample n + D the
pending update is added right after that lander's advance
(``d1 += corr1``, ``d2 += corr2``), so the slot of the next input sample is
the first to carry the new d1 to the NCO. A LOG record of kind 0 is written
with the offset, the residual and the index of the sample of application.

The offset in the record is the measured count of the lander's advances
since the block's last sample. At the first advance after the block end
reaches the context it is taken from the index distance, and each later
advance adds one. Without an input gap it equals D. An input gap inside
the window skips samples that are not advanced, so the update is applied at
the first sample at or past n + D and the logged offset is below D. The
logged index tells the ground where it was applied.

Nothing pending at the application point is normal (closed loop off, or
the update skipped for lack of log space), and nothing is applied. An
update that arrives after its application point is not applied. It is
written as a LOG record of kind 1 with the offset and index of the
application point, and the late-update flag is set. An update for a lander
with no window open is written as kind 1 with offset 255 and the index of
the current round.

An epoch load of the lander after the block's last sample, up to and
including sample n + D, closes the window and cancels the update (R2-5). A
LOG record of kind 1 is written with the advances counted before the epoch
sample and the index of the epoch sample, at once or when the update
arrives. A load made before the block end reached the context is found from
the lander's last load index. The correction was estimated against the old
set and is never added to the new one. A load at sample n + D + 1 or later
finds the update already applied.

Requests that meet on one lander's context in one cycle are resolved as
follows.

=====================================  =========================================================
Requests in the same cycle             Outcome
=====================================  =========================================================
Epoch load and update application      epoch load wins, update cancelled (kind 1)
Epoch load and advance                 the loaded set replaces the state and is advanced
Update application and advance         the advance first, then the update
Estimator write and application        same cycle allowed, the update arriving is applied
=====================================  =========================================================


5  Session recorder
===================

5.1  Snapshots
--------------

With recording enabled (CONTROL bit 8), every decimated sample of every
lander is written as a SAMPLE record into the snapshot store and drained to
the record stream as it fills. The two snapshot SRAMs form one circular
store of 512 words, interleaved by address bit 0, so consecutive words
alternate between the macros. A word can be read once its write has been
issued to its macro. When a write and a read meet on one macro in one
cycle, the read goes and the write is held for one cycle in that macro's
data register. The next read is on the other macro, so the held write
always goes in the next cycle and the drain never waits. Clearing the
record enable stops the intake, and the words already stored are drained.

At three landers the samples arrive at 750 k records per second, which is
0.56% of the stream's capacity of one record per core cycle.

5.2  Ready-low time
-------------------

While ``rec_ready`` is low nothing drains. No sample is lost while
``rec_ready`` stays low for at most

::

   T = P * ((512 - 2) / LANDERS - 2) - 260 core cycles

where P = 532 core cycles is the output period of one lander (32 input
samples). T holds at a delay rate of 0. A lander with delay rate r gives
1/(1 + r) times as many outputs. T is stated in whole microseconds at
133 MHz, rounded down. This holds provided ``rec_ready`` was high for at
least 1,000 core cycles before it falls, so that the store has drained.
The values for three, four and six landers are given below.

=======  ============  =============
Landers  T (cycles)    T (µs)
=======  ============  =============
3        89,116        670
4        66,506        500
6        43,896        330
=======  ============  =============

P is 4 µs of input, so it follows the core period. At the 150 MHz grade's
6.667 ns it is 600 cycles, and T for three landers is 100,540 cycles, still
670 µs.

The stall run of the top testbench holds ``rec_ready`` low for 670 µs,
which is 89,120 cycles at the 7.518 ns period, against the 89,116 of the
formula. The hold starts just before a round of samples, so that every
lander puts its largest number of outputs into the store. All 507 records
held left after the release, and none was lost. The run then holds
``rec_ready`` low for twice the store and checks the OVERFLOW records
against the samples missing from the stream (section 5.3).

5.3  Overflow
-------------

A sample that finds the store full is lost. After a loss the store takes no
sample until 256 words (half of it) are free again, so every run of recorded
samples between two losses is at least 256 words long. The lost samples are
counted into one OVERFLOW record, holding the lander and lander output
index of the first lost sample and the number lost. It is written to the
log when the store accepts samples again, and a loss while it still waits
for log space extends the same record. ``OVERFLOW_COUNT`` counts all lost
samples.

5.4  Update log
---------------

Update, cancellation, skipped and epoch records, GAP records and OVERFLOW
records go into the log SRAM (256 records), used as a circular buffer. Log
records are drained ahead of snapshot records. Without drain the log fills
in about 262 ms at one update per block.

Every update reserves two log entries before it is sent to the context.
The update ends in exactly one record, applied (kind 0) or cancelled
(kind 1), which releases both entries, and the second entry is headroom.
An update is therefore never applied without its record. The reservation
is granted only while the entries written and reserved together total at
most 252, which keeps two entries of headroom for a reservation made in
the cycle after the grant was seen. Records of kinds 0 and 1 may use
reserved entries. Epoch records (kind 3), GAP, skipped and OVERFLOW records
use only unreserved entries, so several epoch loads in one update window
cannot take the entries promised to the update.

An epoch record that finds no unreserved entry waits in the recorder, one
more waits in the contexts' log register, and newer epoch records wait in
the contexts, one per lander (section 3.4). An update record behind it
waits too, with its entries still reserved. A GAP record waits in the
contexts in the same way, and the tag word of a
second input gap waits behind it, so a second gap with the log full stops
the rounds until the stream drains. The samples lost meanwhile are counted
in the next GAP record. This can only happen after ``rec_ready`` has been
low for about 260 ms, or after many input gaps.

5.5  Skipped updates
--------------------

With closed loop enabled (CONTROL bit 9) and no reservation possible, the
update is not sent, the model runs open-loop and the lander's skipped count
increments. When space frees, one LOG record of kind 2 is written per lander
with its count. ``SKIPPED_COUNT`` counts all skipped updates. With closed
loop disabled no update is offered and none is counted as skipped.

5.6  Log write order
--------------------

When several log records are ready in one cycle they are written in the
order context record, GAP record, skipped record, OVERFLOW record. The log
SRAM is written before it is read in the same cycle.


5.7  Deep store
---------------

The store size is a parameter of the RTL, set by the design description's
define ``OLR_STORE_WORDS`` to 512 (the default, releases 1.0 to 4.0) or
2,048 (the deep-store derivative, release 5.0). With 512 words the recorder
is the one of sections 5.1 to 5.6, unchanged. With 2,048 words the store is
two RM_IHPSG13_1P_1024x64_c2_bm_bist macros, still interleaved by address
bit 0, and only the recorder, its SRAM wrapper and the ID change. The
requirements give the snapshots two 256x64 SRAMs. The derivative departs
from that on purpose, to ride out a longer stall of the downlink
formatter, and releases 3.0 and 4.0 remain the conforming builds.

The store sizes compare as follows.

=====================================  ====================  ====================
Quantity                               512 words             2,048 words
=====================================  ====================  ====================
Snapshot macros                        2 × 1P_256x64         2 × 1P_1024x64
Store address bits (macro address)     9 (8)                 11 (10)
Overflow hysteresis (words free)       256                   1,024
Read issue to output queue (edges)     4                     5
Output queue depth                     5                     6
Drain time before a hold (cycles)      1,000                 2,500
ID                                     0x4F4C5202            0x4F4C5203
=====================================  ====================  ====================

5.7.1  Deep macro rule
~~~~~~~~~~~~~~~~~~~~~~

Clock to data out of the 1024x64 macro is about 7.3 ns at the slow corner,
more than either core period leaves, so no single-cycle read closes. Each
deep macro therefore takes at most one operation (read or write) in two
core cycles, and its read data is registered on the second edge after the
read. The kit's datasheet gives the macro a one-cycle access and its
Liberty states no minimum cycle time, so timing alone would not catch a
macro that starts an operation before its read has finished.

The wrapper enforces the rule from any state, including one loaded by scan
before an at-speed capture. A flop records whether the macro took an
operation at the last edge, and the macro's ``A_MEN`` is the request gated
by that flop, so a request in the cycle after an operation is not taken.
The read data register loads only when the operation two edges back was a
read and there was none one edge back, and otherwise holds. The constraints
carry a two-cycle multicycle path (setup 2, hold 1) from each deep macro's
clock pin to its read data register in func and capture, with this
structure as the reason.

The recorder never requests a deep macro in the cycle after it requested
it, so the wrapper never blocks a request. A blocked request would lose a
sample write or a read.

5.7.2  Write slots
~~~~~~~~~~~~~~~~~~

A drain that reads one word per cycle gives each macro an operation in
every second cycle, which would leave no slot for a sample write. Writes
therefore go first. A sample write goes in its own cycle when its macro had
no request in the previous cycle, and otherwise waits one cycle in that
macro's write data register. No read is issued to a macro in a cycle in
which a sample write arrives for it or waits for it. Samples are at least
two cycles apart and consecutive samples alternate between the macros, so
at most one write waits per macro and every write goes within one cycle of
its sample. Each sample written during a drain takes at most two read
cycles from the drain.

A word is counted as stored, and can be read, in the cycle after its write
was issued. Because the macro takes no operation in the cycle after the
write, the read reaches the macro at least two edges after the write, and
the drain can never overtake a write (the overtake bound). The full
compare counts a waiting write as a stored word.

5.7.3  Read return
~~~~~~~~~~~~~~~~~~

The recorder has one read return path and one source tag per cycle, so
every read returns with one latency. A read issued in a cycle is written
into the output queue at the fifth rising edge after that cycle, whether it
was a store or a log read. The log read data pass one more register to
match the store's second-edge load. At most one read, log or store, is
issued per cycle, and log entries go first, as in section 5.4.

A read is issued only with an output queue entry counted for it from issue
until it leaves the queue. Six entries cover the five edges of the return
and the output stage, so a read can be issued in every cycle while
``rec_ready`` is high.

5.7.4  Stream capacity and drain time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream carries one record per core cycle from the log, and from the
store one record per cycle less two cycles for each sample written during
the drain. At three landers the samples take 3 of every 532 cycles at
133 MHz (3 of 600 at 150 MHz), so the store drains at 0.989 records per
cycle or better.

The drain time before a hold covers a full store and a full log, 2,304
records, while new samples arrive at ``LANDERS`` per output period P and
each costs three cycles (its two write slots and its own read), plus the
six edges of the return:

::

   t = (2,304 + 6) / (1 - 3 * LANDERS / P)

This is 2,350 cycles at three landers and 2,391 at six at 133 MHz, and less
at 150 MHz. ``rec_ready`` must be high for at least 2,500 core cycles
before it falls for the ready-low time below to hold.

5.7.5  Ready-low time
~~~~~~~~~~~~~~~~~~~~~

With 2,048 words, the ready-low time of section 5.2 becomes

::

   T = P * ((2,048 - 2) / LANDERS - 2) - 260 core cycles

provided ``rec_ready`` was high for at least 2,500 core cycles before it
falls. P is 532 cycles at 133 MHz and 600 cycles at 150 MHz, 4 µs of input
at both. As in section 5.2, T holds at a delay rate of 0. The two words
are those that can be stored and not yet read when the hold starts, as in
section 5.2. The values are given below, in whole microseconds rounded
down.

=======  ==================  ==============  ==================  ==============
Landers  133 MHz (cycles)    133 MHz (µs)    150 MHz (cycles)    150 MHz (µs)
=======  ==================  ==============  ==================  ==============
3        361,500             2,717           407,740             2,718
4        270,794             2,035           305,440             2,036
6        180,088             1,353           203,140             1,354
=======  ==================  ==============  ==================  ==============

The derivative's stall run holds ``rec_ready`` low for 2,710 µs at three
landers, under the 2,717 µs of the table, releases it for the drain time of
2,500 cycles, holds it again for 2,710 µs, and then checks that every held
record left and no sample was lost. It prints the hold time as
``FIGURE stall_hold_us``. The overflow part of the run holds ``rec_ready``
low for twice the store and checks the OVERFLOW record and every SAMPLE
index through each recovery, with the hysteresis at 1,024 words.


6  Control
==========

6.1  Register ring
------------------

The ring is a daisy chain of byte-wide nodes on ``clk_ring`` with no ready
signal. Every packet of 11 bytes carries a status byte that the addressed
node overwrites with done, busy or error, and every byte leaves the node
exactly 12 ring cycles after it arrived. The node holds one access at a
time. A packet for this node that arrives while its previous access is still
in the request/acknowledge handshake passes unexecuted with the status busy,
and the ring master repeats it. The packet format, the timing of the
replacement and every outcome are given in *olr interface*, section 4.

The ring node sends each access to the core as a four-phase handshake with
request and acknowledge through three-stage synchronisers. Reads are issued
after byte 3 and writes after byte 10, only when the status byte arrives as
0x00. Address, data and the write flag are held with the request until the
acknowledge. In the worst case the core answers within 26 core cycles
(196 ns, under 4 ring cycles): 4 for the request synchroniser, 1 to take the
address, 4 to confirm that the request stays, 1 to issue to a table and at
most 16 for the table's answer, with the acknowledge raised on it. With
the acknowledge synchroniser and the result register the node has the
result 8 ring cycles after the request, 3 cycles before a read needs it and
2 before a write does. A request without an acknowledge by then is dropped
and answered error, and the core never executes it.

6.2  Registers and tables
-------------------------

The register file on ``clk_core`` holds the control, gain and status
registers and gives ring access to the schedule and sine SRAMs. The map is
in *olr interface*, section 5. ID reads 0x4F4C5202 from release 1.1 and
0x4F4C5201 in release 1.0. The deep-store derivative reads 0x4F4C5203
(section 5.7), so that software can tell the store size.

The three status flags (late update, late epoch, slip) are sticky, and a
core reset clears them. In release 1.0 STATUS is read-only like ID and
CONFIG, and a write to it is answered error. From release 1.1 STATUS is
write-one-to-clear. A write is answered done and clears each flag whose
data bit is 1, keeps the others and ignores bits 31:3. A flag event in the
cycle of its clear wins, and the flag stays set, so no event is lost. The
host can then clear a flag without the core reset that would also scrub the
schedule (section 3.4). From release 1.1 the context and the resampler send
each flag's event as a one-cycle strobe, and STATUS alone holds the flag. In
release 1.0 the sources held the event too, which a clear could not undo.

A schedule set becomes eligible only when its valid word, written last, is
set (DR-01). A ring write to any word of a set that is being fetched, has
been copied to a shadow, is active or still waits for its word 7 to be
cleared is refused with the error status. The schedule port serves the
loader before the ring (section 3.4), and the sine SRAM serves the NCO
slots before the ring, which takes a free cycle and is answered two cycles
later. Sets are refilled over the ring
while the landers run. At the ring's rate a set of 8 words takes at least
88 bytes, 4.4 µs.


7  Test
=======

7.1  Clock controllers
----------------------

One OCC sits on ``clk_core`` and one on ``clk_smp``, within 100 µm of the
clock pins. In func mode the OCC passes its functional clock through one
multiplexer cell. In the test modes it passes ``clk_shift`` while
``scan_en`` is high. ``scan_en`` is synchronised into the free-running
functional clock by two flops. When it falls, an OCC whose capture-enable
bit is set opens a latch-based clock gate on falling edges for exactly two
cycles of its clock, counted by a small counter, and its output then stays
low. The output returns to ``clk_shift`` only after the count has ended and
the synchronised ``scan_en`` is high again. Every pulse passed has the full
high phase of the functional clock.

The capture-enable bit of each OCC is a scan flop clocked by ``clk_shift``
gated with ``scan_en``, so it shifts with its chain and holds through the
capture window (DR-09). A core pattern sets the core bit, an smp pattern
the smp bit, and a ring pattern clears both and gives one ``clk_shift``
pulse in the window. The ring domain is switched to ``clk_shift`` by a
plain multiplexer on ``test_mode``, which is static during a test.

7.2  Scan chains
----------------

There are 32 scan chains with ``scan_in[31:0]`` and ``scan_out[31:0]``,
of at most 400 flops each for tester time (planned at most 360, so that
later fixes fit). No chain mixes clock domains, and no chain ends on the
first stage of a synchroniser. Chain 31 is the two capture-enable bits,
linked in the RTL in the order given in *olr interface*, section 9.
Chains 0 to 30 hold the design's flops, stitched by location after the
first global placement, which gives room for 11,160 flops at the planned
length and 12,400 at the limit.
``scan_en`` gets a buffer tree. At the trial placement 10,317 scan flops
were stitched into chains 0 to 30, the longest of 355 flops
(*First synthesis and trial placement of olr*, section 2). In the first
full pass through routing (commit ``8ceeda0``) chains 0 to 30 hold 10,326
flops, the longest again 355, and ``clk_shift`` is balanced over all of them
(section 9.1).

7.3  Crossings in test mode
---------------------------

In the test modes each side of the sample FIFO runs alone, without the
restart handshake, so that a capture pattern in one domain needs nothing
from the other. The reset synchronisers are bypassed.


8  Floorplan
============

8.1  Size and outline
---------------------

The lander count is set by the sizing rule of the plan: the count from 3 to
6 that brings the placed instance count nearest 31,000, where the placed
count is the synthesized count scaled by the placed-to-synthesized ratio of
a trial placement (DR-13). Trial syntheses gave 62,300 cells at four
landers and 59,550 at three, so one lander adds about 2,750 cells. The
trial placement at three landers gave the counts below
(*First synthesis and trial placement of olr*, section 2).

=========================================  =========
Netlist                                    Instances
=========================================  =========
Synthesized, macros included               59,198
After detailed placement, no fill          66,645
Ratio of placed to synthesized             1.126
=========================================  =========

The placed count at three landers is about twice the 31,000 estimate, and
more landers only add to it. Most of it is the datapath that does not depend on the lander
count, in which the resampler and the contexts are the largest units (of
the 10,337 registers of that synthesis, the contexts hold 2,880 and the
resampler 1,497). The lander-dependent part is small, about 3,100 placed
instances a lander, so no allowed count comes near the estimate, and three
landers, the nearest, were chosen by the rule.

Starting utilization is the area of the netlist that enters the floorplan
(synthesized cells before the scan swap, plus macros) over the core area,
and the core is sized so that it reads 52% with an aspect of 1.5. The plan
estimate and the trial placement compare as follows.

=================================  ===================  =========================
Quantity                           Plan estimate        Trial placement
=================================  ===================  =========================
Standard cells entering floorplan  0.63 mm²             0.974 mm²
Macros                             0.592 mm²            0.592 mm²
Core area at 52%                   2.35 mm²             3.013 mm²
Core                               1,880 × 1,250 µm     2,125.44 × 1,417.50 µm
Utilization after placement        about 62% (final)    61.2% (before the trees)
=================================  ===================  =========================

The core area is (0.974 + 0.592) mm² / 0.52 = 3.013 mm². The trial outline
is the current one, and it is fixed at RTL freeze. Scan flops, clock trees
and repair then raise the utilization from 52%.

Release 4.0 is a derivative for a chip whose floorplan leaves the block a
3:2 slot of at most 2,781,045 µm², 90% of the die above. It departs from
this rule: its die is 2,043.36 × 1,360.80 µm with a core of 2,023.20 ×
1,338.12 µm, at 57.32% starting utilization, because a core at 52% would
need about 99% of the die above. Releases 1.0 to 3.0 keep the outline of
this section (*Floorplan of the compact derivative*).

8.2  Macros
-----------

All seven macros are on ``clk_core``, with ``A_DLY`` and ``B_DLY`` tied
high and the BIST inputs tied inactive. All their pins are on the bottom
edge, and their read data is registered in the first flop after the macro.

=================  ==================================  =================  ===========================
Instance           Kit macro                           Size (µm)          Use
=================  ==================================  =================  ===========================
u_sched_ram        RM_IHPSG13_1P_256x48_c2_bm_bist     596.48 × 118.78    coefficient schedule
u_sincos_ram       RM_IHPSG13_1P_256x32_c2_bm_bist     416.64 × 118.78    sine and cosine table
u_fft_buf0, 1      RM_IHPSG13_2P_256x32_c2_bm_bist     702.83 × 136.97    transform ping-pong
u_snap_ram0, 1     RM_IHPSG13_1P_256x64_c2_bm_bist     784.48 × 118.78    snapshot store
u_log_ram          RM_IHPSG13_1P_256x64_c2_bm_bist     784.48 × 118.78    update log
=================  ==================================  =================  ===========================

In the deep-store derivative (section 5.7) the snapshot store is two
RM_IHPSG13_1P_1024x64_c2_bm_bist macros of 784.48 × 336.46 µm, each with a
10-bit address, and the macros take about 934,000 µm².

The macros take 592,400 µm². They are placed along the north, east and
south edges with their pins facing the logic. Positions are from the core's
south-west corner.

=================  ===========  ==============================================
Macro              Orientation  Placement
=================  ===========  ==============================================
u_fft_buf1         R0           north edge, x from 300 µm
u_fft_buf0         R0           below u_fft_buf1, 120 µm channel
u_log_ram          R0           north edge, 110 µm from the east core edge
u_snap_ram1        R0           below u_log_ram, 120 µm channel
u_snap_ram0        R0           below u_snap_ram1, 120 µm channel
u_sincos_ram       MX           south edge, x from 400 µm
u_sched_ram        MX           south edge, 60 µm east of u_sincos_ram
=================  ===========  ==============================================

Each 120 µm channel between stacked macros holds the output registers of
the macro above and is otherwise kept for routing. The channel is an
exclusive placement region for those registers. Before each legalization
every cell that repair or the clock tree has put inside a channel joins
its region, because legalizing would otherwise push it out, hundreds of
micrometres from its loads. The routed-timing repair
removes the regions, since the registers stand at their pins by then. The
channels were first 60 µm wide, and their mouths overflowed global routing
on 444 gcell edges (*First sign-off run on the routed layout*, section 3).

The east column of ``u_log_ram``, ``u_snap_ram1`` and ``u_snap_ram0``
carries every wire of its three macros, and these wires leave the channels
at both ends. The areas below therefore get no cells from global
placement. They are soft blockages, so later repair can still place a
buffer there.

==================  ==========  ===================================================
Area                Width (µm)  Extent
==================  ==========  ===================================================
East corridor       110         between the column and the east core edge, from
                                20 µm below ``u_snap_ram0`` to the north edge
West strip          30          along the west keep-out of the column, from the
                                foot of the pin escape of ``u_snap_ram0`` to the
                                north edge
Pin escape          20          in front of the keep-out of each macro whose pins
                                face the open core (``u_fft_buf0``,
                                ``u_snap_ram0``, ``u_sincos_ram``, ``u_sched_ram``)
==================  ==========  ===================================================

The corridor includes the 10 µm keep-out of the column. A 10 µm gap
east of the column overflowed global routing.

In the 2,125.44 µm core, ``u_fft_buf1`` ends at 1,002.91 µm and
``u_log_ram`` starts at 1,230.96 µm. The 228 µm between them holds the two
keep-outs and the west strip, which need 50 µm. For a core width W the gap
is W - 110 - 784.48 - 1,002.83 µm, so the rules hold from a core width of
1,948 µm, not from the 1,850 µm of the plan. The south row leaves 60 µm
between its macros and 652 µm east of ``u_sched_ram``, which ends at
1,473 µm. The north stack takes 394 µm from the top edge, the east column
596 µm and the south row 119 µm from the bottom edge, so the band under the
east column is 702 µm high. The flow places a 10 µm keep-out around each
macro, which fits within the channels.

The logic follows the data flow in the band between the macro rows. The
front end, the OCCs and the ring node lie in the south-west corner, the
contexts, NCO and mixer in the west centre above the table and schedule
SRAMs, the resampler and decimator in the centre, the transform and
estimator under the FFT buffers, and the recorder in the east under its
SRAMs, next to the east pins.

8.3  Pins
---------

The 181 signal pins are placed on three edges.

=======  =======================================================  ======  ==========================
Edge     Ports                                                    Pins    Position
=======  =======================================================  ======  ==========================
West     clocks, resets, ``adc_i``, ``adc_q``                      31      at the south-west corner
South    ring (18), ``test_mode``, ``scan_en``, scan (64)         84      ring in the west half
East     ``rec_data``, ``rec_valid``, ``rec_ready``               66      beside the recorder
=======  =======================================================  ======  ==========================

South pins lie outside the south macro row, in the 400 µm west of
u_sincos_ram and the 652 µm east of u_sched_ram. Signals route on Metal1 to
Metal5.

8.4  Clock distribution
-----------------------

Every clock enters at the south-west corner, while the FFT buffers, the
recorder SRAMs and the Farrow multipliers lie toward the north and east.
Each tree therefore has a long common trunk from its OCC or multiplexer.
The structure follows the usual split into a global level drawn by hand, a
regional level, and local levels left to the tree builder, in which skew and
jitter are set mostly by the upper two levels (*Clock Distribution for
Multi-GHz Microprocessors*, section II).

The ``clk_core`` trunk runs on Metal4 and Metal5 with double width and
double spacing from the OCC to the centre of the core. There a spine of two
fanout-4 levels feeds 16 taps, and the tree builder makes the leaf levels
below the taps within the Liberty fanout of 8. A four-level binary H-tree
from the corner was estimated at 2.3 to 2.6 ns with derate and is not used.
An H-tree gives equal path lengths only from its centre, and its latency
grows with each level (*A Survey of Clock Distribution Techniques Including
Optical and RF Networks*, section 2.1.3, and *Clock Distribution for
Multi-GHz Microprocessors*, section IV.A). The spine keeps the skew within
the bound rather than at zero, with fewer buffer stages, which are the main
source of skew in a buffered tree (*A Survey of Clock Distribution
Techniques Including Optical and RF Networks*, section 2.1.2).

The ``clk_smp`` and ``clk_ring`` trees are short. Their trunks carry
balancing delay, padded to the ``clk_core`` latency measured after its tree
at each corner, so that ``clk_shift`` stays within the skew bound over all
flops in shift mode. Balance does not remove the hold risk between domains
in shift mode (DR-12), which the hold delay at the crossing endpoints covers.

The clock tree stage builds this structure as follows, with the figures
of its log in the first full pass through routing (commit ``8ceeda0``). The
trunk runs from the OCC's mode multiplexer to the centre of the core
through three buffers over 1,694 µm of Manhattan length, and its last
buffer drives four quadrant buffers and the 16 taps. Every cell of the OCCs
and the ring multiplexer lies within 96.5 µm of a clock pin. The tree
builder balances each tap on its own, so each early tap gets copies of the
tap cell at its output (0.096 ns each) until it meets the latest tap. Each
SRAM clock pin is driven from its tap through a buffer of its own and sees
the clock 0.13 to 0.33 ns ahead of the registers of its tap, on the
estimated wires of that stage. The insertion delay and skew measured on
the routed layout are given in section 9.1.

From release 2.0 the ``clk_core`` tree also feeds the 63 clock gates of
section 2.6. The kit's gates have drive strength 1, so each gate drives
one ``sg13g2_buf_16``, and the tree builder makes the bank's local tree
below that buffer. The gates take the clock from a spine of their own: a
root buffer beside the last trunk buffer drives one buffer for each group
of at most eight gates, placed midway to them, so the gates see the clock
a level ahead of the taps. The taps are cut by the place of all registers,
gated ones included, and a tap that still ends late is moved from its
quadrant buffer to the trunk end. Taps and banks are then padded to one
mean arrival at the slow corner. The trunk gave nothing back: its two
850 µm segments take 0.151 and 0.223 ns, and shorter segments cost a
buffer for what they save. The spine change recovered the 0.233 ns that
the gate stage cost on the 1.1 placement (*Trial clock tree with
functional gates*). On the 2.0 layout the tree has 2,381 clock cells and
378.6 mm of clock wire, against 1,995 cells and 258.3 mm in 1.0, and the
measured insertion and skew are given in section 9.1.

8.5  Power grid
---------------

The grid has Metal1 rails along the rows, Metal5 horizontal straps and
TopMetal1 vertical straps, and the block supply pins are the TopMetal1
straps. TopMetal2 is left to the chip. The static IR drop limit is 3% per
rail, within the block, from its supply pins. The layers are used as
follows.

==========  ==========  ==============  ===============================================
Layer       Width (µm)  Pitch a net     Use
==========  ==========  ==============  ===============================================
Metal1      0.44        two rows        rails, one on each row boundary
Metal5      2.0         52.92 µm        core straps between rails, joined to TopMetal1
Metal5      2.0         20 µm           SRAM straps across the macros' Metal4 supply
                                        pins, joined to them and to TopMetal1
TopMetal1   2.2         75.6 µm         vertical straps and supply pins, the first
                                        centred 13.6 µm from the west core edge
==========  ==========  ==============  ===============================================

Metal1 and Metal5 both run horizontally. A via stack along a whole strap
would close every Metal2 to Metal4 track that crosses it, so the core
Metal5 straps lie midway between two rails and are joined only to the
TopMetal1 straps. The rails reach TopMetal1 through via stacks where they
cross its straps. The core straps follow each other every 7 rows
(26.46 µm) with the nets alternating, so each net has one every 14 rows
(52.92 µm). The first, on ``VSS``, is centred 4.5 rows (17.01 µm) above the
bottom edge of the core, midway between two rails. An earlier grid put the
core straps on rails of their own net, and its via stacks took 28% of the
Metal2 and Metal4 capacity, so the layout failed at global routing
(*Back end: first routes of the olr block*, section 4, run 6).

The SRAM supply pins (core, array and ground, on Metal4, vertical) are
joined to ``VDD`` and ``VSS`` by the SRAM straps, which alternate every
10 µm over each macro. The static IR drop of this grid is 0.22% on ``VDD``
and 0.16% on ``VSS`` in the sign-off of the first full pass.

9  Budgets
==========

9.1  Clock budgets
------------------

The clock budget at the slow corner is as follows. The measured figures
are the largest over all modes in the clock report of the routed layout,
read with extracted parasitics, one mode and corner at a time with the
mode's own constraints: the first full pass (commit ``8ceeda0``) for 1.0
and the layout of commit ``6f719bd`` for 2.0, whose tree holds the clock
gates. The port register arrival is the largest spread from the mean in
its sign-off.

=====================================================  ===============  ===========  ===========  ===========
Item                                                   Limit            Plan 2.0     1.0          2.0
=====================================================  ===============  ===========  ===========  ===========
Insertion delay, ``clk_core`` and ``clk_smp``, pin to
sink, OCC and gate included, late derate               2.7 ns           2.5 ns       2.291 ns     2.488 ns
Skew per domain in each mode, gated and ungated
sinks, ``clk_shift`` over all flops in shift mode      0.6 ns           0.4 ns       0.225 ns     0.238 ns
Register clock arrival on port paths                   mean ± 0.3 ns    local tree   0.112 ns
Gate enable, register to the gate's clock pin          gating check     one period
                                                                        less the
                                                                        local tree
Setup uncertainty                                      3% of period
Hold uncertainty                                       50 ps
=====================================================  ===============  ===========  ===========  ===========

The insertion limit applies to ``clk_core`` and ``clk_smp`` in every
mode, as it has since release 1.0. The insertion of ``clk_shift`` in shift
mode is reported beside them and is not held to it.

In 2.0 ``clk_core`` reads 2.155 ns in func mode and 2.488 ns in capture
mode, ``clk_smp`` 2.112 ns and 2.434 ns, and ``clk_shift`` over all 10,339
scan flops in shift mode 2.570 ns. The figures of every mode and corner
are given in *olr integration notes*, section 3.

The gate enable has the budget of the gating check. The gate's clock pin
sees the edge ahead of the registers that launch its enable by the gate,
its bank buffer and the bank's local tree, about 0.4 ns at the slow corner
(the earliest sink of ``clk_core`` reads 2.063 ns in capture mode against
the latest 2.488 ns). The enable therefore has one period, 7.518 ns, less
that 0.4 ns, the setup uncertainty of 0.226 ns and the gate's own setup.
On the final layout of commit ``6f719bd`` the 63 gating checks have at
least 1.585 ns of setup slack at the slow corner and 0.452 ns of hold
slack at the fast corner, in the flow's timing with its own extraction.
The worst enable is the context's, whose reset term comes from the core
reset synchroniser. Sign-off times the checks with the rest in every mode
and corner (slack 57 of 57 items).

9.2  Port budgets
-----------------

Port budgets are set against the clock named below. The ADC bus is a
source-synchronous bus whose clock enters with it, so it is timed against
the ``clk_smp`` pin. The record stream, ring and scan ports are timed
against the mean clock arrival at their registers, because their partners
are clocked by the chip's balanced trees. Inputs are driven by
``sg13g2_buf_4``, and outputs see 20 fF on the record stream and 10 fF
elsewhere.

================================  =================  ==================  ==================
Ports                             Reference          Input delay (ns)    Output delay (ns)
================================  =================  ==================  ==================
``adc_i``, ``adc_q``              ``clk_smp`` pin    1.0 min, 7.0 max
``rec_ready``                     ``clk_core``       3.7
``rec_data``, ``rec_valid``       ``clk_core``                           3.7
ring ports, func                  ``clk_ring``       20.0 (40%)          20.0 (40%)
ring ports, test modes            ``clk_shift``      16.0 (40%)          16.0 (40%)
``scan_in``, ``scan_out``         ``clk_shift``      16.0 (40%)          16.0 (40%)
================================  =================  ==================  ==================

With ``clk_smp`` balanced to about 2.3 ns, hold at the ADC registers needs
about 1.3 ns of delay on each bit at the slow corner (2.3 ns latency and
50 ps uncertainty against the 1.0 ns minimum input delay), so two delay
cells per bit are placed in the input stage (about 1.4 ns slow, 0.6 ns
fast). Setup then keeps about 8 ns: 15.625 ns plus 2.3 ns of latency, less
0.469 ns uncertainty, 7.0 ns input delay and 1.4 ns of delay cells. At the
clock tree stage of the first full pass (commit ``8ceeda0``), on estimated
wires, hold on the ``adc_i`` and ``adc_q`` paths read -1.122 ns at the slow
corner without the delay cells, -0.024 ns with them and +0.147 ns after
hold repair, and +0.583 ns at the fast corner (DR-04). The record stream
leaves 7.518 - 0.226 - 3.7 = 3.59 ns inside the block for clock arrival,
register and wire to the east pins.

9.3  Internal paths
-------------------

Every SRAM read is registered in the first flop after the macro, with no
logic between. The macros' clock to output is 5.2 to 5.3 ns at the slow
corner, which leaves about 1.2 ns of the 7.518 ns period after the setup
uncertainty, the derate and the flop's setup (DR-14). The output registers
of the stacked macros are therefore held in the channels at their pins
(section 8.2). The clock report of the routed layout of the first full
pass (commit ``8ceeda0``) reads a worst setup slack of +0.380 ns in func
and capture modes and +0.970 ns in shift mode at the slow corner, and a
worst hold slack of +0.090 ns at the fast corner. Sign-off of that layout,
with 5% OCV and extracted parasitics, reads a worst setup slack of
+0.222 ns (func and capture, slow corner, ``u_fft_buf1`` A_DOUT[15] into
its output register) and a worst hold slack of +0.032 ns (shift, fast
corner). The NCO loop (lander select and 48-bit add)
completes in one cycle. The estimator's divider takes one quotient bit a
cycle.

9.4  Margins
------------

The main margins are collected below. Measured figures name their run:
a run of the top testbench, the model check, the trial placement (*First
synthesis and trial placement of olr*) or the first full pass through
routing (commit ``8ceeda0``), either its clock tree stage or the clock
report of its routed layout, or its sign-off (*First full pass: routed
layout, sign-off*). RTL figures are counted from the RTL.

===========================================  ==========  ===============  =================
Figure                                       Limit       Value            Source
===========================================  ==========  ===============  =================
Transform duration (cycles)                  2,200       2,104            workload run
Update latency (cycles)                      28          23               workload run
Input samples lost                           0           0                workload run
Update offset spread (samples)               0           0                workload run
Update offset D (samples)                    135 min     140              section 4.2
Ring result after the request (ring cycles)  10          8                RTL
Resampler cycles a round, six landers        16          12               RTL
Ready-low time, three landers (µs)           670         670, none lost   stall run
Phase error over 2^31 samples (cycle)        7.6e-6      3.8e-6           model check
Insertion delay (ns)                         2.7         2.291            clock report
Skew (ns)                                    0.6         0.225            clock report
Setup, func and capture, slow corner (ns)    0           0.222            sign-off
Hold, every mode, fast corner (ns)           0           0.032            sign-off
ADC hold, slow corner (ns)                   0           0.147            clock tree stage
Flops per scan chain                         400         355              first full pass
Starting utilization                         52%         52.00%           first full pass
Static IR drop                               3%          0.22%            sign-off
===========================================  ==========  ===============  =================


10  Release history
===================

The main line is release 2.0: the function of release 1.1 with clock
gating, in the outline, pins and macro places of release 1.0. Release 1.1,
and with it the 1.0 layout, is rebuilt from its own commit. The releases are
listed below.

=======  ================================================  ===============================================
Release  Change                                            How it was made
=======  ================================================  ===============================================
1.0      base layout                                       full flow from the RTL to the routed layout
                                                           (commit ``2a1cde5``)
1.1      STATUS write-one-to-clear, ID 0x4F4C5202          metal-only ECO on the 1.0 layout, on spare
                                                           cells (commit ``c5a0767``)
2.0      functional clock gating, 43.96 mW against 79.68   full flow from the gated RTL (frozen at
                                                           ``9b7a347``), layout of ``6f719bd``
=======  ================================================  ===============================================
