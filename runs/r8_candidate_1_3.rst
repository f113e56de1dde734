.. ===========================================================================
.. r8_candidate_1_3.rst : candidate builds R8 and R9 of the repaired slice
.. ===========================================================================

==============================================================
Runs R8 and R9: candidate builds of the repaired slice
==============================================================

1. What ran
===========

R8 is ``git clone`` of main at commit c18b65a into an empty folder beside
the locked files, with ``build/`` a link to an empty folder, then, from
13:44 UTC on 2026-12-27::

  make -j3 --output-sync=target signoff SIGNOFF_FLAGS=--record THREADS=8

Its sign-off runs are S40 (slice), S41 (revision A) and S42 (revision B),
each with ``--record``. S41 failed, and make stopped at 16:31 (exit 2)
while the fatal-time ECO was in its repair stage.

R9 ran in the same folder after the clone was brought to commit 0311484,
which changed only the top's floorplan and the order of revision B's
sign-off (section 4). The slice's stages were therefore kept as R8 built
them, and the same command rebuilt both tops and the ECO from their
floorplans, from 16:53 UTC. A first start at aa9fe68 (16:36 UTC) stopped in
revision A's detailed placement (section 4).

2. Changes against R7
=====================

The stage inputs changed as listed below.

===========================================  ===================================
Change                                       Files
===========================================  ===================================
Soft blockages over the channels between     ``flow/channel_slice/floorplan.tcl``
each store's banks (run P34)
Core reset held for its 32-cycle minimum     ``tb/hollowware_tb.sv``,
in the testbench; patch offsets of the       ``eco/fatal_time.patch``
bench moved
===========================================  ===================================

3. R8
=====

3.1 Slice
---------

The slice's stages gave the figures of run P34's floorplan AB at every
stage up to global route (setup WNS at SS in ps, cells).

=================  ===================  ===================
Stage              R8                   R6
=================  ===================  ===================
Detailed place     -135.0, 33,586       -85.1, 32,910
Tree               -16.2, 38,195        -20.4, 37,356
Global route       -101.2, 38,987       -105.6, 38,573
Detailed route     -101.2, 0 markers    \-
ECO rounds         0, 0, 0 markers      0, 0, 0
Cells after ECO    39,328               38,681
=================  ===================  ===================

The global route stage ended with no overflow, and detailed routing took
16 minutes with no violation. S40 gave SIGNOFF PASS::

  SIGNOFF PASS channel_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================  ==========================================
Figure                       S40
===========================  ==========================================
Setup at SS                  +23.2 ps (``plane_a_flit[109]``)
Hold at FF                   +7.3 ps
Port skew at SS              18.3 ps of 47.15 ps
Clock slew at TT             23.9 ps of 60 ps
Worst slew at SS             319 ps of 320 ps (``u_vote.s1_head_a[92]``)
Drop VDD, VSS                0.498%, 0.538% of 1%
Power at TT                  61.6 mW
Bench, gate simulation       15 of 15, 24 of 24
===========================  ==========================================

.. image:: ../doc/images/channel_slice_routed_r8.png

3.2 Tops
--------

S41 (revision A) and S42 (revision B) failed::

  SIGNOFF FAIL hollowware (not signed off): 27 passed; failed: ir, goals; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF FAIL hollowware_b (not signed off): 26 passed; failed: frozen, ir, clocks, goals; not applicable: antenna, rebuilt, faults, record

The failing items were these::

  ir/drop/VDD [fail] 7.4917 % (at most 2), 52.4 mV at wire4967 (134.622, 112.05)
  ir/drop/VSS [fail] 2.8164 % (at most 2), 19.7 mV at g_link[3].u_link.log_data[59]$_DFF_P_ (178.335, 56.16)
  goals/die_area_um2 [fail] 77836 (at most 77700)
  (revision B)
  ir/drop/VDD [fail] 8.7914 % (at most 2), 61.5 mV at wire7162 (131.004, 112.05)
  clocks/slew/func/TT [fail] 62.262 ps (at most 60), g_edge[3].u_west_b.slice_flit[11]$_DFF_P_/CLK; 1 of 5235 pins over
  goals/die_area_um2 [fail] 71608 (at most 71470)
  frozen/run [error] frozen.start: there is no file build/hollowware/final.odb

Setup and hold passed at both tops (+37.5 and +42.3 ps at SS, +9.2 and
+9.9 ps at FF), and so did the port skew (13.7 and 11.8 ps).

**Die area.** At 53% the repaired slice's core is 226.368 um wide,
0.43 um more than before, and the top took its width from the slice plus
two 12 um edge columns: 254.664 x 305.640 um, 77,836 um\ :sup:`2` against
the specification's 77,700.

**Drop.** The drop at revision A's VDD lies along one row of the channel
between ``u_slice3`` and ``u_slice2``, rising from 8 mV at the edge columns
to 52 mV in the middle. The rail at y 112.05 um lies 1.04 um below
``u_slice2``. The core grid stops its M5 straps and via stacks a halo
(1 um) short of each slice, so the rails within about 1.06 um of a slice's
north or south edge had 4 via stacks, all in the edge columns, against 47
on the rails further out::

  VDD VIA23 rail y 111.510 : 47
  VDD VIA23 rail y 112.050 : 4
  VSS VIA23 rail y 111.780 : 47
  VSS VIA23 rail y 112.320 : 4

The rows under those rails had taken repair buffers (``wire4967``) and
link registers. VSS at revision A failed the same way below ``u_slice3``
(y 56.16 um, 1.06 um from the slice). R4's databases are not kept, so
its rails were not read.

**Frozen.** Revision B's sign-off started before revision A's final
database existed, since make had no such dependency.

**Clock slew.** The west register ``g_edge[3].u_west_b.slice_flit[11]``
was placed in the south band at (16.5, 55.9) um, outside the west column,
so it hung on the south band's port tap. Its leaf buffer at (74.5, 32.1) um
drives six sinks spread over 65 um.

4. Fixes for R9
===============

Commits aa9fe68 and 0311484 changed the top's floorplan and revision B's
sign-off order.

* The outline stays as it was frozen with the RTL: 254.232 um wide and
  305.100 um tall, R4's outline. The edge columns take the width that the
  slice leaves, 11.772 um each.
* The rows within a halo and one row (1.27 um) of each slice's north and
  south edges are cut back to the edge columns (45 rows). The first try,
  placement blockages over those rows at aa9fe68, stopped R9's first start
  in detailed placement, since the blockages left 72 tap cells outside the
  rows' check::

    [WARNING DPL-0004] Placed in rows check failed (72).
    [ERROR DPL-0033] detailed placement checks failed.

  With the rows cut, every rail of a placed row beside a slice has its 47
  via stacks in revision A's detailed placement.
* Revision B's sign-off waits for revision A's final database.

Nothing was changed for the clock slew miss, which depends on revision
B's placement.

5. R9
=====

The slice's sign-off ran again (S43) on R8's slice and gave S40's verdict
and figures. Both tops routed with no marker in any ECO round. Their stage
figures are listed below (setup WNS at SS in ps, cells).

=================  ===================  ===================
Stage              Revision A           Revision B
=================  ===================  ===================
Global route       -2.8, 29,208         -3.3, 29,856
Detailed route     -2.8, 0 markers      -6.5, 0 markers
Before the ECO,    +17.8 ps, -24.3 ps   +24.4 ps, -5.2 ps
setup SS, hold FF
ECO rounds         0, 0, 0 markers      0, 0, 0 markers
Cells after ECO    29,431               29,916
=================  ===================  ===================

S44 and S45 gave SIGNOFF PASS::

  SIGNOFF PASS hollowware: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS hollowware_b: 30 passed; not applicable: antenna, rebuilt, faults, record

=========================  ==================  ==================
Figure                     S44 (A)             S45 (B)
=========================  ==================  ==================
Setup at SS                +40.3               +40.2
Hold at FF                 +10.0               +9.7
Port skew at SS            11.8                12.7
Clock slew at TT           29.4                35.6
Worst slew at SS           70.2 of 80          63.7 of 80
Drop VDD, VSS (%)          0.980, 1.033        1.354, 0.967
Power (mW)                 271.5               271.6
Die area (um2)             77,566              71,361
Placed cells               24,118              24,636
=========================  ==================  ==================

Times are in ps. The drop at revision A now peaks in the edge column
(6.86 mV at ``place2138``, x 11.5 um), not in a channel. Revision B's
``frozen`` passes with no change to its logic, ports or pin order, and
``make check-revision-b`` passed 2,307 of 2,307 items (channels 5.922 to
6.114 um, 576 spares in each revision). The clock slew miss of S42 is gone
(35.6 ps, at ``core_reset_n``).

The fatal-time ECO ran on R9's revision B. Its patch routed with no
marker, and S46 gave SIGNOFF FAIL on one item::

  SIGNOFF FAIL hollowware_b_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
  slack/setup/func/SS [fail] -0.062819 ns (at least 0), voted_ready[3] to g_edge[3].u_east.u_spill_gate.u_cell/ENA; 2 of 12345 endpoints miss, by 0.0846 ns in all

The failing path runs from the input ``voted_ready[3]`` through two hold
buffers to the enables of two clock gates of ``g_edge[3].u_east``::

   0.0029    0.8888 v voted_ready[3] (in)
   0.1122    1.0010 v hold12368/Y (HB4xp67_ASAP7_75t_R)
   0.1161    1.1171 v hold10652/Y (HB4xp67_ASAP7_75t_R)
   ...
   0.0007    1.2657 ^ g_edge[3].u_east.u_spill_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
                              -0.0628   slack (VIOLATED)

``hold10652`` is revision B's, and ``hold12368`` was added by the ECO's
functional repair, whose own timing read one hold miss before it and
none of this setup path after it::

  [INFO FLW-0230] before func slow   setup    26.2 ps (      0.0), hold  -112.1 ps (   -112.1)
  [INFO FLW-0230] repaired func slow   setup    26.2 ps (      0.0), hold    28.4 ps (      0.0)

The endpoint that the buffer mends and the reason that the repair's view
misses the gating check were not traced. Everything else passes: hold
+8.3 ps at FF, port skew 14.6 ps, clock slew 35.7 ps, drop 1.372% and
0.984%, ``frozen`` with no change outside the listed exceptions, and the
goals (314 cells added of 350, none removed, moved or resized, 522 nets
routed again of 650). The miss stands in ``signoff/pending``. The ECO's
new flops hang on ``clknet_leaf_60_core_clk_south``, 20.8 um from the
patch's centre, with five clock buffers of their own.

6. Own checks
=============

Make stopped after S46, so no own check ran inside the command. Several
ran by hand from their scripts while the ECO was built (SLVT share, spares,
chain bound, summed drop, revision A's four-state simulation and flat
timing of both revisions), and then, with make idle, this command ran in the
same folder at the same commit::

  make -k -j3 --output-sync=target own-checks scan-sim-slice scan-sim-top scan-sim-top-b-eco SCAN_SOURCE=final THREADS=4

Its results are listed below. Each check run by hand gave the same result.

==========================  ==================================================
Check                       Result
==========================  ==================================================
SLVT share                  slice 3.9%, A 0.1%, B 0.1%, ECO 0.1% (VT PASS)
Four-state reset            A and ECO 163 cycles, XCHECK PASS
Flat timing, A              FLAT PASS: setup +40.3 ps at SS, hold +9.5 ps at FF
Flat timing, B              FLAT PASS: setup +42.0 ps at SS, hold +9.5 ps at FF
Flat timing, ECO            FLAT FAIL: setup -53.8 ps at SS (-66.6 ps in all),
                            hold +9.1 ps at FF
Summed drop                 A 1.478% and 1.571%, B 1.852% and 1.506%, ECO
                            1.870% and 1.522% (SUMMED DROP PASS)
Output spread               widest 8.26% at SS, derate 0.85 against 0.872
ECO against A and B         2,310 of 2,310 items
Spares                      every level passes, worst 17.91, 23.14, 23.20 and
                            23.20 um
Chain bound                 longest 2,947 at A, 2,964 in the ECO
Shift simulations           slice 2 of 2, A 10 of 10, ECO 10 of 10 chains
==========================  ==================================================

The ECO's flat miss is the path of S46's miss.

7. Not run
==========

* The port register stops' cases (``make test-port-stops``), the ECO
  overlap case (``make test-eco-overlap``), the power split (``make
  power-parts``) and the stage figures, all of which follow the own checks
  in ``make signoff``.
* A fix of the ECO's setup miss, and any trace of the hold miss that its
  repair mended.
* The release run.
