.. ===========================================================================
.. r6_candidate_1_3.rst : second candidate build of release 1.3
.. ===========================================================================

==============================================================
Run R6: second candidate build of release 1.3
==============================================================

1. What ran
===========

``git clone`` of main at commit 6408e0c into an empty folder beside the
locked files, with ``build/`` a link to an empty folder, then, from 11:22
UTC on 2026-12-26::

  make -j3 --output-sync=target signoff SIGNOFF_FLAGS=--record THREADS=8

Its sign-off runs are S36 (slice), S37 (revision A) and S38 (revision B),
each with ``--record``. S37 and S38 failed, and make stopped after them
(exit 2), so the command did not reach the fatal-time ECO's sign-off, the
own checks, the shift simulations or the stage figures. The ECO level had
reached its repair stage (``eco_func``, ``eco_shift``). Its sign-off, S39,
ran afterwards by hand (section 6). The record rows of S36 to S39 are
committed in ``runs/signoff.csv``.

2. Changes against R4
=====================

The table below lists what changed in the stage inputs since run R4.

======================================  ==========================================
Change                                  Files
======================================  ==========================================
A clock gate joins the tap of its       ``flow/hollowware/clock.tcl``
registers' region (run P31)
Kept cells locked through each timing   ``flow/eco.tcl``
ECO round's legalisation (run P31)
Each level's cluster count, checked     ``flow/*/settings.tcl``, ``flow/spares.tcl``
by the spare stage
Detailed placement's mirroring in a     ``flow/detail_place.tcl``,
session of its own (run P31, section    ``flow/place_mirror.tcl``, ``Makefile``,
5)                                      ``revision_b.mk``
======================================  ==========================================

3. Stages
=========

The stage figures of R6 are listed below against R4's (setup WNS at SS in
ps and cells, from the stage summaries).

=================  ===================  ===================  ===================
Stage              Slice R6 (R4)        Revision A R6 (R4)   Revision B R6 (R4)
=================  ===================  ===================  ===================
Tree               -20.4, 37,356        -72.7, 29,081        -40.7, 28,953
                   (-20.4, 37,381)      (-59.0, 29,015)      (-58.8, 29,154)
Mirrored cells     11,548 (11,553)      7,876 (8,013)        7,394 (7,709)
Global route       -105.6, 38,573       -15.6, 29,354        -1.3, 29,122
                   (-92.0, 38,223)      (0.0, 29,311)        (-0.8, 29,560)
ECO rounds'        0, 0, 0              6, 0, 0              230, 0, 0
markers            (0, 0, 0)            (18, 0, 0)           (51, 0, 0)
Cells after ECO    38,681 (38,296)      29,494 (29,645)      29,605 (31,192)
ECO cells          108 (73)             140 (334)            483 (1,632)
=================  ===================  ===================  ===================

The slice's detailed placement gave the DEF of the two trial runs of run
P31, section 5 (MD5 ``aa47b37a...``), and its tree stage database equals
stopped run R5's. No stage of R6 was repeated.

At revision B, hold at FF after routing was -7.4 ps (-344.5 ps in all)
where R4 read -10.7 ps (-1,779.3 ps), and the timing ECO added 483 cells,
474 of them in round 1, against R4's 1,632. Revision A's added 140.

4. Sign-off
===========

The sign-off runs of R6 are listed below, against R4's.

=======================  ==================  ==================  ==================
Figure                   Slice S36 (S32)     Rev. A S37 (S33)    Rev. B S38 (S34)
=======================  ==================  ==================  ==================
Verdict                  PASS                FAIL (clocks)       FAIL (clocks)
Setup at SS              +12.4 (+31.2)       +41.0 (+41.9)       +40.8 (-9.4)
Hold at FF               +7.4 (+8.1)         +1.8 (+8.9)         +8.1 (+2.3)
Port skew at SS          32.4 (19.1)         48.6 (28.9)         54.8 (48.0)
Clock slew at TT         28.7 (43.8)         29.7 (32.4)         29.7 (47.6)
Slew at SS               301.3 of 320        66.5 of 80          68.3 of 80
Drop VDD, VSS (%)        0.477, 0.514        1.121, 1.124        0.985, 1.047
Power (mW)               61.62 (61.52)       271.57 (271.12)     271.61 (271.45)
Placed cells             36,598 (36,213)     24,157 (24,308)     24,301 (25,888)
=======================  ==================  ==================  ==================

Times are in ps. Revision B's three misses of R4 are gone: setup at SS
reads +40.8 ps, hold at FF +8.1 ps and the worst slew 68.3 ps, and S38
reports that nothing fails under their pending rows::

  pending/setup/func/SS fail | nothing fails under the pending row hollowware_b:slack:setup/func/SS: remove the row

``frozen`` of revision B passes with 0 changes to its logic, ports and pin
order. The close-up below is R6's revision B at the west edge behind
``g_edge[3]``, in the window and colours of run P31's close-ups
(``scripts/edge_closeup.py``). It holds 461 hold cells, against 549 in
R4's revision B, 363 in R6's revision A and 320 in R4's revision A.

.. image:: ../doc/images/hollowware_b_west_edge_r6.png

5. Misses
=========

Each top misses the port registers' skew at SS on one register:

* S37, revision A: 48.6 ps against 47.15 ps::

    port_skew/func/SS/core_clk | 0.048589 ns (at most 0.04715), log_window[264]$_DFF_P_/CLK at 0.5189, mean 0.4703; 1 of 2148 port registers over

  ``log_window[264]`` is clocked through ``clock_tap_south_gated`` and
  three levels of buffers behind ``u_log_collector.u_window_gate``, the
  deepest gated subtree of the south band (556.2 ps at SS, late, on the
  sign-off SPEF). The ECO's balance step read the south gated tap's two
  port registers 58.8 to 72.0 ps after the mean in every round, and the
  step only delays early taps. In R4 the same tap read +22.4 ps; the
  regrouping took ``g_edge[3]``'s spill gate out of this tap.
* S38, revision B: 54.8 ps against 47.15 ps::

    port_skew/func/SS/core_clk | 0.054765 ns (at most 0.04715), g_edge[3].u_east.slice_room$_SDFFE_PP1P_/CLK at 0.5259, mean 0.4711; 1 of 2148 port registers over

  Revision B's placement put ``g_edge[3].u_east.slice_room`` in the south
  band, so it hangs on a leaf of ``clock_tap_south`` (925 sinks, four
  levels, 560.7 ps at SS, late). The south tap's port registers read
  +42.6 ps from the mean before round 3.

Revision A's hold at FF is +1.8 ps, with the lock, against +8.9 ps in R4.
Trial P31 read +0.9 ps on its own extraction of revision A with the lock,
on ``fault_owed``'s scan input, after the last round's route.

Both misses are port registers on a south-band subtree that is deeper than
the tap's mean. A fix must give the south band's port registers a tap of
their own or balance them as their own group; it was not tried.

6. The fatal-time ECO
=====================

After make stopped, the ECO's hand-off finished (section 7), and its
sign-off ran as the Makefile runs it, by hand, at the same commit::

  signoff run signoff/hollowware_b_eco.toml -j 6 --record --out build/signoff/hollowware_b_eco

S39 gave SIGNOFF FAIL on ``clocks``. Setup at SS is +9.1 ps (R4's S35:
+11.1 ps), hold at FF +8.1 ps, and ``goals`` and ``frozen`` pass: 263
cells added (goal 350), 6 resized (32), 464 nets routed again (650), none
removed or moved. The worst slew at SS no longer misses. Two items fail::

  port_skew/func/SS/core_clk | 0.056468 ns (at most 0.04715), g_edge[3].u_east.slice_room$_SDFFE_PP1P_/CLK at 0.5309, mean 0.4744; 1 of 2148 port registers over
  slew/func/TT | 128.54 ps (at most 60), fatal_time[11]$_SDFFE_PN0P_/CLK; 32 of 5267 pins over

The port skew is revision B's. The slew is at the 32 new flops, which the
patch hung on one leaf::

  [INFO FLW-0208] functional eco: new flops on leaf clknet_leaf_18_core_clk_south of clkbuf_leaf_18_core_clk_south, 31.7 um from the patch's centre, launch slack 144.3 ps (9 leaves)

In R4 the leaf was ``clknet_leaf_68_core_clk_south``, 22.4 um away, of 21
leaves with enough launch slack, and the clock slew was 47.6 ps. With
R6's tree, fewer south leaves met the launch slack bound, and the chosen
one is further. No fix was tried.

7. Checks run afterwards
========================

After make stopped, one more command ran in the same folder at the same
commit, with no stage input changed::

  make -k -j2 --output-sync=target flat-timing flat-timing-b check-spares check-chain-bound handoff-top-b-eco THREADS=8

Its results on R6's databases are listed below.

==========================  ==========================================
Check                       Result
==========================  ==========================================
Flat timing, revision A     FLAT PASS: setup +45.6 ps at SS, hold +1.8 ps at FF
Flat timing, revision B     FLAT PASS: setup +42.8 ps at SS, hold +8.1 ps at FF
Spare check                 slice 14 of 14 clusters, 18.00 um; revisions A and B 48 of 48, 23.14 um; the ECO not run (no final DEF yet)
Chain bound                 CHAIN BOUND PASS: longest 2,939 at revision A, 2,964 in the ECO's chain report
==========================  ==========================================

R4's flat miss at revision B (-22.8 ps) is gone. After S39 the spare check
ran again on every level (all pass, the ECO with 48 of 48 clusters at
23.14 um), ``make check-revision-b-eco`` passed 2,310 of 2,310 items (the
32 new flops at links 698 to 729 of chain 8's 2,965), and flat timing of
the ECO read +9.1 ps of setup at SS; its fast corner had not finished when
this record was written.

8. Not run
==========

* In the command of section 1: the ECO's sign-off (run by hand, section
  6), the four-state reset simulations, the summed drop, the output spread,
  the threshold share, the revision checks, the shift simulations and the
  stage figures, since make stopped after S38.
* Any repeat of an R6 stage, and so the stage comparison. The release run
  waits for a candidate that passes.
