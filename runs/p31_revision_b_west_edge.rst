.. ===========================================================================
.. p31_revision_b_west_edge.rst : revision B's west-edge misses traced
.. ===========================================================================

==============================================================
Run P31: revision B's west-edge misses, cause and trials
==============================================================

1. What ran
===========

Run R4's databases of both top revisions were read in OpenROAD sessions,
one corner per session, with R4's own extracted parasitics: its detailed
route (``5_2_detail_route``, extracted again as the ECO's first round
does), its ECO stage (``5_3_eco``) and its final database with the sign-off
SPEF of each corner. Each figure below is set beside revision A's of the
same run. The trials then ran in a development folder that holds R4's
slice views, revision A's placement and revision B's detailed placement,
at 5 threads for each ECO and 8 for revision B's tree and routes.

2. Where R4's revision B went wrong
===================================

2.1 Hold at FF after routing
----------------------------

R4's revision B left detailed routing with 306 hold misses at FF, all on
``voted_flit`` registers, where revision A had one, on a scan input. The
ECO's first round read them on the extracted wires::

  revision A  [INFO FLW-0110] before fast   setup   276.1 ps (      0.0), hold    -1.5 ps (     -1.5)
  revision B  [INFO FLW-0110] before fast   setup   269.8 ps (      0.0), hold   -10.7 ps (  -1779.3)

The worst path is the same at both revisions, from an east spill register
to a ``voted_flit`` register of the same channel, through a NOR2 and an
AO21. Its clock paths differ:

===============================  =======================  =======================
Figure at FF, 5_2                Revision A               Revision B
===============================  =======================  =======================
Spill register's tap             ``east0_gated``          ``channel1_gated``
Spill register's feed            east                     west
Spill register's clock           252.7 ps                 265.0 ps
Output register's clock          290.5 ps                 318.1 ps
Clock reconvergence pessimism    25.0 ps                  2.3 ps
Slack                            +26.9 ps                 -10.7 ps
===============================  =======================  =======================

The tree script groups a clock gate by where the gate stands. Revision B's
global placement left the spill gates of ``g_edge[0]`` to ``g_edge[2]`` at
x = 233.2 to 233.7 um, a few um inside the channel mouths, where revision
A's stood in the east column at 241.9 to 243.1 um. Those gates got channel
taps, fed from the west column, so that their registers in the east column
shared only the clock root with the output registers beside them. The same
channel taps were the latest before balancing, and the tree balanced every
other tap up to them: the taps' target was 549.1 ps at revision B against
513.4 ps at revision A, and the slice pins 269.2 ps against 233.5 ps.

2.2 The ECO rounds
------------------

Revision B's timing ECO then added 1,632 cells where revision A's added
334. The rounds are listed below from their logs (endpoints under the
10 ps hold margin, and cells added).

=======  ========================================  ========================================
Round    Revision A                                Revision B
=======  ========================================  ========================================
1        213 endpoints; 4 hold buffers, 1 delay    634 endpoints, mostly ``voted_flit``;
         cell; 12.2 um largest move; route 18      441 hold buffers, 313 endpoint delay
         markers, then 0                           cells; 26.3 um largest move; route 51
                                                   markers (a pin without access at
                                                   ``g_edge[0].u_west_a``), then 0
2        84 endpoints; 46 hold buffers             425 endpoints, mostly west registers of
                                                   ``g_edge[3]``; 425 hold buffers; global
                                                   route overflow 416
3        30 endpoints; 21 hold buffers, 10         184 endpoints; 228 hold buffers, 136
         resized                                   resized; overflow 125; setup at SS -46.1
                                                   ps before the round
=======  ========================================  ========================================

Round 1's route at revision B stopped once at a pin without an access
point and took out the wires around it::

  [INFO FLW-0116] eco route: pin g_edge\[0\].u_west_a.slice_flit\[134\]$_DFF_P_/SI had no access point; wires of 74 nets around it taken out

It then ended at 51 markers after 15 iterations, and round 2's route
cleared them. Each round writes the same DRC report, so the markers'
places were not kept and are not known.

Of the 1,632 cells, 856 are in the east column (544 hold buffers and 312
endpoint delay cells), 650 are hold buffers in the west column (306 at
revision A) and 64 are in the channels. The east ones mended the misses of
section 2.1. The west ones came after the tree's taps moved between rounds:
the port registers under ``clock_tap_west0`` had a mean of 521.8 ps in
round 1, 529.5 ps in round 2 and 558.2 ps in round 3, against a mean over
all port registers of 511.4, 518.9 and 531.0 ps. The legalisation of each
round moved kept cells, among them 892 hold cells at revision B (509 at
revision A) by up to 10.6 um, and ``clock_tap_west0``'s delay chain by up
to 3.9 um (revision A: 2.3 um), and their nets were routed again.

2.3 The three misses
--------------------

Each miss of S34 follows from section 2.2.

* Setup, -9.4 ps on ``plane_b_flit[627]`` to
  ``g_edge[3].u_west_b.slice_flit[99]``. At detailed route the path had one
  hold cell, ``hold8145`` at (1.84, 89.10) um, beside its input buffer at
  (5.24, 89.64) and its register at (6.53, 91.53). Round 2 added
  ``hold12592`` at (4.64, 87.21), and a legalisation moved ``hold8145`` to
  (1.19, 79.65), 10.1 um away. Both HB4xp67 then drove 7.7 and 5.8 fF and
  took 172.5 and 211.6 ps at SS. At revision A the same endpoint has one
  hold cell (112.0 ps, 1.1 fF) and +262.0 ps.
* Port skew, 47.98 ps against 47.15 ps. The latest register,
  ``g_edge[3].u_west_a.slice_flit[136]``, hangs on
  ``clkbuf_leaf_4_core_clk_west0`` (17 loads, no spare clock buffer) behind
  ``clock_tap_west0`` and 15 delay cells, where revision A has 12 delay
  cells and ``clkbuf_leaf_5_core_clk_west0``. The three delay cells more
  follow from the higher target of section 2.1, and the tap's drift of
  section 2.2 made its registers the latest.
* Slew, 80.56 ps at ``u_slice3/plane_b_flit[79]``, is on a net of the same
  crowded column and was not traced net by net.

2.4 Causes tested and not found
-------------------------------

* Spare legalisation. From global to detailed placement the port registers
  moved at most 1.26 um at revision A and 1.25 um at revision B, and their
  input buffers and the column's other cells at most 1.7 um. No port
  register was pushed away from its pin.
* Spare flops on port-register leaves. At both revisions the first clock
  buffer of a spare flop in the west column sits on a port-register leaf
  (9 leaves at revision A, 8 at revision B), one input pin among 10 to 16
  register pins. The late registers of S34 are not on those leaves.
* Grid rows across port-register rows. Both revisions have their clusters
  in the edge columns at the slice middles and channel centres, and the
  close-ups below show the same layout of clusters beside the port
  registers at both.
* Spares as movable cells in revision B's global placement. Revision B
  places every movable cell again, the spares among them, and the spare
  step then moves them onto its grid. The moves above show no harm from
  it.

The close-ups show the west edge behind ``g_edge[3]`` (0 to 18 um, 74 to
100 um) of R4's final databases, drawn by ``scripts/edge_closeup.py``: port
registers blue, hold cells orange, input buffers green, clock cells violet,
spares red, pins black. The window holds 320 hold cells at revision A and
549 at revision B.

.. image:: ../doc/images/hollowware_west_edge_r4.png

.. image:: ../doc/images/hollowware_b_west_edge_r4.png

3. Fixes
========

3.1 Clock gates with their registers
------------------------------------

The tree script now groups a clock gate by the mean location of the
registers that it clocks. The gate keeps its place, and its tap is the one
of its registers' region. At both revisions seven east gates change group
(``FLW-0078``): the three spill gates of revision B from channels to the
east column, and at both revisions the gates whose band, taken at the gate,
was a neighbour's (the east gates of ``g_edge[0]`` to ``g_edge[2]`` and the
spill gate of ``g_edge[3]``, which stood in the south band). Each east band
now has one gated tap for its spill and output gates
(``east0_gated`` to ``east3_gated``).

3.2 Kept cells locked in the ECO's legalisation
-----------------------------------------------

Each round's legalisation now locks every cell that the round kept, in
place and type, and frees them again afterwards. Only new and resized cells
move, and the kept cells' wires stay. The round logs it::

  [INFO FLW-0114] 24830 kept cells locked through the legalisation

The lock applies at every level, since the slice's and revision A's rounds
moved kept cells too (509 kept hold cells at revision A of R4).

4. Trials
=========

Both trials start from R4's revision B placement (``3_3_detail_place``)
with the tree fix of section 3.1, which gave one tree stage, global route
and detailed route. The timing ECO then ran twice on that route, without
and with the lock of section 3.2. The figures after the ECO are from an
extraction of the ECO stage's database in a session of their own, one
corner per session, not from a sign-off run. The spread is the largest
distance of a west or east port register's late clock arrival at SS from
their mean, a stand-in for the sign-off port skew that reads 14.9 ps on
R4's revision A (28.9 ps in S33) and 32.1 ps on R4's revision B (47.98 ps
in S34).

================================  ===============  ===============  ===============  ===============
Figure                            R4 revision B    P31, gates       P31, gates       R4 revision A
                                                   only             and lock
================================  ===============  ===============  ===============  ===============
Tree target (taps)                549.1 ps         510.7 ps         510.7 ps         513.4 ps
Global route, setup at SS         -0.8 ps          -11.1 ps         -11.1 ps         0.0 ps
Global route, hold at FF          +8.7 ps          +2.2 ps          +2.2 ps          +7.6 ps
Global route, cells               29,560           30,134           30,134           29,311
After routing, hold at FF         -10.7 ps         -16.1 ps         -16.1 ps         -1.5 ps
After routing, hold TNS at FF     -1,779.3 ps      -38.0 ps         -38.0 ps         -1.5 ps
ECO, cells added                  1,632            303              245              334
ECO, kept cells moved             3,550            2,294            1                1,539
ECO, kept hold cells moved        892              921              1                509
ECO, largest move                 26.3 um          10.1 um          0.8 um           12.2 um
After the ECO, setup at SS        -9.4 ps (S34)    +31.4 ps         over +40 ps      +41.9 ps (S33)
After the ECO, hold at FF         +2.3 ps (S34)    +5.5 ps          +6.0 ps          +8.9 ps (S33)
After the ECO, spread at SS       32.1 ps          25.4 ps          24.5 ps          14.9 ps
================================  ===============  ===============  ===============  ===============

At global route the tree fix reads worse, not better (-11.1 ps on
``counter_value`` and a few west inputs, +2.2 ps of hold), since the
misses of R4 came only with the routed wires (design review, W4). After
routing, the worst hold at FF is a single ``g_edge[1].u_east.slice_room``
path (-16.1 ps), and the 306 ``voted_flit`` misses are gone. With the lock,
the ECO adds 220 hold cells, 10 endpoint delay cells and 15 clock delay
cells, and each round's route ends with 0 markers. With the tree fix alone
it adds 273 hold cells, 11 endpoint delay cells, 16 clock delay cells and
3 repeaters, and round 1's route ends with 15 markers. R4's revision B
added 1,292 hold cells and 321 endpoint delay cells, and revision A 323
hold cells.

The lock was also run through revision A's and the slice's ECO rounds, on
the development folder's revision A with the tree fix and on R4's slice
route, measured the same way. Every round legalised with the kept cells
locked and routed with 0 markers.

==========================  ====================  ====================
Figure                      Revision A, lock      Slice, lock
==========================  ====================  ====================
Kept cells locked, round 1  23,723                35,955
ECO, cells added            227                   77
Setup at SS                 over +40 ps           +23.2 ps
Hold at FF                  +0.9 ps               +9.6 ps
==========================  ====================  ====================

Revision A's worst hold is ``fault_owed``'s scan input, after the last
round's route (the round had repaired it to its 10 ps margin), and the next
three are under 10 ps. The slice's R4 ECO, unlocked, added 73 cells (38,296), and 77 with the
lock (38,300).

5. Detailed placement's mirroring
=================================

Candidate run R5 started at commit 6cef490 and was stopped in the slice's
tree stage. Its slice had the same synthesis, global placement and repair
databases as R4's (identical checksums), and its detailed placement
mirrored the same number of cells::

  [INFO DPL-0020] Mirrored 9353 instances

Two of them differed from R4's, though, with another orientation
(``u_ingress_b.entry[247]`` S against FS, ``u_ingress_b.entry[70]`` N
against FN). The tree stage's clustering then differed (11,548 mirrored
cells against 11,553, and 37,356 cells against 37,381), and a release run
could not have matched a candidate stage by stage. This is the session
state that made the tree stage's mirroring differ in runs R2 and R3
(implementation specification, section 14). Detailed placement now saves
its legal database and mirrors in a session of its own
(``flow/place_mirror.tcl``). Two runs of the new step on R5's repair
database gave the same DEF (MD5 ``aa47b37a...``), which is R5's, at 8
threads. Candidate R6 then started from an empty folder at commit 6408e0c.

6. The ``read_data`` paths
==========================

Run R3's ECO lost 15.2 ps on the ``read_data`` registers' paths. On R4's
final databases with the sign-off SPEF at SS they read:

============================  ===========  ==========================
Level                         Worst slack  Worst path
============================  ===========  ==========================
Revision A                    +47.1 ps     ``address_q[1]`` to ``read_data[23]``
Revision B (``-to``)          +52.3 ps     ``address_q[1]`` to ``read_data[0]``
ECO (``-to``)                 +24.7 ps     ``address_q[3]`` to ``read_data[29]``
ECO (``-through`` the term)   +306.8 ps    the new register through the read term
============================  ===========  ==========================

The ECO loses 27.6 ps against revision B on the old cone's paths, not on
the read term. Each ``read_data`` register's data pin is now behind the
patch's OR gate, which adds one stage to the cone (``eco_patch_167``,
OR2x2, 23.8 ps at SS on ``read_data[29]``).

7. Not run
==========

* A sign-off run of either trial. The trials' figures come from the
  project's own sessions on the ECO stage's database, before the final
  stage.
* Revision B's fatal-time ECO on the trials.
* The slew miss at ``u_slice3/plane_b_flit[79]`` was not traced net by
  net. The trials' electrical figures were not read.
* A repeat of any trial stage.
