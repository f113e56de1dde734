.. ===========================================================================
.. p33_eco_patch_route.rst : fatal-time ECO's patch route and swaps
.. ===========================================================================

==================================================================
Run P33: the fatal-time ECO's patch route and its threshold swaps
==================================================================

1. What ran
===========

The runs of this record are listed below. Every ECO run used four threads
but trial 3's, which used eight.

==============  ==============================================================
Name            Work
==============  ==============================================================
Replay          P32's patch route (the script of 9a938ec), replayed on the
                trial's placed patch database with a report, a database and
                a list of the nets taken out after every pass
Fresh route     one detailed route, in a new session, of the database that
                P32's stalled route saved
Fresh check     ``drt::check_drc`` in a new session over x 100 to 140 um,
                y 25 to 60 um, of the same database and of revision B's
Trial 1         the fixed ECO on the trial's revision B (P32, built at 4 and
                5 threads on R6's slice)
Trial 2         the fixed ECO on R6's revision B (8 threads)
Trial 3         the fixed ECO at 8 threads on a revision B built by
                ``make handoff-top-b handoff-top`` at main (9a938ec) at 8
                threads, with its slice signed off in the same folder
Repair rerun    trial 1's functional repair, run again without the full
                global route before its detailed route
Overlap cases   the stop before the first route, on P32's stalled placement
                and on trial 1's placed patch
Route stops     a patch route and a repair route with their attempts cut
==============  ==============================================================

2. Causes
=========

2.1 The stalled route
---------------------

P32's patch route met a pin without access point in the third iteration of
its first detailed route, routed again in the same session, and then ended
every pass at the count that stood when the router stopped::

  Completing 80% with 188 violations.
  [ERROR DRT-1231] Pin u_log_collector.record\[365\]$_DFF_P_/SI does not have access point
  [INFO FLW-0221] functional eco: pin u_log_collector.record\[365\]$_DFF_P_/SI had no access point; wires of 53 nets around it taken out
  ...
  [INFO FLW-0223] functional eco: 188 router markers, wires of 1137 nets around them taken out
  [INFO FLW-0223] functional eco: 188 router markers, wires of 1137 nets around them taken out
  [INFO FLW-0223] functional eco: 188 router markers, wires of 1137 nets around them taken out
  [INFO FLW-0214] functional eco: route DRC markers 188

The 188 markers of the last report are 108 shorts, 56 end-of-line keep-outs,
10 end-of-line spacings, 10 metal spacings and 4 cut spacings. Their objects
name 301 net shapes, 178 of kept nets and 123 of new nets. Each was looked
up on the wires of the start database and of the database that the stalled
route saved, as the following table gives.

=======================================  =========  ==========================
Net shapes of the last markers           Count      Of
=======================================  =========  ==========================
On the start database's wires            161        178 of kept nets
On the saved database's wires            20         301
=======================================  =========  ==========================

The markers name wires that the database no longer holds. P32's log shows
one ``Reading design`` (DRT-0150) for its five detailed routes, so the router
kept its own view of the wires from before the stop, and every later route
in the session worked against shapes that were gone. Read in new sessions, the same
saved database gives:

==========================================  ==================================
Run                                         Result
==========================================  ==================================
Fresh check of the saved database           2 markers (``clknet_leaf_74_core_clk_south``
                                            on M3, minimum width and an
                                            end-of-line keep-out with
                                            ``eco_patch_net_124``)
Fresh check of revision B's database        0 markers
Fresh route of the saved database           0 markers after iteration 0
                                            (4 min 46 s)
==========================================  ==================================

The replay of P32's route on the same placed patch gave the same stall, at
189 markers, as the following table gives per pass. Every net taken out had
global routes when the router met it, from the full global route of that
pass.

=====  ============================  ========  ===============================
Pass   Nets taken out before it      Markers   Same as in the pass before
=====  ============================  ========  ===============================
0      53 (pin without access)       189       \-
1      1,136                         189       all (the same report)
2      1,136                         189       all (the same report)
3      1,136                         189       all (the same report)
=====  ============================  ========  ===============================

After pass 3, 166 of the 174 kept-net shapes that the markers name lie on
the start database's wires, 32 of 304 on the pass's own saved wires, and a
fresh check of the saved database finds 5 markers in the window.

R6's patch route met no pin without access point and converged in its
first route (797, 185, 198, 33 and 0 markers). P32's diagnostic run with the
script from before the clock buffers met the same stop at the same pin and
stalled at 180 markers. The stall follows the stop, not the clock buffers or
the layout under the patch.

2.2 The pin without access point
--------------------------------

``u_log_collector.record[365]/SI`` is a kept pin of the kept net
``_01424_``. Inside its cell the start database and the placed patch
database hold the same wires (``_01424_`` and ``_01425_`` on M2, and four
other nets on M3), and the pin's stored access point (M2, 0.495 um by 0.153 um in
the cell) is the same in both. No new cell or wire lies inside the cell. The
nearest new cell, ``eco_patch_112``, stands one site east of it. No shape of
the database took the access points. The router stopped when one of its
workers took up the kept net near the patch's markers, a net that it had
not been asked to route. Trial 1 met the same stop at the same pin in its
first attempt, and its second attempt, in a new session with the pin's net
and the two nets whose wires cross its cell taken out, routed clean.

2.3 Kept wires under the new cells
----------------------------------

On P32's placed patch, 30 new cells, all of them new flops, overlap the M2
wires of 53 kept nets, and on R6's revision B 56. Every such overlap is an
M2 wire over a flop's M2 pins or obstruction, and none is on M1, where
neither layout has signal wires. The router moves these wires when it
routes, as the fresh route shows. Moving the flops off the wires does not
serve. Within 2 um of each of eight of
them, 0 to 19 of 429 to 565 sites had no kept M1 or M2 wire across the
flop's shapes, not counting the sites that cells already take, and within
6 um 16 to 58 of about 3,000 to 4,700.

2.4 The layout under the patch
------------------------------

The trial's and R6's revision B were read side by side in the window of
P32's markers (x 113 to 128 um, y 31 to 50 um), from their final databases
and placed patches. The following table gives the main figures.

==================================  ===============  ===============
Figure in the window                Trial            R6
==================================  ===============  ===============
M2 track use (kept wires)           0.142            0.144
M3 track use (kept wires)           0.231            0.214
M1 signal wires                     none             none
V1 and V2, signal                   2,066 and 4,029  2,014 and 3,968
Clock nets (non-default rules)      35 (0)           32 (0)
Logic, hold, clock, registers       547, 98, 21,     529, 92, 17,
                                    115              116
New flops, patch, clock buffers     27, 136, 5       30, 127, 0
Kept wires under new cells          79 overlaps,     86 overlaps,
                                    53 nets          56 nets
==================================  ===============  ===============

The trial's tree differs in structure (leaves 53 to 57, 63, 64 and 74 of
the south tree against 19, 50, 56 and 61 to 66), carries the new
``south_ports`` tap's net there, and has 18 hold cells and 4 clock buffers
that R6 lacks. No clock net in the patch area has a non-default rule. The
routing load and the overlaps are within 8% between the layouts, and in
both every overlap is an M2 wire over a new flop. What the trial's markers
had in common was the stop before them, not the layout under them.

2.5 The threshold swaps
-----------------------

Both of P32's clock-buffer variants on R6's revision B mended hold in
functional mode with buffers only (11 and 10, for 31 and 40 endpoints, the
worst of them ``fatal_time[8]/SI``) and needed no repair in shift mode. All
swaps came from the setup move on the same six ``read_data`` endpoints below
the 10 ps margin, each path starting at ``u_control_registers.address_q[1]``:

======================  ==========  =============  ===========  ==============
Variant                 Setup       Main loop      Swaps        Setup after
                        before                     (RSZ-0051)
======================  ==========  =============  ===========  ==============
4 final buffers of 8    -0.37 ps    +10.37 ps      5            +10.4 ps
2 final buffers of 16   -0.99 ps    +0.62 ps       64           +13.6 ps
======================  ==========  =============  ===========  ==============

In the second variant the main loop stopped at +0.62 ps after 3 swaps,
short of the margin, and the rest of the repair swapped 61 more cells. The
paths do not pass through the new flops or their clock. The variants differ
by the patch's routing, which moved the six endpoints by 0.6 ps, and the
count follows whether the main loop reaches the margin. The first variant's
five swaps were ``_18819_``, ``_18913_`` and ``_19444_`` (OAI21 and AOI21
to SLVT) and ``place3496`` and ``place3934`` (BUFx2 to SLVT), on the paths to
``read_data[22]``, ``[20]``, ``[8]``, ``[9]`` and ``[23]``. The second
variant's database was not kept, so its 64 cells could not be listed.

3. Fixes
========

The fixes are in ``flow/functional_eco.tcl``, its settings and ``eco.mk``,
each acting on a cause of section 2 or 4, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fix
     - Cause
   * - Each route runs at most one detailed route in a session. An attempt
       that stops at a pin without access point or leaves markers saves its
       database and the nets to take out, and leaves with status 3.
       ``eco.mk`` then starts the next attempt in a new session
       (``ECO_STEP=route``), from new global routes of every net.
     - 2.1: later routes in the session worked from the router's view of
       wires taken out
   * - After a pin without access point, the pin's net and the nets whose M1
       or M2 wires cross its cell are taken out. P32 took out every net
       within a micron, 53.
     - 2.2: the router stops on a kept pin that it was not asked to route
   * - After markers, only the nets that the markers name are taken out.
     - L1: 1,137 nets in each of P32's passes
   * - Before the first route, the kept nets whose wires cross a new cell's
       M1 or M2 shapes are counted (FLW-0229) and left to the router, and a
       new cell on a supply wire stops the step (FLW-0239). Hold buffers
       follow the same rule.
     - 2.3 and 4.1: the router moves kept wires, and a supply wire cannot
       move
   * - Every kept net taken out is counted (``reports/released_kept.txt``),
       and the step stops before the count passes 650 less the patch's nets
       and 172 (FLW-0225).
     - L1
   * - A route stops when markers remain after its fourth attempt
       (FLW-0227), and when an attempt ends with no fewer markers than the
       one before (FLW-0228). No stage runs on a database with markers.
     - L2, L3
   * - The first attempt of every route routes on its session's global
       routes, and later attempts route from new global routes in their new
       sessions (fdf8bdd).
     - 4.1: a full global route made the router move kept nets far from the
       patch
   * - The repair swaps at most one cell on the worst path of each endpoint
       below the 10 ps margin, the one that gains most, and stops if an
       endpoint stays below zero (FLW-0234). Registers and delay cells keep
       their flavour.
     - 2.5

The swap report of each mode is ``reports/eco_<mode>_swaps.txt``.

4. Trials
=========

4.1 Trials at 9ad7817
---------------------

Both trials ran ``make eco-top-b-eco`` and the final reports and GDS at
commit 9ad7817's scripts, in build folders of their own that hold the
layout's slice and revisions, and were signed off with ``signoff run
--only timing,logic,project,placement,bench,layout,decks``. The ECO's
figures are listed below, from each trial's logs.

=====================================  ==================  ==================
Figure                                 Trial 1 (P32's B)   Trial 2 (R6's B)
=====================================  ==================  ==================
Clock buffers (FLW-0217)               5, 4 final          6, 4 final
Nets of the patch (FLW-0212)           337                 338
Kept nets under new flops (FLW-0229)   53 at 30 cells      56 at 29 cells
Patch route attempts, markers          2: pin without      1: 0
                                       access, then 0
Kept nets taken out (FLW-0226)         5 of 141            0 of 140
Hold buffers, func and shift           20 and 0            10 and 1
Threshold swaps, func and shift        4 and 0             3 and 0
Repair routes, markers                 0 (func), not       0 and 0
                                       routed (shift)
Final port-skew stop at SS             pass, 13.9 ps       FLW-0157 at 55.9 ps
=====================================  ==================  ==================

Trial 1 met the pin without access point at ``record[365]/SI`` again in its
first attempt. The second attempt, in a new session with the pin's net and
the four nets whose wires cross its cell taken out, routed clean. Every swap
is on a ``read_data`` path in functional mode, one to an endpoint, and
gains 27 to 41 ps. Trial 2's final stop trips on revision B's own port
register, as expected there, and its final reports and GDS were made with
``make -k``.

The close-up ``doc/images/hollowware_b_eco_patch_p33.png`` (written by
``scripts/edge_closeup.py`` from trial 1's final DEF, x 100 to 135 um,
y 25 to 55 um) shows the patch's cells in teal east of the log memory, with
hold cells in orange, clock cells in purple and spares in red.

The sign-off runs of the two trials gave the figures below (``signoff run
--only timing,logic,project,placement,bench,layout,decks``, folders ``so``
of each trial).

=====================================  =========================  =========================
Figure                                 Trial 1                    Trial 2
=====================================  =========================  =========================
Result                                 FAIL, ``slack``            FAIL, ``clocks``
Routing rules, shorts, opens           0, 0, 0                    0, 0, 0
DRC deck, LVS                          pass                       pass
Clock slew at TT, new flops            34.45 ps                   32.24 ps
Setup at SS                            +9.3 ps (``read_data``)    +9.7 ps (``read_data``)
Hold at FF, func and shift             -0.52 ps                   +6.5 ps
Port skew at SS                        14.10 ps                   55.86 ps
``frozen``                             pass                       pass
Cells added, resized (goals 350, 32)   276, 4                     285, 3
Nets routed again (goal 650)           574                        558
=====================================  =========================  =========================

Trial 2 misses only revision B's own port register (``g_edge[3].u_east.slice_room``),
as expected there. Trial 1 misses hold at FF by 0.52 ps on the scan link
``g_link[0].u_link.log_data[62]`` to ``log_valid/SI``, which revision B
passed with +1.9 ps (P32's ``so_b``). Its net ``_02240_`` lies 170 um north
of the patch, and went from 64.8 to 59.9 um of wire in the functional
repair's route, although neither the patch nor the repair nor a release
named it.

The repair's route had run a full global route before its detailed route,
which the route of P32's script had not. The functional repair of trial 1
was run again from the same patch database without that global route, and
both databases were extracted and timed at FF in functional mode:

=======================================  ===============  ==================
Repair route                             ``_02240_``      Hold at FF, link
=======================================  ===============  ==================
After a full global route (9ad7817)      59.9 um          -0.52 ps
On the session's global routes           64.8 um          +1.53 ps
=======================================  ===============  ==================

The first reading equals sign-off's (-0.521 ps). Without the full global
route the router also changed 84 nets outside the repair's lists, against
106 with it. Commit fdf8bdd routes the first attempt of every route on its
session's global routes (section 4.2).

A first version of the trials took the kept nets under the new flops out
before the patch route (53 and 56 nets, counted). The router then moved
more nets of its own, and the goal was nearly spent (613 and 620 nets
routed again), so the kept wires are now left to the router. That version
gave the same hold miss on trial 1 (-0.18 ps, the same path and the same
reroute of ``_02240_``), and trial 2 passed but for its port register.

4.2 Trials at fdf8bdd
---------------------

The fixed ECO ran again on both layouts at 4 threads, and at 8 threads on
trial 3's revision B. That build's final DEF is byte for byte P32's
revision B, and its slice's is R6's, so trial 3 is the candidate's layout
at the candidate's thread count. Its slice gave SIGNOFF PASS in the same
folder (setup +12.4 ps at SS, hold +7.4 ps at FF, port skew 32.4 ps, as
R6's S36). The ECO's figures are listed below.

=====================================  ==================  ==================
Figure                                 Trial 3 (P32's B,   Trial 2 (R6's B)
                                       8 threads)
=====================================  ==================  ==================
Patch route attempts, markers          2: pin without      1: 0
                                       access, then 0
Kept nets taken out (FLW-0226)         5 of 141            0 of 140
Hold buffers, func and shift           20 and 0            11 and 0
Threshold swaps, func                  4                   6
Repair routes, markers                 0 (func), not       0 (func), not
                                       routed (shift)      routed (shift)
``_02240_`` after the ECO              64.8 um             \-
Final port-skew stop at SS             pass                FLW-0157, 56.2 ps
=====================================  ==================  ==================

Their sign-off runs gave the following figures.

=====================================  =========================  =========================
Figure                                 Trial 3                    Trial 2
=====================================  =========================  =========================
Result                                 PARTIAL, no check failed   FAIL, ``clocks``
Routing rules, shorts, opens           0, 0, 0                    0, 0, 0
DRC deck, LVS                          pass                       pass
Clock slew at TT, new flops            34.47 ps                   33.94 ps
Setup at SS                            +10.3 ps (``read_data``)   +11.3 ps (``read_data``)
Hold at FF, func and shift             +1.53 ps                   +8.1 ps
Port skew at SS                        14.15 ps                   56.17 ps
``frozen``                             pass                       pass
Cells added, resized (goals 350, 32)   276, 4                     288, 6
Nets routed again (goal 650)           560                        616
=====================================  =========================  =========================

Trial 3 meets every check that the sign-off groups hold, and its hold path
keeps its revision B figure less 0.36 ps. Trial 1 at fdf8bdd, the same
layout at 4 threads, gave the same sign-off figures, and its final DEF
equals trial 3's byte for byte. Trial 2 misses only revision B's
own port register, as expected on R6's layout. At trial 2 the router moved
216 nets of its own (616 against 338 patch and 62 repair nets), against 164
with the full global route, which leaves 34 nets of the goal.

5. Stops seen to trip
=====================

Each stop was run once on a bad input, as listed below. The route stops ran
on copies of trial 1's databases with the script from before this run's
last two changes (kept wires left to the router, and first attempts on the
session's global routes), whose stops are the same.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Stop
     - Bad input
     - Result
   * - Overlap before the first route
     - P32's placed patch, one new flop moved half a row up across a supply
       rail
     - FLW-0239, exit 1 (``make test-eco-overlap`` case ``moved``; the built
       case passes)
   * - Overlap, as first written (any wire that stays)
     - P32's placed patch as it stands, with its kept wires under new cells
     - FLW-0239 at 30 new cells over 53 nets
   * - Patch route
     - attempt 2 of 2 from trial 1's stopped attempt, two iterations
     - FLW-0227, 95 markers
   * - Repair route
     - functional repair of trial 1's patch, one attempt of two iterations
     - FLW-0227, 6 markers
   * - Patch route, progress
     - attempt 2 of 4, two iterations, with the attempt before recorded at
       10 markers
     - FLW-0228, 95 markers against 10

The route iterations and attempts were cut through ``ECO_ROUTE_ITERATIONS``
and ``ECO_ROUTE_ATTEMPTS``, which no make target sets. No route of the
trials had a second attempt that ended with markers, so the progress stop
was tripped on an edited history of attempts.

6. What is open
===============

- The flow counts only the kept nets that its own releases take out
  (5 and 0 here). The router moved up to 216 more nets of its own, which the
  step cannot count before sign-off, and at R6's layout the nets routed
  again came to 616 of 650.
- At trial 1 the functional repair put 17 of its 20 hold buffers on the
  east edge's slice outputs, which were below its 10 ps margin on the flow's
  extraction.
- The progress stop (FLW-0228) tripped only on an edited history.
- No candidate or release run was started, and the slice was not rebuilt
  in a signed-off run with the changed scan stitch, balance and final stop.
