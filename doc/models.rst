.. ===========================================================================
.. models.rst : Murphi models of the copy protocol and their results
.. ===========================================================================

=====================================================
Hollowware-LSC protocol models
=====================================================

1. Models
=========

The copy processing of the Hollowware-LSC interface specification (sections
4.1, 5, 6 and 7) is checked with two Murphi models before the scoreboard RTL
is written. Both are checked with rumur, whose generated C is compiled with
``-O2 -mcx16`` and run on at most two threads.

* ``model/murphi/messages.m`` holds the messages per tag between the memory
  subsystem, the two planes and the scoreboard of one channel, with plane
  faults, fences and releases. Time is not modelled.
* ``model/murphi/pipeline.m`` holds one slice cycle by cycle: the senders,
  the top's west register, the skids and their ready registers, the S1
  update, the per-plane time bases and deadlines, the timer and the egress.

``model/murphi/run.sh OUTPUT`` builds and checks every run of section 5 in
the folder ``OUTPUT`` (normally ``build/murphi``). Each run is one model
with its constants set. A run either must pass, or must break one named
property, so that a known counterexample stays visible. The script exits
non-zero when a run ends otherwise, fails to build or takes more than five
minutes.

2. Message model
================

2.1 Content
-----------

The model has two tags, two data values per tag and one channel. The
memory subsystem issues a response on a free tag and puts one copy on each
plane. A tag is reused only after its voted or lone response has left. Each
plane is a FIFO of four copies that stands for the NoC and the skid, so
copies keep their order per plane and may wait any time. The scoreboard has
the per-tag state, one store per plane, an owed list of four records per
plane and the CRC credits. It applies R1 to R15 in the order given in
section 5.4 of the interface specification. The same-cycle case R7 is a
separate rule that takes both heads at once.

The faults are a lost copy, a CRC-corrupted copy and a late copy. A
corrupted copy keeps no tag or data in the model. Every read of an
undefined value stops the check, so the run shows that no rule looks at the
tag of a CRC-bad copy, whatever tag it carries. The window is not timed. A
held copy may expire at any time when its partner plane is fenced or no copy
of its transaction is left on the partner plane. Expiry while the partner is
still on its way makes that partner late and counts as one fault.

Software may fence a plane at any time, which also stands for the late and
CRC thresholds, and may release it with the planes idle. A release with
copies in flight is a separate rule, used only where a run says so. While a
plane is fenced a transaction can lose every copy. The requester then gives
up on it before a release, so that the tag can be reused.

2.2 Properties
--------------

The properties are listed below.

=====================  ======================================================
Property               Check
=====================  ======================================================
ownership              a tag is held by at most one plane, and a held tag has
                       exactly one stored copy
data                   a leaving flit equals what the memory subsystem sent
                       for the transaction that waits on its tag
at most once           no flit leaves for a tag that waits for nothing
                       (``duplicate response``)
nothing after fatal    no flit leaves after the S1 step of a divergence
no divergence          no divergence, since no fault in the model makes two
                       good copies of one transaction differ
no lost response       with both planes open, a waiting transaction still has
                       a CRC-good copy somewhere
deadlock               some rule is enabled in every state (rumur ``stuck``
                       detection), where both planes fenced and drained is a
                       quiescent end
=====================  ======================================================

Order is covered by the requester, which takes exactly one response per
transaction and reuses a tag only after it. A copy of an older transaction
that leaves with the same data as the waiting one is accepted, because the
two cannot be told apart at the east pins.

2.3 Settings
------------

The constants of the model are listed below.

=============================  ==============================================
Constant                       Meaning
=============================  ==============================================
``MAX_FAULTS``                 faults per run (loss, corruption, late copy)
``MAX_FENCES``                 software or threshold fences per run
``MAX_RELEASES``               releases per run
``RELEASE_IN_FLIGHT``          a release may find copies in flight
``FENCE_LAG``                  a divergence fences S1 one step later
``FIX_OWED_FIRST``             proposed change P1 (section 6)
``FIX_FENCE_DUE``              proposed change P2 (section 6)
``CHECK_LOST``                 check ``no lost response``
``CHECK_DIVERGENCE``           check ``no divergence``
``CHECK_DUPLICATE``            check ``at most once``
=============================  ==============================================

3. Pipeline model
=================

3.1 Content
-----------

The model is one slice at full detail of sections 4.1, 5.4 to 5.6 and 6,
with six tags (eight in one run). Each cycle is one rule with two free
inputs, a new response from the memory subsystem and ``voted_ready``. The
memory subsystem issues the tags in turn, each only after its response has
left, and its data value flips at each reuse. Plane B carries the same
responses ``SKEW`` cycles after plane A. Each plane has a sender queue that
holds a flit while the pin ready is low, the top's west register, the
four-entry skid, the slice's ready register and its copy of the top's ready
register, with ready computed by the rule of section 4.1.

S1 takes both skid heads and the timer's due copy in one update. R6 comes
first, then R7 to R10, and the output slot of section 5.6: a lone send by
expiry takes it unless a head is the due tag's partner, plane A goes before
plane B, and heads without an output never wait for it. Each plane has a
time base that stops while S1 does not take its head and from a cycle with
the pin ready low up to the fourth cycle after it (``HOLD_AFTER`` = 3). A
held copy keeps the number of partner time-base steps left to its
deadline, which is the value of section 6 without a free-running counter.
Section 6 makes a copy due in the cycle in which the partner's time base
reaches ``x + W - 1``, so with W = 1 the copy is due in its write cycle. The
model does this, which needs a compare of the new deadline in the write
cycle. The egress from S2 to the east pins is a queue of two entries, and S1
sees room when it is not full at the start of the cycle.

3.2 Properties
--------------

The model checks ownership, data, at most once and divergence as the
message model does. It also checks the properties below.

=========================  ==================================================
Property                   Check
=========================  ==================================================
skid                       no flit arrives at a full skid
window                     no lone send while the planes are at most W cycles
                           apart in the memory subsystem's timing, whatever
                           the back-pressure (off in late runs)
order                      responses leave in issue order (off in late runs)
drains                     from every state a state with no response waiting
                           can be reached (rumur liveness), which is the
                           deadlock check of a clocked model
=========================  ==================================================

3.3 Settings
------------

The constants of the model are listed below.

=========================  ==================================================
Constant                   Meaning
=========================  ==================================================
``TAGS``                   tags in use, issued in turn
``WINDOW``                 the window W
``SKEW``                   cycles by which plane B follows plane A
``HOLD_AFTER``             time-base hold after the pin ready returns
``NO_ROOM_STOPS_ALL``      every head waits while the egress has no room
``ALWAYS_READY``           ``voted_ready`` stays high
``LATE_ALLOWED``           lone sends are expected (SKEW > W)
``TIMER_PARTNER_FIRST``    proposed change P3 (section 6)
``DUE_ON_ADVANCE``         proposed change P4 (section 6)
``WITNESS_FULL_SKIDS``     stop when both skids are full
=========================  ==================================================

4. Left out
===========

The message model leaves out timing within the window, the four cycles
that a fence takes to reach S1 (except in the ``FENCE_LAG`` run), a store
read with a bad CRC (third outcome of R8), a CRC-good copy with wrong data,
signature collisions of two different flits, the counters, thresholds as
counts, the mismatch log and ``WINDOW`` writes. With at most two faults an
owed list never holds more than two records, so the overflow path of R13 is
modelled but not reached, and neither is the saturation of a CRC credit.

The pipeline model has no plane faults, fences or CRC credits, so it has no
suspect copies. Its egress has no latency of its own and only two entries,
the tags are issued in a fixed order, and both planes see the same issue
pattern. It checks six tags and windows up to 3 instead of 64 tags and
windows up to 255. The models together cover every rule of section 5, but
no one model holds all of them.

5. Results
==========

The runs of ``run.sh`` and their results are listed below. States are the
states explored up to the end of the run or up to the counterexample. The
check times are below 10 s each, and the whole script takes about two
minutes, most of it in the C compiler. Runs whose name ends in a fix use
the proposed changes P1 and P2 (message model) or P3 and P4 (pipeline
model).

====================================  ===========  ========  ====================
Run                                   Outcome      States    Counterexample
====================================  ===========  ========  ====================
m1, no fault, fence, idle release     pass         4,852
m2, one fault                         pass         1,537
m3, one fault, fence, release         trace        1,165     C1
m4, as m3 with P1                     trace        16,916    C2
m5, as m3 with P1 and P2              pass         40,652
m6, release in flight                 trace        787       C3
m7, two faults                        trace        63        C4
m8, two faults, lost not checked      trace        4,659     C5
m9, as m8, divergence not checked     trace        7,396     C6
m10, as m9, duplicate not checked     trace        11,610    C7
m11, as m10, fence lag                trace        11,435    C8
p1, W 2, skew 1                       trace        3,251     C9
p2, W 1, skew 1, with P3              trace        1,062     C10
p3, W 0, skew 0, fixed                pass         2,690
p4, W 1, skew 1, fixed                pass         14,261
p5, W 2, skew 1, fixed                pass         22,349
p6, W 2, skew 2, fixed                pass         28,132
p7, W 3, skew 3, fixed                pass         62,758
p8, W 2, skew 1, 8 tags, fixed        pass         88,735
p9, as p5, no room stops all heads    pass         119,350
p10, as p9, both skids full           trace        1,071     witness
p11, W 2, skew 3, no back-pressure    trace        32        late, as specified
p12, W 2, skew 3, late, fixed         pass         48,007
p13, W 1, skew 2, late, fixed         pass         18,155
====================================  ===========  ========  ====================

With no fault the rules hold, and with one fault and no fence they hold as
well. The skid never overflows under the ready rule of section 4.1 in any
pipeline run, including p9, where both skids are full (p10). Under the
reading of section 5.6 in which heads without an output do not wait for
egress room, plane A keeps taking first copies while plane B is stalled and
its skid does not fill, so the case of both skids full is only reached when
every head waits (p9, p10). Run p11 shows that a partner W + 1 cycles late
without back-pressure is sent alone, so the window is not longer than
section 6 states. Runs with a shorter hold after the pin ready returns
(``HOLD_AFTER`` 0 and 1 at 6 tags, W up to 3) also passed, but they are not
part of ``run.sh``. The three cycles of section 6 are kept.

6. Counterexamples
==================

6.1 Single fault, rules to change
---------------------------------

C1 (R5 before R6, duplicate response). One fault, a late copy, and a fence.

1. Tag 0 is issued. A0 reaches S1 and is held.
2. B0 is late. A0 expires and leaves alone, late B is counted and B's owed
   list gets (0, signature of A0).
3. Plane A is fenced.
4. B0 reaches S1. R5 applies before R6, so B0 leaves alone as a second
   response of tag 0.

Fix P1: the owed check R6 comes before R5 (order R3, R4, R6, R5). A stale copy
is then dropped, and a copy that retires a record as lost still leaves alone
under R5.

C2 (a fenced partner's due copy counted after a release, lost response). One
fault, a fence and a release with the planes idle, with P1.

1. Tag 0 is issued. A0 is held.
2. Plane B is fenced. A0 becomes due by R11. B0 reaches S1 and is discarded
   by R3.
3. Plane B is released with the planes idle before A0 has left, for example
   while ``voted_ready`` is low.
4. A0 leaves alone. B is open again, so R13 counts late B and B's owed list
   gets (0, signature of A0).
5. Tag 0 is issued again with the same data. A0 is lost.
6. B0 reaches S1, matches the record and is dropped as stale. No copy of
   the transaction is left.

When the fault is instead a copy lost before the fence, the held copy is
suspect, and after the release R14 fences both planes. Without a fault the
same steps give a false late event and an owed record. Fix P2: a held copy made due by a fence of
its partner plane leaves as under R5, without R13 or R14, even when the
fence is released before it leaves.

6.2 Release with copies in flight
---------------------------------

C3 (duplicate response). No fault, with P1 and P2.

1. Tag 0 is issued. Plane A is fenced.
2. B0 reaches S1 and leaves alone by R5.
3. Plane A is released while A0 is still in flight.
4. A0 reaches S1, is held as a first copy, expires and leaves alone as a
   second response of tag 0.

Section 7 names lone sends, late events and a divergence as outcomes of
such a release. It must also name a second response for a transaction
whose other copy already left. With the rules as they stand no rule can
prevent it, because R5 makes no owed record.

6.3 Double faults
-----------------

C4 (lost response). Tag 0 is issued and both copies are lost. Nothing can
leave. This is expected.

C5 (false divergence, known limit of the design review). A0 is lost, B0
leaves alone and A's owed list gets (0, signature). Tag 0 is issued again
with other data. The new A0 retires the record as lost and is held as
suspect. The new B0 is late, so A0 expires and R14 fences both planes.

C6 (duplicate response, new). Tags 0 and 1 are issued. A0 is corrupted.
B0 is held, A0 adds a CRC credit to plane A and B1 is held. A1 is late, so
B1 expires and uses A's credit, and no owed record is made. A1 then reaches
S1, is held as a new first copy, expires and leaves alone as a second
response of tag 1.

C7 (wrong data, new). As C6, but tag 1 is issued again with other data
before the late A1 reaches S1. The old A1 is held, expires and leaves alone
as the response of the new transaction, with the old data.

C6 and C7 follow from a credit that is not bound to a tag, which R13 chose
so that identical repeated responses after a CRC error are not dropped as
stale. They need a CRC error and a late copy on the same plane within one
window, and should be added to the known limits of the design review.

C8 (output after divergence, with a fence delay). Tags 0 and 1 are issued.
A0 is lost, A1 and B0 are held, B0 expires and leaves alone. Tag 0 is
issued again with other data, the new A0 is held as suspect, and B0 is late,
so A0 expires and R14 gives a divergence. Before the fence reaches S1, B1
reaches S1 and is voted with A1. Section 7 lets a fence reach S1 up to four
cycles after a divergence, so votes and lone sends of that slice in those
cycles still leave. If nothing may leave after a divergence, the slice must
fence its own S1 from the cycle after its divergence. The broadcast then
covers only the other slices.

6.4 Pipeline, no fault
----------------------

C9 (lowest due tag first, false late event). Window 2, plane B one cycle
behind plane A, six tags, egress of two entries.

1. Cycles 0 to 6: a response is issued in each cycle (tags 0 to 5, then
   tag 0 again). ``voted_ready`` is low in cycles 0 to 4, 7 and 9.
2. Cycle 8: the egress is full, so B4 waits at the head of B's skid and
   plane B is held back. A5 is written. B's ready register falls.
3. Cycle 9: B4 is voted as the partner of the due A4, and A0 is written
   with B's time base one step from its deadline.
4. Cycle 10: the egress is full again and B5 waits. A5 and A0 become due
   in the same cycle.
5. Cycle 11: the timer offers tag 0, the lowest due tag. B's head is B5,
   not B0, so A0 leaves alone, late B is counted and B's owed list gets a
   record. B0, the next entry in B's skid, will be dropped as stale.

Fix P3 (R12): the timer offers first a due copy whose partner is at the head
of its skid in that cycle, and otherwise the due copy with the lowest tag.
Because both planes deliver in order, the partner at the head always
belongs to the oldest held copy.

C10 (W = 1 ignores the held-back partner, false late event). Window 1, plane
B one cycle behind, with P3.

1. Cycles 0 to 3: tags 0 to 3 are issued. ``voted_ready`` is low in cycles
   0 to 6.
2. Cycle 6: the egress is full, so B2 waits and B's pin ready falls in
   cycle 8. Tag 4 is issued in cycle 6.
3. Cycle 8: B4 is refused at the west pins and crosses in cycle 9.
4. Cycle 9: A4 is written. With W = 1 it is due in its write cycle,
   whatever B's time base does.
5. Cycle 10: A4 leaves alone while B4 is in the top's west register, one
   cycle before it reaches S1.

Fix P4 (section 6): a held copy becomes due only in a cycle in which the
partner plane's time base advances, once it has reached ``x + W - 1``.
Without back-pressure the partner's time base advances in every cycle, so
the latency and the window boundary do not change (p11).

7. Decisions
============

Where the interface specification left a choice, the models take the
readings below. The specification must state each of them.

* R7 applies to two same-tag heads whatever the tag's holder.
* A suspect copy that R14 lets go with its own plane's credit is then
  counted by R13 against the partner plane.
* A divergence fences the planes after the S1 step in which it is found.
  The other head of that step is decided as if no fence had come.
* A head waits for egress room only when its rule produces an output. The
  other reading, in which every head waits, was checked as well (p9).
* A plane is held back from a cycle with the pin ready low up to and
  including the fourth cycle after it, which counts the first high cycle as
  "ready is high again".
* Before a release with the planes idle, the requester has given up every
  transaction that lost all its copies while a plane was fenced.
