.. ===========================================================================
.. p32_port_registers_clock.rst : port registers' clock, causes and trial
.. ===========================================================================

==============================================================
Run P32: the port registers' clock at both tops, and the trial
==============================================================

1. What ran
===========

Runs R4's and R6's databases of both top revisions were read in OpenROAD
sessions, one corner per session: the tree stage's database on placement
estimates, the detailed route extracted again as the timing ECO's first
round does, and the final database with the sign-off SPEF of each corner.
Every port register's latency was read as the constraints count it (the
midpoint of early and late arrival, against the mean of every register of
``core_clk``), with ``flow/port_registers.tcl``. Read so, the final
databases give exactly the sign-off figures at SS, TT and FF (revision A
of R6: 25.457 ps at TT and 20.025 ps at FF, as in S37). At SS:

==========================  ===========  ===========  ===========  ===========
Port skew at SS, ps         R4, A        R4, B        R6, A        R6, B
==========================  ===========  ===========  ===========  ===========
Sign-off, S33 S34 S37 S38   28.9         47.98        48.59        54.77
Read here, sign-off SPEF    28.9         47.98        48.59        54.77
Read here, flow's SPEF      28.9         47.98        48.59        54.77
==========================  ===========  ===========  ===========  ===========

The ECO moves the figure by -3.2 ps in R4 (44.83 ps) and +1.7 ps in R6
(56.47 ps). S37's report counts 2,148 port registers and this reading 2,149;
the worst register is the same in all four.

2. Causes
=========

2.1 Port registers by tap
-------------------------

The following table gives each tap's port registers, their lowest and
highest offset from the mean at the tree stage (estimate), at round 1 of
the timing ECO (extracted detailed route) and at sign-off, for revision A
of R6. Taps within 10 ps at sign-off are left out.

==============  ===  ==============  ==============  ==============
Tap             n    Tree            Round 1         Sign-off
==============  ===  ==============  ==============  ==============
south_gated     2    -13.3 / -13.0   +55.7 / +57.4   +46.9 / +48.6
south           7    -29.5 / -1.3    +14.2 / +36.1   +5.5 / +27.0
west2           356  -3.4 / -0.1     -8.5 / -1.9     -17.2 / -10.9
west3           356  +10.1 / +13.8   -27.8 / -19.5   -15.8 / -7.6
east2_gated     176  +62.8 / +66.6   -25.7 / -21.5   -13.1 / -8.9
==============  ===  ==============  ==============  ==============

The same pattern holds in all four databases. Taps near the clock pin
(south, south_gated) read early on the tree stage's estimate and late once
routed, and taps on the long east feed read late and then early. The tree
stage pads every tap up to the latest tap's estimate. The east feed, about
500 um of unbuffered wire, reads far slower on the estimate than routed
(run P26), so the near taps get delay cells that routing does not take
back. The ECO's balance could delay early taps only.

2.2 The log window's chain ends (revision A)
--------------------------------------------

``log_window[264]`` has no functional path to a port. It is the last flop
of chain 8, whose ``scan_out[8]`` the functional constraints time with
94 ps outside, and ``log_window[261]`` is its first. The stitch's
``end_at_port`` took the flop nearest the port among all ``core_clk`` scan
flops, gated ones too. The chain reports give, at both runs and both
revisions (revision B keeps A's chains):

=====  ===============================  ===============================  =====================================
Run    Chain 8 start                    Chain 8 end                      Gate
=====  ===============================  ===============================  =====================================
R4     ``log_window[270]``              ``log_window[264]``              ``u_log_collector.u_window_gate``
R6     ``log_window[261]``              ``log_window[264]``              ``u_log_collector.u_window_gate``
=====  ===============================  ===============================  =====================================

No other chain starts or ends on a gated flop. The window gate clocks 418
to 421 registers in a box of 17 by 26 um, and stands at their centre
(127.1, 14.0 um against 126.5, 11.2 um), so the builder gave it three
buffer levels for its fanout. In R4 the gate's tap, ``south_gated``, also
held ``g_edge[3].u_east.u_spill_gate``, whose 176 registers stand in the
east column. The regrouping of FLW-0078/0079 moved that gate to
``east0_gated`` (10 sinks to 9), and the tap moved from (184.2, 38.9 um) to
(135.1, 34.3 um). Without the far registers the tap's estimated mean was
early, and the tree gave it nine delay cells ahead of it. Routed, its two
port registers read +72.0 ps (late arrival, round 1), +62.2 and +58.8 ps in
rounds 2 and 3, against +22.4, +14.1 and +13.4 ps in R4, and stayed at
+48.6 ps at sign-off.

2.3 The east registers outside their column
-------------------------------------------

The slice's ``voted_ready`` and ``voted_valid`` pins sit on its east edge,
3.1 um above its south-east corner. After the first placement pass all
eight east port registers (``slice_room`` and ``voted_valid`` of each
``g_edge``) stood at x = 222.9 to 234.7 um, inside the stack's x range and
outside their slice's band, and the timing-driven pass left some of them
there. The port registers outside their edge column at sign-off were:

===  ========  ================================================  ==========  =============
Run  Revision  Registers                                         Tap         Offset, ps
===  ========  ================================================  ==========  =============
R4   A         ``g_edge[3]`` ``slice_room``, ``voted_valid``     south       +28.9
R4   B         ``g_edge[3]`` ``slice_room``, ``voted_valid``     south       +38.9
R4   B         ``g_edge[0..2]`` ``slice_room``, ``voted_valid``  channel1-3  +6.9 to +12.9
R6   A         ``g_edge[3]`` ``slice_room``, ``voted_valid``     south       +27.0
R6   B         ``g_edge[3]`` ``slice_room``                      south       +54.8
===  ========  ================================================  ==========  =============

At revision B of R6 ``g_edge[3].u_east.slice_room`` stood at (238.84,
54.00 um), below slice 3 (y from 56.83 um), on a leaf of the south tap 150
um from the tap's other port registers. The south tap (925 sinks, four
levels) was late as a whole at revision B: its port registers read +64.4,
+47.5 and +42.6 ps in the three rounds (late arrival) and +30.5 to +36.4 ps
at sign-off without ``slice_room``.

2.4 The balance against sign-off
--------------------------------

The balance compared each tap's port registers with the port registers'
own mean, on late arrivals. Sign-off counts from the mean of every
register, midway between early and late. At revision A of R6 the port
registers' mean was 463.5 ps and every register's 470.3 ps, so the balance
aimed 6.8 ps early. The largest differences between readings of one
register's offset, over both revisions, were:

==============================  ====================  ====================
Readings                        R4                    R6
==============================  ====================  ====================
Tree to round 1                 -76.4 to +76.7 ps     -70.8 to +126.3 ps
Round 1 to sign-off             -28.4 to +13.5 ps     -57.6 to +19.6 ps
Tree to sign-off                -101.9 to +62.6 ps    -61.6 to +85.9 ps
Final extraction to sign-off    0.0 ps                0.0 ps
==============================  ====================  ====================

2.5 The lost margins
--------------------

The slice's setup at SS fell from +31.2 ps (S32) to +12.4 ps (S36). Both
runs' worst paths enter at ``plane_a_flit`` and end at
``head_crc_good_a`` through the CRC tree. The path of R6
(``plane_a_flit[114]``) read the same in both runs at the extracted
detailed route (+4.9 and +5.7 ps). The loss came in ECO round 3, which
added 24 hold buffers in R6 against 4 in R4: ``hold12788`` landed on this
input and the path read +30.2 ps on the round's estimate and +12.4 ps on
the final extraction. A legalisation trial placed the new hold buffers
about 7.5 um into the core with kept cells locked and beside their ports
without, so the lock of FLW-0114 accounts for an estimated 10 ps of the
loss. The input launch also came 8.8 ps later, since the reference register
at the mean moved with R6's slice tree. The buffer's first place before
legalisation was not saved, so the share of the lock is an estimate.

Revision A's hold at FF fell from +8.9 ps (S33) to +1.8 ps (S37). R6's
worst path is the scan link ``event_fenced_a`` to ``fault_owed/SI``, which
read +9.5 ps in R4. Its capture clock comes 10.6 ps later, because the
north tap's delay chain has 10 cells against 9. The slack was +20.5 ps at
the tree, +14.0 ps routed and +1.7 ps after the ECO. This is the new tree
of FLW-0078/0079, and neither the lock nor the mirroring step touches the
path. Why the ECO's hold repair left this endpoint at +1.7 ps with a 10 ps
margin was not established.

3. Fixes
========

Each fix is at its cause, and at both tops where it applies (implementation
specification, section 16).

=====================================  =========================================  ===========
Cause                                  Fix                                        Commit
=====================================  =========================================  ===========
Gated chain ends (2.2)                 chains end, and chain 8 starts, on         35a6d72
                                       ungated flops
East registers out of their column     the east stages' port registers held in    df66b17
(2.3)                                  their column through placement
Port registers on a large band tap     a tap of their own per band or channel     35a6d72
Late taps (2.1)                        the balance removes delay cells from late  2a1402f
                                       taps
Balance target (2.4)                   every register's mean, midway latencies    35a6d72
No reading after the last round        final stop on the final extraction         35a6d72
New flops on one far leaf (ECO)        clock buffers of their own                 88aa1c6
=====================================  =========================================  ===========

Three first attempts failed and were changed before the trial below:

* Holding all 1,432 edge port registers piled the west ones that the first
  placement pass had left in the channels (about 20 per slice) on the band
  edges, and the timing-driven placement diverged (GPL-0305). The west
  stages' registers stayed in their columns in every run, so only the
  eight east ones are held.
* At the tree stage the scan controls are free, so the timing query took
  every scan flop as a port register (5,124) and the south tap vanished.
  The query now passes over the scan controls, as functional mode holds
  them.
* Removing delay cells inside the repair session stopped twice: odb and
  network edits left the parasitic estimates inconsistent (EST-0104 at the
  next ``insert_buffer``), and the resizer's ``remove_buffers`` stopped on
  the incremental routes at revision B (GRT-0703). The cells are now
  removed in the database before the global routes are built, and every net
  is estimated again.

4. Trial
========

The trial built both tops from R6's floorplans, on R6's slice (its
databases, views and GDS copied), in ``/var/cache/hollowware/i29/trial``:
placement at commit df66b17, the tree and routes at 6c22dfe, both at 4
threads, and the timing ECO onward at 2a1402f at 5 threads. The commits in
between touched no input of the stages already built, except the timing
query's pass over the scan controls, which the placement session already
held constant. The fatal-time ECO followed at commit 88aa1c6 on
the trial's revision B, with R6's patched synthesis. Each database was then
signed off with ``signoff run --only``, each in a folder of its own.

4.1 Revisions A and B
---------------------

The following table gives the trial beside R6 (sign-off runs of the
``timing`` group, ``--only timing``, in ``so_a`` and ``so_b``; flat timing
and the flow's own reports on the same databases).

====================================  ===============  ===============  ===============  ===============
Figure                                R6, A (S37)      Trial, A         R6, B (S38)      Trial, B
====================================  ===============  ===============  ===============  ===============
Port skew at SS, ps                   48.59            14.18            54.77            15.32
Port skew at TT / FF, ps              25.46 / 20.02    16.82 / 23.06    33.92 / 22.13    16.04 / 16.93
Worst register                        log_window[264]  g_edge[0] west   g_edge[3]        g_edge[0] west
                                                       slice_flit[7]    slice_room       slice_flit[114]
Clock slew at TT, ps                  29.7             30.4             29.7             29.5
Setup at SS, ps                       +41.0            +37.6            +40.8            +32.0
Hold at FF, ps                        +1.8             +4.6             +8.1             +1.9
Flat timing, setup SS / hold FF, ps   +45.6 / +1.8     +42.0 / +4.6     +42.8 / +8.1     +39.9 / +1.9
Timing ECO cells added / removed      140 / 0          42 / 6           483 / 0          132 / 3
Tree stop (latest at the tree), ps    (no stop)        +14.2            (no stop)        +16.5
Final stop at SS, ps                  (no stop)        14.2             (no stop)        15.3
====================================  ===============  ===============  ===============  ===============

Both tops' sign-off runs failed only the pending rows of R6's port skew
misses, which nothing fails under any more (``nothing fails under the
pending row``); the rows are removed with this record. All 18 clock items
otherwise passed, and so did ``slack``, ``electrical``, ``sdc``,
``constrained``, ``exceptions``, ``corners`` and ``parasitics``. Every tap's
port registers lie within -12.7 and +15.3 ps of the mean at SS at both
revisions; at R6 the same taps spread from -17.2 to +54.8 ps.

The balance's rounds are given below from the logs (cells removed from late
taps, then added behind early ones).

=======  ===================================  ===================================
Round    Trial, A                             Trial, B
=======  ===================================  ===================================
1        south_ports +56.2 ps, 3 removed;     south_ports +14.1, west0 +26.1,
         west0 +22.8, 1; east0 +35.2, 2;      west1 +10.9 ps, 1 each; 11 added
         4 added
2        none removed; 4 added                none removed; 9 added
3        none removed; 1 added                none removed; 3 added
=======  ===================================  ===================================

The own checks on the trial's databases passed: ``make test-port-stops``
(each stop at 10 ps stopped, at the flow's bound passed, at both tops),
``make check-chain-bound`` (longest 2,939 at revision A, 2,964 with the
ECO's flops), ``make scan-sim-top SCAN_SOURCE=final`` (10 of 10 chains, chain
8 of 2,932 flops, now from ``counter_value[371]`` to
``u_control_registers.address_q[2]``), ``make flat-timing`` and ``make
flat-timing-b`` (FLAT PASS). The close-ups below show revision B's south-east
corner of slice 3 in R6 and in the trial: the two east port registers
(blue) stood below the slice in R6 and stand in the east column in the
trial.

.. image:: ../doc/images/hollowware_b_south_east_r6.png
.. image:: ../doc/images/hollowware_b_south_east_p32.png

4.2 The fatal-time ECO
----------------------

The ECO's new clock buffers were first judged on R6's revision B, in
``/var/cache/hollowware/i29/feco`` (``make handoff-top-b-eco THREADS=4``,
then ``signoff run --only timing,logic,project,placement,bench``; the
groups hold ``frozen`` and ``goals``, and ``placement`` and ``bench`` give
the die area and payload figures that two goals read).

=================================  ===================  ========================
Figure                             S39 (R6)             Trial on R6's B
=================================  ===================  ========================
Clock slew at TT, ps               128.54               33.94 (fatal_time[13])
Setup at SS / hold at FF, ps       +9.1 / +8.1          +10.0 / +8.1
Port skew at SS, ps                56.47                55.98 (revision B's)
Cells added (at most 350)          263                  288
Threshold swaps (at most 32)       6                    5
Nets routed again (at most 650)    464                  474
``frozen``                         pass                 pass (38 changes
                                                        excepted)
=================================  ===================  ========================

The patch's leaf, 54.8 um from the flops' centre across a log memory, now
feeds two trunk buffers and four final ones, eight flops each. A version
with two final buffers of 16 flops read 56.58 ps at TT, and its repair
swapped 61 cells, over the goal of 32, on the six ``read_data`` endpoints
that R6 mended with 6. Why the count varied so much was not traced. The new
flops are clocked 82 to 88 ps later than on the bare leaf, so hold before
repair read -197.7 ps against -112.0 ps, and the repair mended it; paths
that the new flops launch keep 473 ps of setup slack at SS.

On the trial's revision B the ECO did not route. Its patch step met a pin
without access (``u_log_collector.record[365]/SI``, DRT-1231), took the
wires of 53 nets around it out and routed again, and then stayed at 188
router markers through 30 iterations in each of four passes, mostly M2
shorts between kept wires of revision B and the patch's flops around
(113 to 128, 31 to 50 um). The ECO was stopped there. The same patch step
with the script as it was before the clock buffers (commit eda1f67), on the
same database, in ``/var/cache/hollowware/i29/ecodiag``, met the same pin
without access and then stayed at 180 markers for 26 iterations, and was
stopped there. The patch region holds the same cell area in R6's revision B
and the trial's (37.9 and 38.1% of the window from 113 to 130 by 30 to
52 um before the patch, 43.6 and 43.9% after it). The fault therefore lies
with the patch's routing on this layout of revision B, not with the clock
buffers. After a pin without access the script routes the released nets
again without new global routes, and the later passes, which build them,
did not clear the markers either; the cause was not established. It
stands open, and the candidate does not start until the ECO routes on a
trial's revision B.

5. Not run or not established
=============================

* No candidate or release run, and no full sign-off of any trial database:
  only the groups named above.
* The fatal-time ECO on the trial's revision B (section 4.2).
* The slice was not rebuilt. Its flow inputs changed (the scan stitch, the
  ECO's balance and the final stop), but its chains end on no gated flop,
  it has no clock taps, and its final stop was not run.
* The share of the lock in the slice's setup loss is an estimate (section
  2.5), and why revision A's ECO left ``fault_owed/SI`` at +1.7 ps with a
  10 ps hold margin was not established.
