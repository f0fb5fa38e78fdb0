==========================================
olr open-loop recording receiver
==========================================

Specification of the receiver block of the orbiter relay ASIC, with its
floorplan and clocking. The ports, registers and record formats are given
in the interface document (*olr interface*), and the view of the chip team
in *olr integration notes*.


1  Design
=========

The block ``olr`` records the UHF return of each surface lander open-loop,
so that carrier and Doppler can be rebuilt on the ground. It takes the
12-bit I/Q stream of one ADC at 64 Msps and follows each of ``LANDERS``
landers (planned 4, allowed 3 to 6) with a Doppler-predicted oscillator and
delay model. Data flows west to east. The ADC bus enters at the south-west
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

The main figures of the block are listed below.

=================================  ==========================================
Item                               Value
=================================  ==========================================
Process                            IHP SG13G2, seven SRAM macros of the kit
Functional clocks                  133 MHz core, 64 MHz sample, 20 MHz ring
Input                              12-bit I and Q, two's complement, 64 Msps
Landers                            4 planned, 3 to 6 allowed
Output per lander                  16-bit I and Q at 250 ksps
Record stream                      64 bit, valid/ready, on ``clk_core``
Model update                       23 core cycles after the last bin (28 max)
Update offset D                    140 lander advances after the block end
Size                               about 31,000 placed instances (estimate)
Outline                            3:2, 52% starting utilization
Timing corners                     slow 1.08 V 125 C, fast for hold, 5% OCV
=================================  ==========================================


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

================  ==============  ====================================================
Pin               Released by     Clears
================  ==============  ====================================================
``rst_core_n``    ``clk_core``    every core flop, and the ADC sample counter (R2-6)
``rst_smp_n``     ``clk_smp``     front end and FIFO write side, not the sample counter
``rst_ring_n``    ``clk_ring``    ring node
================  ==============  ====================================================

No flop is cleared asynchronously by the reset of another domain (R2-3).
Where a crossing holds state on both sides, the other domain's reset reaches
it as a level passed through a two-stage synchroniser and applied as a
synchronous clear. Pointers and requests that cross pass three-stage
synchronisers, one stage more, so that a side is always cleared before it
can see the other side's cleared pointer or request.

SRAM contents are not cleared by any reset.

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
restarts at 0. A ring access in progress is dropped and answered with the
error status, and every access is answered with error until the core has
been out of reset for 31 core cycles and the ring node has seen it ready.

A reset of ``clk_ring`` alone (``rst_ring_n``) clears the ring node,
including the bytes in its delay line, so packets in flight are lost and
``ring_out_valid`` stays low until the reset ends. The core sees the ring reset
within four core cycles, through its synchronised copy of the reset or the
dropped request. An access that it has taken but not yet executed is
abandoned, and one that is executing completes, so an access is
done whole or not at all. Core registers keep their values.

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
func       bounded by one destination period, clock latency ignored, hold not checked
shift      timed on ``clk_shift`` through two trunks, every crossing endpoint gets
           hold delay
capture    excluded, because a pattern captures in one domain only
=========  ============================================================================

2.5  Capture protocol
---------------------

The tester must keep to the timing below in every capture pattern. The OCC
sees ``scan_en`` through a synchroniser in its functional clock, so its
shift gate can change up to three functional periods after a ``scan_en``
edge (R2-4). A ``clk_shift`` edge at that moment could give a short pulse.

==========================================================  ======================================
Rule                                                        Limit
==========================================================  ======================================
``clk_shift`` low before and after each ``scan_en`` edge    4 ``clk_smp`` periods (63 ns) each
Capture window (``scan_en`` low)                            6 ``clk_smp`` periods (94 ns) at least
Ring capture pulse away from both ``scan_en`` edges         63 ns at least
``test_mode``                                               static during a test
Reset pins                                                  held high
==========================================================  ======================================

A ring pattern therefore needs a window of at least 146 ns (63 ns, the
20 ns high phase of ``clk_shift``, 63 ns). In a ``clk_smp`` pattern the
second capture edge can come as late as 6 periods (93.75 ns) after the fall
of ``scan_en`` at the OCC, which leaves 0.25 ns at the minimum window.
Because ``scan_en`` is constant in capture-mode timing, that margin is not
checked by static timing, and a window of at least 7 periods (110 ns) is
recommended for ``clk_smp`` patterns.

Each OCC gives exactly two full-width pulses of its own clock per capture
request, and no pulse shorter than half a period at either switch between
shift and capture.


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
within ``2 * LANDERS + 4`` cycles of the round start, 16 at six landers,
and the resampler takes two cycles per lander sample, 12 at six landers.
Every lander sees every input sample.

Rounds start at least 16 core cycles apart. Because inputs arrive every
16.62 cycles or more, the FIFO drains after a stall at 0.62 cycles per
input. A stall of up to about 250 core cycles (15 words) is absorbed
without loss, and a longer one drops input samples, which a GAP record
reports.

A block is 256 decimated outputs of one lander, 8,192 input samples or
1.024 ms (136,192 core cycles). Blocks are taken from the landers in turn,
so each lander is corrected once every ``LANDERS`` blocks (4.096 ms at four
landers).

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
sample's input sample index. The index wraps at 2^32 (537 s).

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

The schedule SRAM holds 32 sets of 8 words. Lander L owns
``SETS_PER_LANDER`` consecutive sets (8 at four landers) and uses them in
order, cyclically, starting with its first set after a core reset. Every 8
core cycles the loader polls word 7 of the next set of one lander whose
shadow is empty, taking the landers in turn. If the valid mark is set, it
copies words 0 to 6 into that lander's shadow registers. The epoch starts at
the first data word whose input sample index is at or past the shadow's
epoch start (signed 32-bit difference at least 0), and a start strictly
past sets the late-epoch flag. On that sample's slot the NCO uses the loaded
phase and frequency, d1, d2 and d3 are loaded, and the resampler gets the
delay fraction and rate. The round's advance then applies to the loaded set.
The previous set is freed, and the loader clears its word 7. Every epoch
load writes a LOG record of kind 3 with the new set's index, and the next
round waits until that record has been taken by the recorder.

The schedule port is given, in order of priority, to the clearing of a freed
set's word 7, the words of a fetch, a poll and a ring access. A read returns
3 cycles after its port cycle. A ring access therefore waits at most for
``LANDERS`` clears and the 7 words of a fetch, and is answered within
``LANDERS + 11`` core cycles (15 at four landers, 17 at six).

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
the 256th is written, the buffers swap, the block-end signal goes to the
context, the transform starts on the full buffer and the next lander fills
the other buffer.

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
gains and offer 1 each), which leaves 5 cycles against the limit. The
hardware measures the largest count (``UPDATE_LATENCY_MAX``).

4.2  Update offset
------------------

The new coefficients take effect at a fixed count D of the lander's
advances after the block end, ``UPDATE_DELAY`` = 140, and not after a fixed
number of cycles. Input samples arrive asynchronously every 16.625 core
cycles, so a cycle count would land one sample earlier or later from block
to block.

D must exceed the number of advances that can fall between the block end
and the pending-set write. That window is at most 2,230 core cycles: 2,200
for the transform, 28 for the update and 2 for the buffer switch and the
block-end hand-off. With both clocks 100 ppm apart in the worst direction an
input arrives every 16.6234 core cycles at the fastest, so at most
floor(2230 / 16.6234) + 1 = 135 advances fall inside the window. One more is
allowed for a word that waits behind a late synchroniser edge and pops with
the next, which gives 136. The smallest safe D is therefore 137, and
D = 140 leaves 3 advances (about 50 core cycles) of margin. The reference
model prints this derivation (``model/olr_model.py --derive``).

The derivation holds with the limits. With the RTL figures the window is
about 2,130 cycles (2,104 for the transform, 23 for the update and the
hand-off), and even at the 16-cycle minimum spacing of rounds, while the
context catches up after a stall, at most floor(2130 / 16) + 1 = 134
advances fit, so D = 140 holds in that case too.

The count is tied to the sample and not to the arrival time. The block end
reaches the context at most 16 + 2L core cycles after the start of the round
that produced lander L's last block sample, and the lander's next advance
comes no sooner than 3 + 2L cycles after the start of the following round,
which is at least 16 cycles later. The first counted advance is therefore
always that of the next input sample, and the D-th advance is that of the
input sample D after it.

D and the input sample index of application are written in the LOG record
of every applied update, so the ground applies the update at the same
sample.

4.3  Application and cancellation
---------------------------------

A block end opens the update window of its lander, which counts that
lander's advances. Block ends are 8,192 input samples apart and a window
lasts D advances, so one window and one pending set serve all landers. The
estimator writes corr1, corr2 and the residual into the pending set. In the
round of the lander's D-th advance after the block end, the pending update
is added right after that advance (``d1 += corr1``, ``d2 += corr2``), so the
slot of the next input sample is the first to carry the new d1 to the NCO.
A LOG record of kind 0 is written with the offset (D), the residual and the
input sample index of the round of the D-th advance.

If no update is pending at the D-th advance, nothing is applied and the
late-update flag is set. This also happens when the update was not offered
because closed loop is disabled or the update was skipped. An update that
arrives after its window has closed this way is written as a LOG record of
kind 1 with offset D. An update for a lander with no window open is written
as kind 1 with offset 255.

If the lander has an epoch load between its block end and the D-th advance,
the window closes and the pending update is cancelled (R2-5). A LOG record
of kind 1 is written with the advances counted up to the cancellation and
the index of the epoch sample, at once or when the update arrives. The
correction was estimated against the old set and is never added to the new
one.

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
lander is written as a SAMPLE record into the filling half of the snapshot
ping-pong (two SRAMs of 256 records). A full half is queued and drained to
the record stream while the other fills. Clearing the record enable closes
the filling half at its current length, and it is drained like a full one.

At four landers the samples arrive at 1.0 million records per second, which
is 0.75% of the stream's capacity of one record per core cycle.

While ``rec_ready`` is low nothing drains. No sample is lost while
``rec_ready`` stays low for up to 250 sample periods of the aggregate rate,
which is 1.0 ms / ``LANDERS`` (250 µs at four landers, 167 µs at six).
This is one half, less the samples that can arrive while the previous half
still drains (at most 3, because a half drains in about 2 µs) and the
bunching of the landers' outputs. When both halves are empty at the fall of
``rec_ready``, up to 512 records (about 0.5 ms at four landers) are absorbed.

5.2  Overflow
-------------

A sample that finds no free half is lost. Lost samples are counted into one
OVERFLOW record, holding the lander and lander output index of the first
lost sample and the number lost, which is written to the log once a half is
free again. Losses after that start a new record. ``OVERFLOW_COUNT`` counts
all lost samples.

5.3  Update log
---------------

Update, cancellation, skipped and epoch records, GAP records and OVERFLOW
records go into the log SRAM (256 records), used as a circular buffer. Log
records are drained ahead of snapshot records. Without drain the log fills
in about 262 ms at one update per block.

Every update reserves two log entries before it is sent to the context: one
for its own record and one for an epoch record that may cancel it. An
update is therefore never applied without its record. The reservation is
granted only while the entries written and reserved together total at most
252, which keeps two entries of headroom for a reservation made in the
cycle after the grant was seen. Context records (kinds 0, 1 and 3) may use reserved entries. GAP,
skipped and OVERFLOW records use only unreserved entries.

A context record waits in the recorder while the log is full. The next
round waits for every epoch record, so an epoch load with the log full stops
the rounds until the stream drains, and input samples that overflow the FIFO
meanwhile are reported by a GAP record. This can only happen after
``rec_ready`` has been low for about 260 ms.

5.4  Skipped updates
--------------------

With closed loop enabled (CONTROL bit 9) and no reservation possible, the
update is not sent, the model runs open-loop and the lander's skipped count
increments. When space frees, one LOG record of kind 2 is written per lander
with its count. ``SKIPPED_COUNT`` counts all skipped updates. With closed
loop disabled no update is offered and none is counted as skipped.

5.5  Log write order
--------------------

When several log records are ready in one cycle they are written in the
order context record, GAP record, skipped record, OVERFLOW record. The log
SRAM is written before it is read in the same cycle.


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
request and acknowledge through three-stage synchronisers. Address, data
and the write flag are held with the request until the acknowledge. In the
worst case the core answers within ``LANDERS + 21`` core cycles: 4 for the
request synchroniser, 4 to confirm that the request stays, 1 to issue, up
to ``LANDERS + 11`` for the schedule port (section 3.4) and 1 to raise the
acknowledge. At four landers this is 25 cycles (188 ns), under 4 ring
cycles, and the node has the result at most 9 ring cycles after it raised
the request. A read needs it 11 cycles after the request and a write 10, so
the status is known when the status byte leaves. At six landers the worst
case is 27 cycles (203 ns), which can move the result to the 10th ring
cycle and leaves no margin for a write.

6.2  Registers and tables
-------------------------

The register file on ``clk_core`` holds the control, gain and status
registers and gives ring access to the schedule and sine SRAMs. The map is
in *olr interface*, section 5.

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
the core OCC's first, as written in the RTL. Chains 0 to 30 hold the design's
flops, stitched by location after the first global placement, which gives
room for 11,160 flops at the planned length and 12,400 at the limit.
``scan_en`` gets a buffer tree.

7.3  Crossings in test mode
---------------------------

In the test modes each side of the sample FIFO runs alone, without the
restart handshake, so that a capture pattern in one domain needs nothing
from the other. The reset synchronisers are bypassed.


8  Floorplan
============

8.1  Outline
------------

Starting utilization is the area of the netlist that enters the floorplan
(synthesized cells before the scan swap, plus macros) over the core area,
and the core is sized so that it reads 52%. The core area is fixed from the
synthesized area at RTL freeze. Until then the plan estimate for four
landers is used.

=================================  ===================
Quantity                           Plan estimate
=================================  ===================
Standard cells                     0.63 mm²
Macros                             0.592 mm²
Core area at 52%                   2.35 mm²
Core, 3:2                          1,880 × 1,250 µm
Final utilization                  about 62%
=================================  ===================

The core area is (0.63 + 0.592) mm² / 0.52 = 2.35 mm², and a 3:2 rectangle
of that area is 1,878 µm wide and 1,252 µm high. Scan flops, clock trees and
repair then bring the utilization from 52% to about 62%.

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
u_snap_ram0, 1     RM_IHPSG13_1P_256x64_c2_bm_bist     784.48 × 118.78    snapshot ping-pong
u_log_ram          RM_IHPSG13_1P_256x64_c2_bm_bist     784.48 × 118.78    update log
=================  ==================================  =================  ===========================

The macros take 592,400 µm². They are placed along the north, east and
south edges with their pins facing the logic, by rules that hold for a core
width of 1,850 to 2,000 µm. Positions are from the core's south-west corner.

=================  ===========  ==========================================
Macro              Orientation  Placement
=================  ===========  ==========================================
u_fft_buf1         R0           north edge, x from 300 µm
u_fft_buf0         R0           below u_fft_buf1, 60 µm channel
u_log_ram          R0           north-east corner
u_snap_ram1        R0           below u_log_ram, 60 µm channel
u_snap_ram0        R0           below u_snap_ram1, 60 µm channel
u_sincos_ram       MX           south edge, x from 400 µm
u_sched_ram        MX           south edge, 60 µm east of u_sincos_ram
=================  ===========  ==========================================

At a core width of 1,880 µm the north row leaves 93 µm between u_fft_buf1
(ending at 1,003 µm) and u_log_ram (starting at 1,096 µm), and the south
row leaves 407 µm east of u_sched_ram (ending at 1,473 µm). At 1,850 µm the
north gap is 63 µm, still above the 60 µm channel. The north stack takes
334 µm and the east stack 476 µm from the top edge, and the south row
119 µm, so the free band at the east is 657 µm high. The channels between
stacked macros hold the output registers of the macro above and are
otherwise kept for routing. The flow places a 10 µm keep-out around each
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
u_sincos_ram and the 407 µm east of u_sched_ram. Signals route on Metal1 to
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

8.5  Power grid
---------------

The grid uses Metal5 horizontal straps and TopMetal1 vertical straps, with
the block supply pins on TopMetal1. TopMetal2 is left to the chip. The SRAM
supply pins (Metal4, vertical) are crossed by Metal5 straps. The static IR
drop limit is 3% per rail, within the block, from its supply pins.


9  Budgets
==========

9.1  Clock budgets
------------------

The clock budget at the slow corner is as follows. The plan figures are
estimates, and no tree has been built yet.

=====================================================  ===============  ===========
Item                                                   Limit            Plan
=====================================================  ===============  ===========
Insertion delay, ``clk_core`` and ``clk_smp``, pin to
sink, OCC included, late derate                        2.7 ns           2.3 ns
Skew per domain in each mode, ``clk_shift`` over all
flops in shift mode                                    0.6 ns           0.4 ns
Register clock arrival on port paths                   mean ± 0.3 ns    local tree
Setup uncertainty                                      3% of period
Hold uncertainty                                       50 ps
=====================================================  ===============  ===========

The plan leaves 0.4 ns of insertion delay and 0.2 ns of skew in hand.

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
0.469 ns uncertainty, 7.0 ns input delay and 1.4 ns of delay cells. The
record stream leaves 7.518 - 0.226 - 3.7 = 3.59 ns inside the block for
clock arrival, register and wire to the east pins.

9.3  Internal paths
-------------------

Every SRAM read is registered in the first flop after the macro, with no
logic between. The macros' clock to output is 5.2 to 5.3 ns at the slow
corner, which leaves about 1.2 ns of the 7.518 ns period after the setup
uncertainty, the derate and the flop's setup (DR-14). The NCO loop (lander
select and 48-bit add) completes in one cycle. The estimator's divider
takes one quotient bit a cycle.

9.4  Margins
------------

The main derived margins are collected below. RTL figures are counted from
the RTL, and plan figures are estimates, since no synthesis, layout or
simulation run has been made yet.

===========================================  ==========  ===============  ========
Figure                                       Limit       Value            Source
===========================================  ==========  ===============  ========
Transform duration (cycles)                  2,200       2,104            RTL
Update latency (cycles)                      28          23               RTL
Update offset D (advances)                   137 min     140              model
Ring write result, four landers (cycles)     10          9                RTL
Resampler cycles a round, six landers        16          12               RTL
Insertion delay (ns)                         2.7         2.3              plan
Skew (ns)                                    0.6         0.4              plan
Flops per scan chain                         400         360              plan
Starting utilization                         52%         52%              plan
Static IR drop                               3%          to be measured
===========================================  ==========  ===============  ========
