.. ===========================================================================
.. r7_candidate_1_3.rst : candidate build of the slice's store-read fix
.. ===========================================================================

==============================================================
Run R7: candidate build with the slice's store-read fix
==============================================================

1. What ran
===========

``git clone`` of main at commit 203def5 into an empty folder beside the
locked files, with ``build/`` a link to an empty folder, then, from 07:31
UTC on 2026-12-27::

  make -j3 --output-sync=target signoff SIGNOFF_FLAGS=--record THREADS=8

While it ran, the clone was brought forward to 2e235ba. Those commits
changed only the store cases, the documents, ``checks.mk`` and
``chains.mk``, none of them an input of a stage. Make stopped at 10:26
with exit status 2, in the slice's global route stage::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  Error: global_route.tcl, 67 GRT-0232
  make: *** [Makefile:145: build/channel_slice/5_1_global_route.odb] Error 1

No level reached detailed routing, and no sign-off run was made.

2. Changes against R6
=====================

The stage inputs changed as listed below.

===========================================  ===================================
Change                                       Files
===========================================  ===================================
A timer send whose store reads back          ``rtl/slice/slice_vote.sv``
CRC-bad leaves nothing and counts the
holder's CRC event
Deferred event count of 7 bits, without      ``rtl/slice/event_merge.sv``
saturation
Patch regenerated for the model's new line   ``eco/fatal_time.patch``,
numbers, same patched content                ``model/hollowware_model.py``
===========================================  ===================================

Synthesis gave 28,625 cells and 5,346 flops, against 28,366 and 5,330 at
R6's commit (the four event merges hold 16 more flops).

3. Stages
=========

The slice's stage figures are listed below against a rebuild of R6's
commit (75204a3) at four threads, whose tree stage gave R6's figures
(setup WNS at SS in ps, cells).

=================  ===================  ===================
Stage              R7                   75204a3 (R6)
=================  ===================  ===================
Global placement   -85.5, 32,487        -110.0, 32,144
Detailed place     -90.3, 33,261        -85.1, 32,910
Tree               -9.7, 37,788         -20.4, 37,356
=================  ===================  ===================

The congestion check after detailed placement read 35.51% of the tracks in
use and 321,104 um of wire, against 34.37% and 307,591 um, with no
overflow in either.

4. The global route stage
=========================

The stage routes, repairs setup and hold on the routed parasitics inside
one incremental session, legalises, and ends the session, which reroutes
the changed nets. The two runs compare as below. R7's own log was read up
to the error; a replica of the stage on R7's tree database at four
threads, with line-buffered output, gave the times, and it stopped with
the same GRT-0232.

=====================================  ==================  ==================
Step                                   R7                  75204a3 (R6)
=====================================  ==================  ==================
First route, extra iterations          29 of 50, 4 min 50  5, 31 s
First route, overflow                  0                   0
Setup repair, resized, buffers         1,248, 56           703, 24
Hold repair, endpoints, buffers        450, 3              507, 90
Legalisation, nets rerouted            12,145              12,136
End of the incremental session         GRT-0232            overflow 0
Stage time                             2 h 40 min          31 min
=====================================  ==================  ==================

Both runs reroute the same number of nets when the session ends, so the
count is not the cause. The difference lies in the routing demand of R7's
placement. A pattern route without rip-up (``global_route
-congestion_iterations 0``) on each tree database gives the overflow
below, in tracks, summed over the windows given.

=====================  ===========  =================
Window (x, y in um)    R7           75204a3 (R6)
=====================  ===========  =================
60 to 80, 20 to 50     387          133
40 to 90, 20 to 50     789          449
90 to 100, 0 to 50     1,503        1,493
Whole slice            2,452        2,039
=====================  ===========  =================

Store A's three macros stand at x 40.3, 64.7 and 89.1 um, each 8.36 um
wide, from y 20.8 to 48.8 um. The hotspot at x 90 to 100 um lies over the
eastern macro, where the horizontal wires cross towards the vote logic,
and is the same in both. R7 adds demand at x 40 to 90 um, across the other
two macros and the cell rows between them, where its placement put 249
um\ :sup:`2` of cells between x 40 and 80 um and y 30 and 50 um, against
230 um\ :sup:`2`. The new event-merge flops lie in the south band (x 150
um, y 5 um), so the extra demand comes from the placer's spread of a
slightly larger netlist, not from the new logic itself.

5. Trials
=========

Two changes were tried on this RTL at four threads, each in a clone or a
scratch folder, with nothing committed.

* Routability-driven global placement (``-routability_driven`` on the
  timing-driven pass of ``flow/global_place.tcl``), from synthesis to the
  tree stage. The congestion check after detailed placement read 37.00% of
  the tracks in use, 333,023 um of wire and an overflow of 7, and the
  pattern route of its tree database 3,069 tracks of overflow (1,706 at x
  90 to 100 um), against R7's 2,452. Detailed placement read -155.3 ps and
  the tree -4.2 ps. The change adds demand where R7 already had too much,
  so it was dropped.
* The stage's legalisation with the kept cells locked, as the timing ECO
  does (run P31), on R7's tree database. The repair gave R7's figures, the
  lock held 34,546 cells, the legalisation placed the other 2,206 (823.5 um
  of displacement in all, against 1,206.8 um for 36,752 cells without the
  lock), and 1,909 nets were rerouted instead of 12,145. The end of the
  incremental session had not returned 40 minutes later, when this record
  was written. The replica of the stage without the lock ended there with
  the same GRT-0232 at four threads, after 92 minutes. The lock cuts the rerouted nets to a sixth, but
  it leaves the demand across store A's columns as it is, and it was not
  committed.

The next layout of this RTL must first bring the demand across store A's
macro columns back to R6's level at the tree stage, judged by the pattern
route of section 4, before the global route stage runs.

6. Not run
==========

* Detailed routing, the timing ECO and the final stages of every level,
  both tops, the fatal-time ECO, every sign-off run, the own checks, the
  shift simulations and the stage figures of this RTL.
* The SLVT share of revision B and of the fatal-time ECO, which ``make
  vt-share`` now measures, since no final DEF of this RTL exists.
