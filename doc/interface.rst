==========================================
olr interface
==========================================

What is seen at the ports and registers of the receiver block ``olr`` in
release 1.1. Where release 1.0 behaves otherwise, the text names the release
of each behaviour. Arithmetic and internal behaviour are in *olr open-loop
recording receiver* (the specification), and timing budgets in its section 9.


1  Ports
========

Every port of the block is listed below. Widths are in bits, and data is
two's complement where it is signed.

====================  ====  =====  ================  ==========================================
Port                  Dir   Width  Clock             Function
====================  ====  =====  ================  ==========================================
``clk_core``          in    1                        core clock, 133 MHz
``clk_smp``           in    1                        ADC forwarded clock, 64 MHz
``clk_ring``          in    1                        register ring clock, 20 MHz
``clk_shift``         in    1                        scan clock, 25 MHz, test modes only
``rst_core_n``        in    1      asynchronous      core reset, active low
``rst_smp_n``         in    1      asynchronous      sample domain reset, active low
``rst_ring_n``        in    1      asynchronous      ring reset, active low
``adc_i``             in    12     ``clk_smp``       ADC in-phase sample, signed
``adc_q``             in    12     ``clk_smp``       ADC quadrature sample, signed
``rec_data``          out   64     ``clk_core``      record
``rec_valid``         out   1      ``clk_core``      record valid
``rec_ready``         in    1      ``clk_core``      record accepted by the formatter
``ring_in_data``      in    8      ``clk_ring``      ring byte from the previous node
``ring_in_valid``     in    1      ``clk_ring``      ring byte valid
``ring_out_data``     out   8      ``clk_ring``      ring byte to the next node
``ring_out_valid``    out   1      ``clk_ring``      ring byte valid
``test_mode``         in    1      static            selects the test clocks and reset bypass
``scan_en``           in    1      ``clk_shift``     scan shift enable
``scan_in``           in    32     ``clk_shift``     scan chain inputs
``scan_out``          out   32     ``clk_shift``     scan chain outputs
====================  ====  =====  ================  ==========================================

In test mode the ring ports are clocked by ``clk_shift``. Every output is
driven directly from a flop.


2  ADC input
============

``adc_i`` and ``adc_q`` are sampled on every rising edge of ``clk_smp`` while
``rst_smp_n`` is high. They are ignored during a sample domain reset. The
bus is source-synchronous with ``clk_smp`` and must be valid from 1.0 ns to
7.0 ns after the ``clk_smp`` edge at the pins.


3  Record stream
================

3.1  Handshake
--------------

A record is transferred in every ``clk_core`` cycle in which ``rec_valid``
and ``rec_ready`` are both high at the rising edge. The rules below hold at
every edge and are checked by assertions in the RTL.

- ``rec_valid`` and ``rec_data`` come from flops and do not depend on
  ``rec_ready`` in the same cycle.
- Once ``rec_valid`` is high it stays high, with ``rec_data`` unchanged,
  until the record is accepted.
- ``rec_ready`` may be high while ``rec_valid`` is low, and may be held low
  for any time. No sample is lost within the ready-low time of the
  specification, section 5.2 (670 µs at three landers, which the stall run
  holds with none lost). Beyond it samples can be lost, and every loss is
  reported by an OVERFLOW record.
- ``rec_valid`` falls with ``rst_core_n`` and is low during a core reset
  and in the first cycle after it. ``rec_ready`` is ignored during a core
  reset.
- Type ``00`` is never sent.

3.2  Order
----------

Log records (LOG and EVENT) are sent in the order they were written to the
log. Snapshot records (SAMPLE) are sent in the order the samples arrived.
Log records overtake snapshot records: a log record is sent after at most
six snapshot records (seven with the 2,048-word store) that were already
read from the SRAM when it was written. While recording stays enabled,
the SAMPLE records of one lander carry consecutive lander output indices,
except where an OVERFLOW record reports a loss.

3.3  Record formats
-------------------

Every record is 64 bits, with its type in bits 63 to 62.

=======  ======  ==============================================================
Type     Name    Use
=======  ======  ==============================================================
``01``   SAMPLE  one decimated sample of one lander
``10``   LOG     model update, cancellation, skipped updates, epoch load
``11``   EVENT   input gap or lost snapshot samples
``00``           never sent
=======  ======  ==============================================================

The SAMPLE record has the fields below.

=========  ====================================================================
Bits       Field
=========  ====================================================================
63:62      ``01``
61:59      lander
58:32      lander output index, bits 26:0 (counts that lander's outputs from 0)
31:16      I, 16 bit signed
15:0       Q, 16 bit signed
=========  ====================================================================

The LOG record has the fields below. Its kind is in bits 58 to 56.

==========  ===================  ===================  ===============  ===============
Bits        Kind 0, update       Kind 1, cancelled    Kind 2, skipped  Kind 3, epoch
==========  ===================  ===================  ===============  ===============
63:62       ``10``               ``10``               ``10``           ``10``
61:59       lander               lander               lander           lander
58:56       0                    1                    2                3
55:48       advances from        advances counted     0                set index
            block end (D)        (see below)
47:32       residual r[17:2]     residual r[17:2]     skipped count    0
31:0        input sample index   input sample index   0                input sample
            of application       (see below)                           index of load
==========  ===================  ===================  ===============  ===============

The residual field holds bits 17 to 2 of ``r``, which is in bins with 8
fraction bits (LSB 1/256 bin, 3.8 Hz at 250 ksps). Let n be the input
sample index of the block's last sample. An update (kind 0) is added right
after the lander's advance for the input sample whose index is given, which
is n + D (D = 140) unless an input gap skipped that sample, and the next
input sample is the first to carry the new d1 to the NCO. The offset is the
measured count of the lander's advances since sample n. It equals D without
an input gap and is below D when a gap fell inside the window.

A cancelled update (kind 1) carries one of three offsets. An epoch load of
the lander after sample n, up to and including sample n + D, gives the
advances counted before the epoch sample and the index of the epoch
sample. An update that arrived after its application point gives the
offset and index of that point, and sets the late-update flag. An update
for a lander with no open window gives 255 and the index of the current
round.

An epoch record (kind 3) gives the set just loaded and the index of the
first sample of the epoch, which is processed with the loaded phase and
frequency. Epoch records are best effort. Each lander keeps only its newest
one waiting, and they take only unreserved log space, so a load can go
unrecorded while the stream is held off for long. ``EPOCH_STATUS`` counts
every load.

The EVENT record has a sub-type in bits 61 to 58. A GAP record (sub-type
0) has the fields below.

=========  ===============================================================
Bits       Field
=========  ===============================================================
63:62      ``11``
61:58      0
57:56      0
55:32      missing input samples, 24 bits, saturating
31:0       input sample index of the first missing sample
=========  ===============================================================

The index of the first sample after the gap is the sum of the two fields.
An OVERFLOW record (sub-type 1) has the fields below.

=========  ===============================================================
Bits       Field
=========  ===============================================================
63:62      ``11``
61:58      1
57:55      lander of the first lost sample
54:32      lost samples, 23 bits, saturating
31:0       lander output index of the first lost sample
=========  ===============================================================

No GAP record is written for the first tag word after a core reset.


4  Register ring
================

4.1  Packets
------------

A packet is 11 consecutive bytes with ``ring_in_valid`` high. A new packet
may follow in the next cycle. The node counts bytes from the first valid byte
after ``ring_in_valid`` was low, modulo 11.

=====  ================================================================
Byte   Content
=====  ================================================================
0      command: bit 7 is 1 for a write, 0 for a read, bits 6:0 are 0
1      node address (this node: ``NODE_ADDRESS`` = 0x01)
2      register address, bits 15:8
3      register address, bits 7:0
4..9   data bits 47:0, least significant byte first
10     status: sent as 0x00 by the master
=====  ================================================================

The status byte takes the values below.

=======  ========  =============================================================
Value    Name      Meaning
=======  ========  =============================================================
0x00     none      not yet answered, set by the master
0x01     done      executed, and for a read bytes 4 to 9 hold the data
0x02     busy      not executed because the node was busy, the master repeats it
0x03     error     not executed, or refused by the core
=======  ========  =============================================================

4.2  Timing
-----------

Every byte, with its valid bit, leaves on ``ring_out_data`` and
``ring_out_valid`` exactly 12 ring cycles after it arrived, whether or not it
is replaced. A packet belongs to this node when byte 1 equals
``NODE_ADDRESS``. The access point is byte 3 for a read and byte 10 for a
write, and the request is issued in the ring cycle after it. A read is
issued before its status byte is seen. A write is issued only when its
status byte arrives as 0x00. Busy and the core's readiness are decided at
the access point.

For a packet of this node with status 0x00, the node replaces the status
byte, and bytes 4 to 9 with the read data, least significant byte first,
only for a read answered done. Bytes 0 to 3 are never changed. Packets for
other nodes and packets with a non-zero status pass unchanged. A read packet
with a non-zero status still executes its read, which has no side effect,
and occupies the node for its handshake.

The core answers within 26 core cycles of the request (196 ns at 133 MHz,
173 ns at 150 MHz), and the node has the result 8 ring cycles after the
request, 3 cycles before a read needs it and 2 before a write does. A request with no acknowledge by then
(ring cycle 10 after a write is issued, 11 after a read) is dropped and
answered error. The core then never executes it.

4.3  Outcomes
-------------

The status of a packet for this node is decided in the order below. The
first line that applies gives the outcome. An access is answered done if
and only if it was executed, and error means that it was not executed.

======================================================  ============  ===============
Condition                                               Status        Executed
======================================================  ============  ===============
Command bits 6:0 not zero                               0x03 error    no
Previous access still in its handshake                  0x02 busy     no
Core in reset, or less than 31 core cycles after it,    0x03 error    no
as seen by the node at the access point
Address not mapped, or a write to a read-only address   0x03 error    no
Schedule write to a set fetched, copied, active or      0x03 error    no
waiting for its word 7 clear
Schedule access during the scrub after a core reset     0x03 error    no
Core reset before the core executes the request         0x03 error    no
Core reset after the core has executed the request      0x01 done     yes
Otherwise                                               0x01 done     yes
======================================================  ============  ===============

The acknowledge and its status are held by the ring half of the crossing,
which only a ring reset clears, so an access that the core has executed is
answered done even when a core reset follows at once. After a core reset
the core takes no request until it has seen the node's request low, so a
request caught by the reset is never executed and the node's deadline
answer of error is true. A register write and its acknowledge take the
same ``clk_core`` edge, and so do a table write (SCHEDULE or SINCOS) and its
SRAM write, so a core reset stops both or neither.

STATUS is a read-only address in release 1.0 only. From release 1.1 a
write to STATUS therefore passes the line of read-only addresses and is
answered done and executed unless another line applies. A STATUS write
during a core reset or within the 31 core cycles after it is answered error
and not executed, as for every register.

The resets run of the top testbench applies core reset pulses across ring
accesses and checks these outcomes.

A ring reset during an access drops it if the core has not yet executed
it, taken or not, and lets an access that is executing complete with its
status lost. A packet cut short by
``ring_in_valid`` falling passes on as received. A read cut after byte 3
may still be executed, and a write is executed only when its byte 10
arrives.

4.4  Busy window
----------------

The node is busy from one access point until its handshake has completed,
which takes at most 14 ring cycles. A packet answered error for its command
bits, or because the core was not ready, issues no request and does not
occupy the node. An unmapped or read-only write does occupy it. A packet
whose access point comes at least 15 ring cycles after the previous access
point of this node is never busy. One that comes within 4 cycles, while
the request is still raised, is always busy, and between these either
outcome is correct. With packets sent back to back, the pairs behave as
follows.

=================  ===============================  ==============================
First, then        Access points apart (cycles)     Second packet
=================  ===============================  ==============================
write, write       11                               done or busy
read, read         11                               done or busy
write, read        4                                busy
read, write        18                               done
=================  ===============================  ==============================

A master that leaves 4 idle ring cycles between packets is never answered
busy, except for a read after a write, which needs 11.


5  Register map
===============

Addresses are 16-bit word addresses. Registers use bits 31 to 0 of the
48-bit data field, read bits 47 to 32 as 0 and ignore them on a write.
Unused register bits read as 0. Every address not listed gives the error
status. Read-only registers give the error status on a write, and nothing
changes. The map is that of release 1.1, which differs from release 1.0 in
ID and STATUS only.

================  ===================  ======  ==============================================
Address           Name                 Access  Content
================  ===================  ======  ==============================================
0x0000            ID                   RO      0x4F4C5202 from release 1.1,
                                               0x4F4C5201 in release 1.0,
                                               0x4F4C5203 with the 2,048-word store
0x0001            CONFIG               RO      [3:0] LANDERS (3), [15:8] D (140),
                                               [23:16] SETS_PER_LANDER (10),
                                               reads 0x000A8C03
0x0002            CONTROL              RW      [8] record enable, [9] update enable,
                                               reset 0
0x0003            GAINS                RW      [4:0] gain1 shift (reset 4),
                                               [12:8] gain2 shift (reset 12)
0x0004            STATUS               RW1C    [0] late update, [1] late epoch, [2] slip,
                                               write 1 to clear from release 1.1,
                                               RO in release 1.0
0x0005            INPUT_INDEX          RO      current input sample index
0x0006            GAP_COUNT            RO      missing input samples, saturating
0x0007            OVERFLOW_COUNT       RO      lost snapshot samples, saturating
0x0008            SKIPPED_COUNT        RO      skipped updates, saturating
0x0009            FFT_CYCLES_MAX       RO      largest transform duration, core cycles,
                                               reset 0
0x000A            UPDATE_LATENCY_MAX   RO      largest update latency, core cycles,
                                               reset 0, a skipped update is not counted
0x0010 + L        EPOCH_STATUS[L]      RO      [4:0] active set, [31:8] load count
0x0020 + L        UPDATE_COUNT[L]      RO      updates applied to lander L
0x1000..0x10FF    SCHEDULE[w]          RW      48-bit schedule word w
0x2000..0x20FF    SINCOS[a]            RW      [31:16] cos, [15:0] sin of 2πa/256
================  ===================  ======  ==============================================

RW1C marks a register whose bits are cleared by a write of 1.

``L`` runs from 0 to ``LANDERS - 1``, and higher lander addresses give the
error status. Before its first epoch, a lander's EPOCH_STATUS shows its
first set and a load count of 0.

The STATUS flags are set as follows. Late update is set only when an
update arrives after its application point. An application point with no
update pending (closed loop off, or the update skipped) does not set it.
Late epoch is set when an epoch starts at a sample strictly past
its start index. Slip is set when the resampler position of an active
lander is negative at an output slot. A flag stays set until it is
cleared. A core reset clears every flag. In release 1.0 nothing else does,
and a write to STATUS is answered error, so the host can clear a flag only
by a core reset, which also scrubs the schedule (section 6). From release
1.1 a write to STATUS is answered done and clears each flag whose data bit
is 1, and the flags whose bit is 0 are kept. Bits 31:3 are ignored, and a
write of 0 changes nothing. The host then needs no core reset to clear a
flag. Reads of STATUS are the same in both releases.

Every register except the SRAM contents is reset by ``rst_core_n`` and kept
through ``rst_ring_n``. A register read returns its value in one core cycle
of the access.

A write to CONTROL or GAINS, and from release 1.1 to STATUS, takes effect
in one core cycle. A new gain applies from the next update computed. Clearing the record enable stops
the snapshot intake, and the records already stored are still drained. Clearing the update enable
stops further updates. One already in the pending set is still applied.


6  Schedule and table words
===========================

Set ``s`` (0 to 31) occupies schedule words ``8s`` to ``8s + 7``. Lander L
owns sets ``L * SETS_PER_LANDER`` to ``L * SETS_PER_LANDER +
SETS_PER_LANDER - 1`` and uses them in order, cyclically. At three landers
``SETS_PER_LANDER`` is 10, so lander L owns sets ``10L`` to ``10L + 9`` and
sets 30 and 31 are unused.

======  ===============================================================
Word    Content
======  ===============================================================
0       epoch start, input sample index [31:0], bits 47:32 zero
1       phase [47:0], LSB 2^-48 cycle, loaded into the NCO phase
2       d1, signed, LSB 2^-48 cycle/sample
3       d2, signed, LSB 2^-80 cycle/sample²
4       d3, signed, LSB 2^-96 cycle/sample³
5       delay fraction [31:0], LSB 2^-32 sample, bits 47:32 zero
6       delay rate, signed, LSB 2^-48 sample/sample
7       valid word: bits 47:40 = 0xA5 marks the set valid
======  ===============================================================

The host writes words 0 to 6 and then word 7. The set becomes eligible when
word 7 holds the valid mark. When a lander loads its next set, the loader
writes word 7 of the set it leaves to 0. A ring write to any word of a set
that is active, in a shadow (being fetched or copied) or waiting for that
clear is refused with the error status and changes nothing. Reads are never
refused. To rewrite a set that is valid but not yet fetched, the host writes
its word 7 to 0 first, because the loader may fetch a valid set at any time.
If that write is answered done, the set is not loaded until its word 7 holds
the valid mark again. If it is answered error, the set was already being
fetched and loads.
The epoch start must lie less than 2^31 input samples ahead of
``INPUT_INDEX``. A start already passed is loaded at the next sample and
sets the late-epoch flag.

After every core reset, at power-up too, the block writes 0 to word 7 of
all 32 sets in its first 32 core cycles, so no set is valid until the host
writes one. A core reset alone therefore invalidates the whole schedule,
and the host must load it again, with epoch starts relative to the new
``INPUT_INDEX``. A ring access to the schedule during these 32 cycles is
answered with the error status. Words 0 to 6 and the sine table are not
cleared.

The sine table word ``a`` holds ``{cos, sin}`` of 2πa/256, each 16 bits
signed with 1.0 as 32767. The table is written over the ring and is read
by the NCO for every lander slot. Bits 47:32 of a SINCOS word read as 0 and
are ignored on a write.


7  Requests on one resource
===========================

Where two requests can meet on one address or resource, the outcome is
fixed as below, or the order is free where the table says so.

=================================  ============================================  =========================================
Resource                           Requests                                      Outcome
=================================  ============================================  =========================================
Lander context                     epoch load and update application             epoch load, update cancelled (LOG kind 1)
Lander context                     epoch load and advance                        loaded set replaces the state, then
                                                                                 is advanced
Lander context                     update application and advance                advance first, then the update
Lander context                     update arrival and its application advance    the arriving update is applied
Update window                      epoch load after the block's last sample,     update cancelled (LOG kind 1)
                                   up to and including sample n + D
Schedule SRAM                      scrub, word 7 clear, fetch, poll and ring     in that order, ring answered within
                                   access                                        ``LANDERS + 11`` core cycles, error
                                                                                 during the scrub
Schedule set                       ring write and fetch, copy or use of the set  ring write refused, error status
Sine SRAM                          NCO slot and ring access                      NCO first, ring takes a free cycle
FFT buffer                         two ports on one address                      never issued
Snapshot SRAM                      sample write and drain read on one macro      read first, write held one cycle
Log SRAM                           record write and drain read                   write first
Log space                          update records and other records              kinds 0 and 1 may use reserved
                                                                                 entries, epoch, GAP, skipped and
                                                                                 OVERFLOW records only unreserved ones
Context log requests               update record and epoch records               update first, then epochs from the
                                                                                 lowest lander, when requested in one
                                                                                 cycle. The order of the records of
                                                                                 one round is otherwise free.
Epoch records of one lander        a new load while the last record waits        the newer record replaces it
Log writes                         several records ready                         context, GAP, skipped, OVERFLOW
Record stream                      log record and snapshot record                log record first
Ring node                          new packet during an access                   busy, new packet not executed
Control registers                  ring write and hardware use                   free, the write takes effect next cycle
STATUS flag (release 1.1)          flag event and a STATUS write that clears     the event wins and the flag stays set,
                                   that flag, in one core cycle                  so no event is lost
=================================  ============================================  =========================================


8  Ports during and after reset
===============================

No port accepts a transfer while the logic behind it is in reset. The ports
behave as follows during each reset and in the first cycle after it.

================  ==============================  =============================================
Reset             During the reset                First cycle after release
================  ==============================  =============================================
``rst_smp_n``     ADC bus ignored                 ADC bus sampled, data reaches the core after
                                                  the FIFO restart and a GAP record
``rst_core_n``    ``rec_valid`` low, every ring   ``rec_valid`` low, ring accesses answered
                  access answered error           error for 31 more core cycles
``rst_ring_n``    ``ring_out_valid`` low, ring    ring bytes accepted, first packet decoded
                  bytes dropped                   from its byte 0, accesses answered error
                                                  until the node sees the core ready again
                                                  (two ring cycles)
================  ==============================  =============================================

The reset synchronisers release two cycles of the domain's clock after the
pin rises, and the core reset three, so "first cycle after release" counts
from the synchroniser output. A ring packet whose first byte arrives in the first ring cycle after
``rst_ring_n`` is released is decoded normally.


9  Test ports
=============

``test_mode`` is static during a test. With ``test_mode`` high the reset
synchronisers are bypassed and the tester holds the reset pins high.
``scan_en`` high selects shift. The capture protocol, with the times that
the tester must keep, is in the specification, section 2.5. Chain 31 holds
the two capture-enable bits. ``scan_in[31]`` drives the ``clk_core`` OCC's
bit, which drives the ``clk_smp`` OCC's bit, which drives ``scan_out[31]``.
The capture run of the top testbench shifts it in this order at the ports.
In a capture pattern the ports of the domain under test act on its capture
pulses as in func mode, so a ``clk_core`` pattern with ``rec_valid`` and
``rec_ready`` high transfers one record on each of its two pulses.


10  Latency at the two grades
=============================

Releases 3.0 and 4.0 are each one layout sold at two grades, with
``clk_core`` at 133 MHz (7.518 ns) or 150 MHz (6.667 ns). Every latency of
this document counted in core cycles keeps its count at both grades and in
both releases, so the ports behave as in release 2.0 apart from the time
that a count lasts. The table gives those
times. Counts in ring or sample cycles do not depend on the grade.

=================================================  ============  ==========  ==========
Latency                                            Core cycles   133 MHz     150 MHz
=================================================  ============  ==========  ==========
Core answer to a ring request (section 4.2)        26            195.5 ns    173.3 ns
Ring accesses answered error after a core reset    31            233.1 ns    206.7 ns
Schedule sets cleared after a core reset           32            240.6 ns    213.3 ns
Schedule SRAM ring access (``LANDERS`` + 11)       14            105.3 ns    93.3 ns
Model update, last bin to the offer                23            172.9 ns    153.3 ns
Model update, last bin to the pending-set write    24            180.4 ns    160.0 ns
Transform of one block (``FFT_CYCLES_MAX``)        2,104         15.82 µs    14.03 µs
=================================================  ============  ==========  ==========

The record stream takes one record per core cycle at most, so its peak
rate is 133 or 150 Mrecords/s. The sustained rate that the landers make
does not depend on the grade.
