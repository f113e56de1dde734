.. ===========================================================================
.. interface.rst : ports, registers and behaviour of Hollowware-LSC
.. ===========================================================================

===========================================
Hollowware-LSC interface specification
===========================================

1. Function
===========

Hollowware-LSC receives every response of four target channels twice, once
over NoC plane A and once over plane B, and delivers one checked response per
transaction on the voted output of the same channel. Each channel is handled
by one ``channel_slice``. The shared top holds the plane fences, the event
counters, the mismatch log and the register port.

A response is a 176-bit flit. In normal operation both copies of a
transaction arrive within the alignment window, both carry a good CRC and
both are equal, and the voted flit leaves 7 cycles after the later copy was
on the west pins. This document gives every rule that verification needs.
The rules for special cases are numbered (R1, R2, ...) so that tests can name
them.

2. Ports
========

2.1 Top level
-------------

The top-level ports of ``hollowware`` are listed below. Channel ``c`` uses bit
``c`` of each 4-bit vector and bits ``[176c+175:176c]`` of each flit vector.
All ports except the register port and ``reg_clk``/``reg_rst_n`` are
synchronous to ``core_clk``.

========================  =====  =====  ==========  ==========================================
Port                      Dir    Width  Edge        Description
========================  =====  =====  ==========  ==========================================
``core_clk``              in     1      south       core clock, 943 ps
``core_rst_n``            in     1      south       core reset, active low
``reg_clk``               in     1      south       register-port clock, 10 ns, asynchronous
``reg_rst_n``             in     1      south       register-port reset, active low
``plane_a_valid``         in     4      west        plane A flit valid, per channel
``plane_a_flit``          in     704    west        plane A flits
``plane_a_ready``         out    4      west        plane A ready, registered
``plane_b_valid``         in     4      west        plane B flit valid, per channel
``plane_b_flit``          in     704    west        plane B flits
``plane_b_ready``         out    4      west        plane B ready, registered
``voted_valid``           out    4      east        voted flit valid, per channel
``voted_flit``            out    704    east        voted flits
``voted_ready``           in     4      east        voted flit ready, per channel
``fence_a``               out    1      north       plane A is fenced
``fence_b``               out    1      north       plane B is fenced
``fault_fatal``           out    1      north       two good copies differed (sticky)
``fault_late``            out    1      north       a late threshold fenced a plane (sticky)
``fault_crc``             out    1      north       a CRC threshold fenced a plane (sticky)
``fault_owed``            out    1      north       an owed list overflowed (sticky)
``reg_req``               in     1      south       register request
``reg_write``             in     1      south       1 for a write
``reg_addr``              in     8      south       word address
``reg_wdata``             in     32     south       write data
``reg_ack``               out    1      south       register acknowledge
``reg_rdata``             out    32     south       read data, valid while ``reg_ack`` is high
``scan_enable``           in     1      south       scan shift enable
``scan_mode``             in     1      south       scan test mode
``scan_in``               in     10     south       scan chain inputs
``scan_out``              out    10     south       scan chain outputs
========================  =====  =====  ==========  ==========================================

Scan chains 2c and 2c+1 run through slice ``c``; chains 8 and 9 hold the
top's own registers. In the RTL the scan outputs are driven low; the chains
are stitched after placement.

2.2 Channel slice
-----------------

The ports of ``channel_slice`` are listed below. All are synchronous to
``core_clk``. The top drives every input from a register and registers every
output.

=========================  =====  =====  ==================================================
Port                       Dir    Width  Description
=========================  =====  =====  ==================================================
``core_clk``               in     1      core clock
``core_rst_n``             in     1      synchronous reset from the top's reset synchronizer
``plane_a_valid``          in     1      flit valid from the top's west register
``plane_a_flit``           in     176    flit from the top's west register
``plane_a_ready``          out    1      ready, registered in the slice
``plane_b_valid``          in     1      as plane A
``plane_b_flit``           in     176    as plane A
``plane_b_ready``          out    1      as plane A
``voted_valid``            out    1      voted flit valid, registered
``voted_flit``             out    176    voted flit, registered
``voted_ready``            in     1      room in the top's east buffer, registered in the top
``fence_a``                in     1      plane A fenced, registered in the slice
``fence_b``                in     1      plane B fenced, registered in the slice
``window``                 in     8      alignment window in cycles, registered in the slice
``event_late_a``           out    1      lone send with plane A missing, counted late
``event_late_b``           out    1      as above for plane B
``event_crc_a``            out    1      plane A copy dropped by R4, or a bad store read
``event_crc_b``            out    1      as above for plane B
``event_stale_a``          out    1      plane A copy dropped as stale
``event_stale_b``          out    1      as above for plane B
``event_lost_a``           out    1      owed plane A record retired as lost
``event_lost_b``           out    1      as above for plane B
``event_fenced_a``         out    1      plane A copy discarded under a fence
``event_fenced_b``         out    1      as above for plane B
``event_owed_full_a``      out    1      plane A owed list full at a lone send
``event_owed_full_b``      out    1      as above for plane B
``event_divergence``       out    1      two CRC-good copies differed
``event_log_drop``         out    1      a mismatch record was dropped
``log_valid``              out    1      log beat valid
``log_data``               out    64     log beat
``log_ready``              in     1      log beat accepted, from a top register
``scan_enable``            in     1      scan shift enable
``scan_mode``              in     1      scan test mode
``scan_in``                in     2      scan chain inputs
``scan_out``               out    2      scan chain outputs
=========================  =====  =====  ==================================================

Every ``event_*`` output is a registered one-cycle pulse per event. When two
events of one name occur in one cycle (a discard at the skid entry and one at
S1, or a bad head and a bad store read), the second pulse follows in a later
cycle. No pulse is lost, however many such cycles follow each other.

3. Flit and CRC-32
==================

A flit has the fields below.

==========  ===========  ===================================================
Bits        Field        Use
==========  ===========  ===================================================
[127:0]     data         payload, compared but not interpreted
[143:128]   header       compared; bits [133:128] are the tag
[175:144]   crc          CRC-32 over bits [143:0]
==========  ===========  ===================================================

The CRC is the IEEE 802.3 CRC-32 (polynomial 0x04C11DB7, reflected, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF). It is computed over 18 bytes, where
byte ``k`` is flit bits ``[8k+7:8k]``, and each byte enters least significant
bit first. Bit ``i`` of the result is flit bit ``144+i``. This is the value
that the usual ``crc32`` library function returns for those 18 bytes.

A copy is CRC-good when its crc field equals the CRC of its bits [143:0].

Worked example. With data 0x0123456789ABCDEF_FEDCBA9876543210 and header
0x1205 (tag 5), the CRC is 0x88CE9420, so the flit is
0x88CE9420_1205_0123456789ABCDEF_FEDCBA9876543210. With all 144 bits zero,
the CRC is 0x671BCF4D.

The signature of a copy is its crc field bits [15:0] (flit bits [159:144]).

4. Links
========

4.1 Plane inputs
----------------

Each plane link is valid/ready. A flit is transferred in every cycle in which
``plane_P_valid[c]`` and ``plane_P_ready[c]`` are both high at the pins. A
flit offered while ready is low is not transferred; the sender holds it.
``plane_P_ready`` is a register output. It is low during a core reset (section 11).

The block never drops a transferred flit at the port. Inside a slice each
plane has a four-entry skid. Three register stages lie between the slice's
ready decision and the skid (the slice's ready register, the top's west ready
register and the top's west data register), so the slice raises ready only
when the skid can take every flit that those stages may still deliver:

    ready_next = (occupancy_next + ready_q + ready_qq) <= 3

where ``occupancy_next`` counts the entries after this cycle's write and
read, ``ready_q`` is the slice's ready register and ``ready_qq`` the slice's
copy of the top's ready register. At full rate the occupancy is one and ready
stays high, so the rule costs no throughput. No register stage may be added
on a west link.

4.2 Voted outputs
-----------------

``voted_valid[c]``, ``voted_flit[c]`` and ``voted_ready[c]`` form a
valid/ready link. A flit is transferred in each cycle in which valid and
ready are both high at the pins. ``voted_flit`` is stable while valid is high
and ready is low. The top's east stage is a two-entry buffer, so a fall of
``voted_ready`` in any cycle loses and repeats nothing, and when the buffer is
empty the stage adds no cycle.

The voted flit is the CRC-good copy, bit for bit. Within one channel the
voted flits leave in the order in which the slice decides them (section 5).

4.3 Latency and throughput
--------------------------

With both planes aligned and ``voted_ready`` high, each slice delivers one
voted flit per cycle. The later copy of a pair is on the west pins in cycle 0
and the voted flit is on the east pins in cycle 7. The payload rate is
4 x 128 bits per cycle, 542.95 Gb/s at 943 ps.

5. Copy processing
==================

5.1 Pipeline
------------

Each slice processes copies in the stages below. Cycle numbers count from
the cycle in which the copy is on the west pins.

=====  ==========================  ===========================================
Edge   Register                    Work in the cycle before the edge
=====  ==========================  ===========================================
1      top west register           input buffer
2      skid entry                  CRC check, fence gate, tag decode
3      S1, store address           decision (section 5.2), store write, partner read
4      S2                          partner CRC, first half of the compare
5      S3                          compare reduction, outcome
6      slice output register       egress select
7      top east register           drives ``voted_flit``
=====  ==========================  ===========================================

Stage S1 is the decision point. In each cycle it takes at most one copy from
the head of each plane's skid and at most one expiry from the window timer,
and updates the per-tag state for all of them at once.

5.2 Per-tag state
-----------------

Each slice keeps, for each of its 48 tags (0 to 47, parameter ``TAGS``), the
state below. The header's tag field has six bits, so a flit can carry a tag
of 48 to 63. Such a tag is outside the range that the memory subsystem issues
and is handled by rule R4.

============  =============================================================
Field         Meaning
============  =============================================================
holder        none, A or B: the plane whose copy is held in its store
suspect       the held copy disagreed with an owed record (rule R9)
deadline      time-base value at which the held copy is due (section 6)
due           the held copy's window has ended
============  =============================================================

For each plane the slice also keeps an owed list of four records. A record
holds a tag and the signature of a copy that left alone while this plane's
copy was missing. Records are kept in the order in which they were made. Each
plane also has a CRC credit counter (0 to 3) that counts CRC-bad copies not
yet matched to a lone send.

5.3 Rules at the skid entry
---------------------------

R1. A copy that arrives while its plane is fenced is discarded at the skid
entry and counted (``event_fenced_P``). It takes no skid entry, so the link
keeps draining.

R2. The CRC of every copy is checked at the skid entry and stored with it.

5.4 Rules at S1
---------------

A copy at the head of a skid is handled by the first rule that applies, in
the order R3, R4, R6, R5, then R7 to R10. The owed check comes before the
partner-fence rule, so a late copy of an owed plane is dropped as stale even
after its partner plane has been fenced.

R3. Fence. A copy of a fenced plane is discarded (``event_fenced_P``).

R4. Bad CRC or tag out of range. A CRC-bad copy is dropped without touching
the tag state, because its tag cannot be trusted. It is counted
(``event_crc_P``) and adds one CRC credit to its plane (saturating at 3). A
CRC-good copy with a tag of 48 or above is dropped and counted in the same
way, but adds no credit, because its partner is expected to carry the same
tag and no lone send follows.

R5. Partner fenced. A CRC-good copy whose partner plane is fenced leaves
alone at once, without an owed record or a late event.

R6. Owed check. The oldest record in plane P's owed list with the copy's tag
is taken. If the signatures are equal, the copy is stale: it is dropped
(``event_stale_P``) and the record is removed. If they differ, the record is
removed as lost (``event_lost_P``) and the copy goes on to R7 to R10 with the
suspect mark. The owed check comes before the same-cycle compare.

R7. Same cycle. When the heads of both planes carry CRC-good copies of the
same tag in the same cycle, neither was dropped by R3 to R6 and neither plane
holds the tag, the two copies are compared directly (R8 outcomes). Neither is
written to a store. When a plane holds the tag, each head is handled alone:
the holder's head by R10 and the other head by R8.

R8. Second copy. When the other plane holds the tag, the copy is compared
with the held copy, which is read from the other plane's store, and the tag
becomes free. The outcomes are:

* both equal: the copy leaves as the voted flit;
* different: ``event_divergence``, both planes are fenced, nothing leaves,
  and a mismatch record of both copies is sent to the log;
* the held copy reads back with a bad CRC: the arriving copy leaves alone and
  ``event_crc_Q`` counts the held copy's plane Q.

R9. First copy. When the tag is free, the copy is written to its plane's
store, the tag becomes held by its plane, and the deadline is set (section
6). A copy that came from R6 with the suspect mark is held with it.

R10. Repeated copy. When the copy's own plane already holds the tag, the new
copy is dropped as stale (``event_stale_P``) and the held copy is kept. The
ordering assumption makes this case a fault of the sender.

5.5 Expiry
----------

R11. A held copy becomes due when its window ends (section 6) or at once
when its partner plane is fenced. A copy made due by a fence leaves as by R5,
without R13 or R14, even when the fence is released before it leaves. A
copy already due by its window when the fence comes keeps that reason. Held
copies of a fenced plane are discarded without an event, and the tag becomes
free.

R12. When a skid head is a CRC-good copy that reaches R8 as the partner of
any due copy, the partner wins: the pair is voted by R8 and the timer waits.
Otherwise the timer offers the due copy with the lowest tag. It is read from
its own plane's store and leaves alone, and the tag becomes free. A partner
head that R3 to R6 drop does not win. A copy that the timer reads back from
its store with a bad CRC does not leave, whether its window or a fence made it
due. ``event_crc_P`` counts its plane P, which gets no CRC credit, and R13 and
R14 apply as they would to a copy that leaves.

R13. A lone send by expiry, with the partner plane Q open, is counted as
follows. If Q has a CRC credit, one credit is used and nothing more happens,
because the missing copy is taken to be the CRC-bad one. Otherwise
``event_late_Q`` is counted and a record (tag, signature) is added to Q's
owed list. If that list is full, ``event_owed_full_Q`` is counted, no record
is made and plane Q is fenced.

R14. A suspect copy that becomes due by its window is not sent alone unless
its partner plane is fenced or its own plane has a CRC credit, which is then
used. A fenced partner plane comes first, and no credit is used then. Otherwise
``event_divergence`` is counted, both planes are fenced and nothing leaves,
because the copy differs from the copy that already left for the same tag.
No log record is made, since the other copy has already left. A suspect copy
that is sent alone is a lone send by expiry, and R13 applies to its partner
plane.

R15. The owed list and the CRC credits of a plane are cleared when the plane
is fenced.

5.6 Order of work in one cycle
------------------------------

S1 gives at most one output slot per cycle. When the timer has a due copy,
its lone send, or its divergence under R14, takes the slot and both skid
heads wait, except a head that is the due tag's partner (R12). Otherwise,
when both heads would produce an output for different tags, plane A's head
goes first, in every such cycle, and plane B's head waits. Heads whose rule
produces no output (R3, R4, R6 stale, R9, R10) do not wait for the slot.

While the egress buffer has no room for another output, both heads and the
timer wait, whatever rule they would follow. Letting first copies in while
their partners wait would let one plane run ahead onto reused tags. The
egress has places for five outputs: a four-entry buffer and the slice's
output register. Each use of the output slot takes a place at S1 and frees
it in the cycle in which its output leaves the slice, or at S3 when nothing
leaves, and S1 sees the places as they are at the start of the cycle. The
slice's ``voted_ready`` is high while the top's east buffer has its second
entry free.

All rules of one cycle read the state as it was at the start of that cycle:
a CRC credit added, or an owed record removed, by a head in one cycle counts
for the timer's lone send from the next cycle. When a head adds a CRC credit
to a plane in the cycle in which a lone send uses one of that plane's
credits, the count is unchanged.

6. Alignment window
===================

The window W is the ``WINDOW`` register (0 to 255). Each plane has a time
base that advances in every cycle in which the block does not hold that plane
back. A plane is held back in a cycle when its skid holds a copy that S1
does not take, and during the cycles in which a flit that the port refused could still be on
its way to S1: from a cycle in which the port's ready is low up to and
including the third cycle after ready is high again.

A copy held by plane P waits for plane Q and is aged on Q's time base. With
``x`` the value of Q's time base in the cycle in which the copy is written,
the copy becomes due at the end of the first cycle in which Q's time base
advances while its value is at least ``x + W - 1``. A copy therefore never
becomes due while Q is held back. It leaves alone at the earliest in the next
cycle. Without back-pressure, a partner that
reaches the west pins at most W cycles after the first copy is voted, and one
that arrives W+1 or more cycles after it is late.

W = 0: a first copy does not wait. A copy whose partner is not at S1 in the
same cycle leaves alone at once, as a lone send by expiry (R13). A suspect
copy follows R14.

A write of ``WINDOW`` applies to copies that are written from the third
cycle after the register write is executed. Held copies keep their deadlines.

7. Fences and faults
====================

The top keeps one fence for each plane. Both planes are fenced when the core
reset ends. A plane is fenced by:

* a divergence in any slice (both planes, and ``fault_fatal`` is set);
* its late counter reaching ``LATE_THRESHOLD``, when that is not zero
  (``fault_late`` is set);
* its CRC counter reaching ``CRC_THRESHOLD``, when that is not zero
  (``fault_crc`` is set);
* an owed-list overflow in any slice (``fault_owed`` is set);
* a write of ``CONTROL.FENCE_A`` or ``CONTROL.FENCE_B``.

A slice that finds a divergence treats both planes as fenced at its own S1
from the next cycle, until the top's fences arrive. An R14 divergence is
found at S1, so nothing else leaves that slice after it. It pulses
``event_divergence`` in the cycle in which an R8 divergence of a pair decided
at S1 in the same cycle would. An R8 divergence is found at S3, two cycles
after the pair passed S1, so pairs that passed S1 in those two cycles are
still voted. The slice's own fence acts at S1 only, not at the skid entry.

The fence state is held in one register per plane. A copy of it beside each
slice and the output registers of the ``fence_*`` and ``fault_*`` pins load
the same next state, so they switch on the same edge as the state registers.
Each slice registers its fence inputs again. A change of the fence state is
therefore seen at the skid entries and at S1 of all four slices 1 cycle
after the state registers and the pins change. ``STATUS`` reads the state
registers.

Each slice's events are registered beside the slice before they reach the
fence state machine and the counters. The latency from each cause to the
cycle from which all four slices see the fence is listed below. For an event
it counts from the slice's pulse on its ``event_*`` pin, and for a
``CONTROL`` write from the cycle in which the write is executed. Copies that
reach S1 from then on follow R3 and R5.

====================================================  ==========
Cause                                                 Latency
====================================================  ==========
``event_divergence`` pulse                            4 cycles
``event_owed_full_P`` pulse                           4 cycles
Event pulse that brings a counter to its threshold    4 cycles
``CONTROL.FENCE_x`` or ``CONTROL.RELEASE_x``          3 cycles
====================================================  ==========

A fence is released only by ``CONTROL.RELEASE_A`` or ``CONTROL.RELEASE_B``.
A release has no effect while ``fault_fatal`` is set. The threshold checks
are levels: software must clear the counters (``CONTROL.CLEAR_COUNTERS``) or
raise the threshold before it releases a plane that a threshold fenced, or
the plane is fenced again at once.

Software programs the window and thresholds and releases the fences with both
planes idle, that is with no response of this block in flight on either
plane. A release with copies in flight is allowed: the copies are then
handled by the rules of section 5 as new copies, which can give lone sends,
late events, a divergence or a second response to a finished transaction.

The fault outputs are sticky and are cleared by ``CONTROL.CLEAR_FAULTS``,
which does not release a fence. ``fault_late`` stays set while a late counter
is still at or above a non-zero ``LATE_THRESHOLD``, and ``fault_crc`` while a
CRC counter is still at or above a non-zero ``CRC_THRESHOLD``, so
``CLEAR_FAULTS`` does not clear them then. In one ``CONTROL`` write, a fence
or fault cause wins over a release or clear: ``CLEAR_COUNTERS`` with
``RELEASE_x``, or ``CLEAR_FAULTS`` with ``RELEASE_x``, needs two writes.

8. Events, counters and log
===========================

8.1 Counters
------------

The top adds up the events of all four slices in 32-bit counters that
saturate at 0xFFFFFFFF. A counter can take up to four events in one cycle.
Each slice's events are registered once beside the slice, and an event pulsed
on a slice pin in cycle t is in its counter from cycle t + 2. Events pulsed
on a slice pin from the cycle in which the ``CLEAR_COUNTERS`` write is
executed are counted after the clear.

8.2 Mismatch log
----------------

On a divergence the slice sends one mismatch record over its log port as six
64-bit beats, lowest bits first. The record holds copy A in bits [175:0],
copy B in bits [351:176] and the tag in bits [357:352]; the rest is zero.
When both copies came from the same cycle or one was read from a store, the
record still puts the plane A copy first. A slice holds one record. When a
divergence finds the previous record still unsent, the new record is dropped
and ``event_log_drop`` is counted.

A beat is transferred in each cycle in which ``log_valid`` and ``log_ready``
are both high at the slice pins, and the slice holds ``log_valid`` and
``log_data`` until then. Each slice's log port ends in a two-entry buffer
beside the slice. Its ``log_ready`` is a register that is high while the
buffer's second entry is free, so the buffer loses and repeats no beat and
passes one beat per cycle to the top's log collector. The slice offers the
first beat in the cycle after S3 finds the divergence. The collector grants
a waiting buffer one cycle before it takes the buffer's first beat, and then
takes one beat a cycle until the record's last. It grants the next waiting
buffer in the cycle after it takes a record's last beat, so it takes the
last beats of two records at least 7 cycles apart.

The top takes records from the slices' buffers in turn, lowest channel first
among those waiting, and stores each as one 512-bit entry across the two log
SRAMs: bits [357:0] as sent, channel in [359:358], the low 32 bits of the
timestamp in [391:360], zero above. The timestamp is the ``TIMESTAMP`` value
of the cycle in which the slice transfers the last beat of the record at its
pins. ``TIMESTAMP`` reads 1 in the first cycle after the core reset ends and
counts every cycle. The collector takes that beat from the buffer exactly 1 cycle later, and
the record is counted in ``LOG_COUNT`` from the third cycle after the
transfer. The log keeps the first 64 records until ``CONTROL.CLEAR_LOG``. A
record that finds the log full is dropped and counted in ``LOG_DROP``, which
also counts the slices' ``event_log_drop``. A record whose last beat is
transferred in the cycle in which a ``CLEAR_LOG`` write is executed becomes
entry 0.

9. Register port
================

9.1 Handshake
-------------

The register port is synchronous to ``reg_clk`` and uses a four-phase
handshake:

1. The requester sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
2. The block raises ``reg_ack``. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The block lowers ``reg_ack``. A new request may start in the next cycle.

Each request is carried to the core domain through two-flop synchronizers
and executed there exactly once. A request takes about 4 ``reg_clk`` cycles.

9.2 Registers
-------------

Addresses are word addresses. An unmapped address reads zero and ignores
writes. The registers are listed below.

=======  ==================  ====  ============  ==========================================
Addr     Name                Type  Reset         Content
=======  ==================  ====  ============  ==========================================
0x00     ID                  RO    0x484C5343    block identifier
0x01     STATUS              RO    0x00000003    [0] fence A, [1] fence B, [2] fault_fatal,
                                                 [3] fault_late, [4] fault_crc, [5] fault_owed,
                                                 [6] log full
0x02     CONTROL             WO    --            write 1 to act, reads zero: [0] RELEASE_A,
                                                 [1] RELEASE_B, [2] FENCE_A, [3] FENCE_B,
                                                 [4] CLEAR_FAULTS, [5] CLEAR_COUNTERS,
                                                 [6] CLEAR_LOG
0x03     WINDOW              RW    0x00000010    [7:0] alignment window in cycles
0x04     LATE_THRESHOLD      RW    0x00000000    [15:0] late events that fence a plane, 0 off
0x05     CRC_THRESHOLD       RW    0x00000000    [15:0] CRC errors that fence a plane, 0 off
0x08     LATE_A              RO    0             late events, plane A missing
0x09     LATE_B              RO    0             late events, plane B missing
0x0A     CRC_A               RO    0             CRC errors of plane A
0x0B     CRC_B               RO    0             CRC errors of plane B
0x0C     STALE_A             RO    0             stale plane A copies
0x0D     STALE_B             RO    0             stale plane B copies
0x0E     LOST_A              RO    0             owed plane A records retired as lost
0x0F     LOST_B              RO    0             owed plane B records retired as lost
0x10     DIVERGENCE          RO    0             divergences
0x11     FENCED_A            RO    0             plane A copies discarded under a fence
0x12     FENCED_B            RO    0             plane B copies discarded under a fence
0x13     LOG_DROP            RO    0             mismatch records dropped
0x14     TIMESTAMP           RO    0             core cycles since the core reset, low 32 bits
0x15     FATAL_TIME          RO    0             ``TIMESTAMP`` of the cycle before the last
                                                 fatal fault was raised (section 9.3),
                                                 revision B with the fatal-time change only
0x18     LOG_COUNT           RO    0             [6:0] records in the log
0x19     LOG_INDEX           RW    0             [5:0] record shown in the read window
0x20-2F  LOG_WINDOW0-15      RO    0             record bits [32k+31:32k] of the shown record
=======  ==================  ====  ============  ==========================================

A write of ``LOG_INDEX`` loads the read window from the log before the write
is acknowledged. For an index at or above ``LOG_COUNT`` at the load the
window reads zero. The window keeps what the load read until the next load
or a core reset, whatever the log does meanwhile. ``CONTROL.CLEAR_COUNTERS``
clears the counters from 0x08 to 0x13, not the timestamp.

The owed-list overflow event fences only its plane; the STATUS and fault bits
are set as section 7 gives.

9.3 Fatal-fault time
--------------------

Revision B with the fatal-time change has one register more than the base
design, ``FATAL_TIME``, and its core clock scan chain (chain 8, section 12)
is 32 flops longer. Revision A and revision B without the change read zero
at 0x15, as at any unmapped address. Nothing else differs between them: no
port, no other register and no latency.

``FATAL_TIME`` tells software when the fatal fault was raised, also when the
mismatch log was full, dropped the record or was cleared. Let t be the cycle
in which a slice pulses its ``event_divergence`` pin. The divergence reaches
the fault state in cycle t + 2 and sets ``fault_fatal`` from cycle t + 3
(section 7). ``FATAL_TIME`` loads the ``TIMESTAMP`` value of cycle t + 2,
which is the ``TIMESTAMP`` value of the last cycle before the ``fault_fatal``
pin and ``STATUS`` show the fault, and it reads that value from cycle t + 3.
``CONTROL.CLEAR_FAULTS`` acts in the cycle after its write is executed. The
rules, all for the divergence of cycle t, are:

* It loads when ``fault_fatal`` is clear in cycle t + 2.
* It also loads when ``CONTROL.CLEAR_FAULTS`` acts in cycle t + 2. The
  divergence wins over the clear, so ``fault_fatal`` stays set without a break,
  and ``FATAL_TIME`` takes the new time.
* It keeps its value when ``fault_fatal`` is set in cycle t + 2 and no clear
  acts then. Divergences of several slices in one cycle give one load, and a
  divergence one cycle after another keeps the first time.
* A clear that acts in cycle t + 3 or later clears the fault raised by this
  divergence as usual. ``FATAL_TIME`` keeps that fault's time until the next
  divergence that loads it, and the cleared fault is then still counted in
  ``DIVERGENCE``.
* ``CONTROL.CLEAR_FAULTS`` alone leaves it unchanged. Software reads the time
  of the last fatal fault until the next one.
* The core reset clears it to zero. No register request is executed in the
  first cycle after the core reset ends (section 11), and the first read of
  ``FATAL_TIME`` after the reset returns zero unless a divergence has loaded
  it since.

A read returns the register's value in the cycle in which the read is
executed, so a read executed in cycle t + 2 returns the old value and one
executed in cycle t + 3 or later the new one. ``TIMESTAMP`` wraps after 2^32
cycles, so a loaded ``FATAL_TIME`` can be zero. ``STATUS`` bit 2, not a zero
``FATAL_TIME``, tells whether a fatal fault is set.

10. Contention
==============

Where two requests meet on one resource, the outcome is fixed as follows.

=============================================  ===========================================
Requests                                       Outcome
=============================================  ===========================================
Log writer and a ``LOG_INDEX`` load,           the log write goes first; the load reads
same cycle, same SRAM                          in the next free cycle, so a record written
                                               in that cycle is seen complete
Partner read and a lone send on one store      one output per cycle at S1 (section 5.6):
                                               the lone send goes first unless the head is
                                               the due tag's partner
Vote and lone send at the egress               they cannot meet: S1 decides the order
Plane A and plane B heads, different tags,     plane A first, in every such cycle, and
both producing an output                       plane B waits
A ``WINDOW`` write while copies are held       held copies keep their deadlines
Partner arrival and expiry of the same tag     the partner wins (R12)
Fence and a copy at S1 in the same cycle       the fence as seen by S1 in that cycle rules
Two slices with a record for the log           lowest channel first
Threshold reached and release in one cycle     the fence wins
Divergence pulsed at t, ``CLEAR_FAULTS``       ``fault_fatal`` stays set and ``FATAL_TIME``
acting at t + 2 (revision B with the           loads the new time (section 9.3)
fatal-time change)
Divergence pulsed at t with ``fault_fatal``    ``FATAL_TIME`` keeps its value
set at t + 2 and no clear acting then
(revision B with the fatal-time change)
=============================================  ===========================================

11. Resets
==========

Each reset is an active-low input that is taken through a two-flop
synchronizer without an asynchronous clear in its own clock domain, so both
its assertion and its release act on a clock edge. All other registers have a
synchronous reset or none. A reset acts from the third rising edge of its
clock after the input falls, and ends at the third rising edge after the
input rises. The core reset is registered once more at each slice's
``core_rst_n`` pin and, by an equal stage, for the top's own core-domain
logic, so the whole core domain enters and leaves reset on the fourth rising
edge of ``core_clk`` after the input changes.

=============  =====================  ==========================================================
Reset          Minimum low time       Effect
=============  =====================  ==========================================================
core_rst_n     32 core_clk cycles     all core-domain state: skids, pipeline, tag state, owed
                                      lists, counters, fences and their copies (both set),
                                      faults, settings, log count, the slice links' event
                                      registers and log buffers (emptied), core side of the
                                      register handshake, ``FATAL_TIME`` (revision B with the
                                      fatal-time change)
reg_rst_n      4 reg_clk cycles       reg side of the register handshake
=============  =====================  ==========================================================

The minimum of ``core_rst_n`` is three ``reg_clk`` periods (30 ns), which
are 32 ``core_clk`` cycles at 943 ps. The register side takes the read data of
an answer at the latest two ``reg_clk`` edges after the last edge that saw the
acknowledge high, which is within about two ``reg_clk`` periods of the start
of a core reset. A core reset of at least this length therefore ends after
that capture, and the core side cannot change the read data while it is
taken.

While the core domain is in reset, ``plane_a_ready`` and ``plane_b_ready`` are
low, ``voted_valid`` is low, and no register request is executed. The core
side leaves reset closed: it executes no request until it has seen
``reg_req`` low. A request that was pending when the core reset began is
completed without effect: the block raises ``reg_ack`` with ``reg_rdata`` =
0xFFFFFFFF once the core reset has ended, and the requester then ends the
handshake as usual. A request that the core side had already executed when
the core reset began may instead be acknowledged with its own result, also
while the core domain is still in reset. A request raised while the core
domain is in reset is either completed without effect, as one pending when
the reset began, or executed once after the reset.

While the register side is in reset, ``reg_ack`` is low and no request is
accepted. A request that was being carried when ``reg_rst_n`` fell is either
executed whole or not at all, because the address and data registers are not
reset and the core side acts only on a synchronized request. After the reset
the register side accepts a new request only once the core side's
acknowledge is low. A request whose ``reg_req`` is still high when the
register-side reset ends is taken as a new request, so a request that was
executed before the reset is executed again.

Both resets may be asserted together or alone in any cycle. The SRAM
contents are not cleared and need no clearing, because tag state and log
count are reset.

12. Test
========

``scan_enable`` selects the scan path of every scan flop. ``scan_mode`` is
held at 1 in the test modes and 0 in functional mode. The ``shift`` mode runs
both clocks at 10 ns with ``scan_enable`` high. Clock gates are transparent
while ``scan_enable`` is high.

The chains are listed below (run R4). Chains 0 to 7 run through the slices,
two in each, and on through a run of the top's ``core_clk`` flops to their
scan outputs. Revision B has the same chains. In revision B with the
fatal-time change, chain 8 holds 32 more flops, as one run.

=======  ==========  =================================================  ======
Chain    Clock       Members                                            Length
=======  ==========  =================================================  ======
0 to 7   core_clk    slice chain of 2,665 flops, then 274 top flops     2,939
8        core_clk    the other top ``core_clk`` flops                   2,932
8, ECO   core_clk    as above, with the 32 ``FATAL_TIME`` flops         2,964
9        reg_clk     the top's ``reg_clk`` flops                        63
=======  ==========  =================================================  ======

Spare flops are on no chain.
