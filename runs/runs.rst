.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

====================
Hollowware-LSC runs
====================

1. Table
========

Each run that decided something is listed below, failed ones too. Timing is
at the slow corner (SS, 0.63 V, 100 C) in functional mode, with scan flops,
clock gates, 5% derates (10% on the SRAMs) and 30 ps setup uncertainty, on
placement estimates of the wires up to run P8 and on extracted parasitics
from run P9 on. Hold is given where it was timed. Overflow is from a trial global route
after detailed placement. Area is the placed standard-cell and macro area.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 12 8 8 8 10 8

   * - Run
     - Level, RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - P1
     - slice, first RTL
     - detailed placement
     - -803
     - -823
     - not run
     - 0
     - not run
     - 6,477
     - 37,562
   * - P2
     - slice, scan enable switching
     - detailed placement
     - -1,852
     - -4,421
     - not run
     - not run
     - not run
     - 6,486
     - 36,764
   * - P3
     - slice, commit 669456e
     - detailed placement
     - -198.5
     - -238
     - not run
     - 0
     - not run
     - 6,501
     - 37,320
   * - P4
     - top, on the placed slice's model
     - detailed placement
     - -30.7
     - -0.06
     - not run
     - 0
     - not run
     - 54,890
     - 20,590

   * - P5
     - slice, due-select tree (not kept)
     - detailed placement
     - -220.2
     - -150
     - not run
     - not run
     - not run
     - 6,634
     - 38,282
   * - P6 slice
     - slice, commit bb2367a
     - detailed placement
     - -198.5
     - -238
     - not run
     - 0
     - not run
     - 6,501
     - 37,320
   * - P6 top
     - top, commit bb2367a
     - detailed placement
     - -154.9
     - -0.16
     - not run
     - 1,292
     - not run
     - 54,877
     - 20,616
   * - P7
     - slice, 48 tags, first lookahead
     - detailed placement
     - -197.1
     - -202
     - not run
     - not run
     - not run
     - 5,972
     - 32,861
   * - P8 slice
     - slice, commit 3529832
     - detailed placement
     - -35.9
     - -0.19
     - not run
     - 0
     - not run
     - 5,897
     - 31,532
   * - P8 top
     - top, commit 3529832
     - detailed placement
     - -29.5
     - -0.06
     - not run
     - 0
     - not run
     - 51,393
     - 20,329
   * - P9
     - slice, commit c95d442
     - final, GDS
     - -50.0
     - -4.15
     - -4.1 (FF)
     - 0
     - 0 (router)
     - 6,614
     - 39,047
   * - P10
     - slice, ECO stage
     - final, GDS
     - -32.6
     - -0.70
     - +4.9 (FF)
     - 0
     - 0 (router)
     - 6,639
     - 39,380
   * - P11
     - slice, port buffers, macro straps (not adopted)
     - detailed route; ECO stopped
     - -51.8
     - -3.32
     - not run
     - 0
     - 0 (router)
     - 6,640
     - 39,235
   * - P12
     - top, clock tree by region
     - final, GDS
     - -465.7
     - -31.6
     - +13.8 (FF)
     - 0
     - 42 (router)
     - 52,688
     - 30,783
   * - P13
     - slice, SLVT ECO, port buffers, register-file straps
     - final, GDS
     - -24.3
     - -0.31
     - +8.2 (FF)
     - 0
     - 0 (router)
     - 6,581
     - 39,049
   * - P14
     - top, slice links (stopped)
     - global route, hold repair
     - -67.6
     - -0.30
     - RSZ-0050
     - not run
     - not run
     - 52,884
     - 32,622
   * - P15
     - slice, M5 every 2.7 um, SRAM clock buffers, two ECO rounds
     - final, GDS
     - -44.0
     - -0.55
     - +5.4 (FF)
     - 0
     - 0 (router)
     - 6,643
     - 39,556
   * - P16
     - top, slice links, on the slice of P15
     - global route (stopped with the session)
     - -86.9
     - -0.23
     - not run
     - 0 (before repair)
     - not run
     - 52,492
     - 28,763
   * - P17
     - top revision B, first run
     - global route (stopped, congestion)
     - -53.7
     - -0.14
     - not run
     - 2,774
     - not run
     - 52,384
     - 27,623
   * - P18
     - slice, third ECO round on P15 (S4)
     - final, GDS
     - +0.4 (S4)
     - 0
     - -39.3 (FF)
     - 0
     - 0 (router)
     - 6,652
     - 39,581
   * - P19
     - slice, clock gates clustered by unit, three ECO rounds
     - final, GDS, views
     - +21.1
     - 0
     - +6.7 (FF)
     - 0
     - 0 (router)
     - 6,490
     - 37,545
   * - P20
     - top trials on P16's placement: taps by channel, guard layer
     - detailed route (trial)
     - -2.8
     - -0.003
     - +7.6 (FF, global route)
     - 0
     - 0 (router)
     - 52,374
     - 27,614
   * - P21
     - top revision B trial on P16's placement, guard layer
     - detailed route (trial)
     - 0 failing
     - 0
     - +7.8 (FF, global route)
     - 0
     - 0 (router)
     - 52,405
     - 27,858
   * - P22
     - top, on the slice of P19
     - final, GDS, views
     - +20.2
     - 0
     - -3.5 (FF)
     - 0
     - 0 (router)
     - 52,469
     - 28,506
   * - P23
     - slice, ECO on the extracted reference register, swaps keep wires, slew repeaters
     - final, GDS, views
     - +34.5
     - 0
     - +6.1 (FF)
     - 0
     - 0 (router)
     - 6,506
     - 37,742
   * - P24
     - top, on the slice of P23, delay cells at hold endpoints, third ECO round
     - final, GDS, views
     - +38.9
     - 0
     - +5.1 (FF)
     - 0
     - 0 (router)
     - 52,484
     - 28,664
   * - P25
     - top revision B, on P24's placement and P23's slice
     - final, GDS, views
     - +39.5
     - 0
     - +10.1 (FF)
     - 0
     - 0 (router)
     - 52,398
     - 27,760
   * - P26
     - top, slice abstract with supply pins cut at the M5 straps, port register balance in the ECO
     - final, GDS, views
     - +45.0
     - 0
     - +4.9 (FF)
     - 0
     - 0 (router)
     - 52,479
     - 28,616
   * - P27
     - top revision B, on P26's placement, same changes
     - final, GDS, views
     - +40.1
     - 0
     - +10.0 (FF)
     - 0
     - 0 (router)
     - 52,550
     - 29,560
   * - P28
     - top, slices' early clock-to-output derated to 0.85 in the SDC
     - final, GDS, views
     - +37.2
     - 0
     - +10.0 (FF); flat -0.8 (FF)
     - 0
     - 0 (router)
     - 52,510
     - 28,971
   * - P29
     - top revision B, on P28's placement, same SDC
     - final, GDS, views
     - +44.8
     - 0
     - +10.0 (FF); flat +9.6 (FF)
     - 0
     - 0 (router)
     - 52,606
     - 30,096
   * - R1
     - ``make signoff`` from a clean checkout: slice (identical to P23), top with 20 ps more hold uncertainty at the slices' clock pins
     - sign-off S15, S16
     - slice +34.5, top +40.6; flat -15.5
     - 0
     - slice +6.1, top +9.4 (FF)
     - 0
     - 0 (router)
     - 52,489
     - 28,697
   * - R1, B
     - top revision B of run R1
     - sign-off S17
     - +39.4; flat -16.1
     - 0
     - +10.0 (FF)
     - 0
     - 1 (router)
     - 52,678
     - 30,857
   * - P30
     - top on a slice model with the slice's derates and input slew (R1's slice, views rewritten), in a copy of R1's build folder
     - sign-off S20, S21
     - slice +34.5, top +24.9; flat +35.5
     - 0
     - slice +6.1, top +9.5 (FF); flat +9.6 (FF)
     - 0
     - 0 (router)
     - 52,544
     - 29,416
   * - P30, B
     - top revision B of run P30
     - sign-off S23
     - +40.2; flat +49.8
     - 0
     - +10.1 (FF); flat +9.6 (FF)
     - 0
     - 0 (router)
     - 52,685
     - 31,008
   * - R2
     - ``make signoff`` from a clean checkout (release 1.1): flops named after the RTL's registers, ECO balance cells behind the taps
     - sign-off S24, S25
     - slice +26.0, top +31.4; flat +26.0
     - 0
     - slice +7.6, top +4.1 (FF); flat +6.7 (FF)
     - 0
     - 0 (router)
     - 52,562
     - 29,919
   * - R2, B
     - top revision B of run R2
     - sign-off S26
     - +30.4; flat +26.0
     - 0
     - +7.5 (FF); flat +9.4 (FF)
     - 0
     - 0 (router)
     - 52,551
     - 29,748

   * - E1
     - functional ECO (FATAL_TIME) on R2's revision B, new flops on leaf 19
     - patch, first repair round
     - -52.2 before repair
     - -0.17
     - -17.1 (FF) before repair
     - 0
     - 0 (router)
     - \-
     - 29,997
   * - E2
     - E1 with the leaf rule (launch slack 100 ps)
     - patch, first repair round
     - -38.9 before repair
     - -0.13
     - +2.1 (FF) before repair
     - 0
     - 194 (router)
     - \-
     - \-
   * - E3
     - E2 with each OR gate at its register and a free site around new cells
     - patch, stopped
     - \-
     - \-
     - \-
     - 0
     - 160 (router)
     - \-
     - \-
   * - E4
     - E3 with the new flops' scan enable from a buffer of their own
     - final, sign-off without record
     - +15.2
     - 0
     - +9.6 (FF)
     - 0
     - 0 (router)
     - 52,590
     - 30,084

   * - R3
     - clean build and sign-off of release 1.2 (reroute step finds escaped names)
     - sign-off S27, S29
     - slice +26.0, top +36.0; flat +26.0
     - 0
     - slice +7.6, top +6.5 (FF); flat +6.5 (FF)
     - 0
     - 0 (router)
     - 52,561
     - 29,911
   * - R3, B
     - top revision B of run R3
     - sign-off S28
     - +30.4; flat +26.0
     - 0
     - +7.5 (FF); flat +9.4 (FF)
     - 0
     - 0 (router)
     - 52,551
     - 29,748
   * - R3, ECO
     - revision B with the fatal-time ECO (run E4's stage) on R3's revision B
     - sign-off S30 (record), S31
     - +15.2; flat +15.2
     - 0
     - +9.6 (FF); flat +9.2 (SS)
     - 0
     - 0 (router)
     - 52,590
     - 30,084

   * - R4
     - candidate build of release 1.3 (spares, balanced chains, mirroring in its own session)
     - sign-off S32, S33 (record)
     - slice +31.2, top +41.9; flat +32.5
     - 0
     - slice +8.1, top +8.9 (FF); flat +9.5 (FF)
     - 0
     - 0 (router)
     - 52,552
     - 29,645
   * - R4, B
     - top revision B of run R4
     - sign-off S34 (record), FAIL
     - -9.4; flat -22.8
     - -0.009
     - +2.3 (FF); flat +7.4 (FF)
     - 0
     - 0 (router)
     - 52,698
     - 31,192
   * - R4, ECO
     - revision B with the fatal-time ECO on R4's revision B
     - sign-off S35 (record), FAIL (slew)
     - +11.1; flat -1.6
     - 0
     - +9.7 (FF); flat +10.0 (FF)
     - 0
     - 0 (router)
     - 52,733
     - 31,502
   * - P31, B
     - R4's revision B placement with the tree fix, timing ECO without the lock
     - timing ECO (own extraction)
     - +31.4
     - 0
     - +5.5 (FF)
     - 0
     - 0 (router)
     - 52,632
     - 30,437
   * - P31, B lock
     - the same route, timing ECO with kept cells locked
     - timing ECO (own extraction)
     - over +40
     - 0
     - +6.0 (FF)
     - 0
     - 0 (router)
     - 52,626
     - 30,379
   * - R5
     - slice of candidate R5 of release 1.3, at 6cef490
     - slice tree stage, stopped
     - slice tree -20.4
     - -0.111
     - \-
     - \-
     - \-
     - 6,486
     - 37,356
   * - R6
     - second candidate of release 1.3, at 6408e0c (tree fix, ECO lock, mirroring sessions)
     - sign-off S36, S37 (record); S37 FAIL (port skew)
     - slice +12.4, top +41.0; flat +45.6
     - 0
     - slice +7.4, top +1.8 (FF); flat +1.8 (FF)
     - 0
     - 0 (router)
     - 52,532
     - 29,494
   * - R6, B
     - top revision B of run R6
     - sign-off S38 (record), FAIL (port skew)
     - +40.8; flat +42.8
     - 0
     - +8.1 (FF); flat +8.1 (FF)
     - 0
     - 0 (router)
     - 52,543
     - 29,605
   * - R6, ECO
     - revision B with the fatal-time ECO on R6's revision B
     - sign-off S39 (record, by hand), FAIL (port skew, clock slew)
     - +9.1; flat +9.1
     - 0
     - +8.1 (FF)
     - 0
     - 0 (router)
     - 52,574
     - 29,868
   * - P32, A
     - revision A from R6's floorplan at df66b17 to 2a1402f (port registers' clock fixes), R6's slice
     - sign-off ``--only timing``, FAIL (R6's pending row only)
     - +37.6; flat +42.0
     - 0
     - +4.6 (FF); flat +4.6 (FF)
     - 0
     - 0 (router)
     - 52,536
     - 29,526
   * - P32, B
     - revision B of the same trial
     - sign-off ``--only timing``, FAIL (R6's pending row only)
     - +32.0; flat +39.9
     - 0
     - +1.9 (FF); flat +1.9 (FF)
     - 0
     - 0 (router)
     - 52,583
     - 30,006
   * - P32, ECO on R6
     - fatal-time ECO with the new flops' clock buffers, on R6's revision B, at eda1f67 with 88aa1c6's change
     - sign-off ``--only timing,logic,project,placement,bench``, FAIL (pending rows, port skew, levels)
     - +10.0
     - 0
     - +8.1 (FF)
     - 0
     - 0 (router)
     - \-
     - \-
   * - P32, ECO
     - fatal-time ECO on the trial's revision B, at 88aa1c6
     - patch step, stopped
     - \-
     - \-
     - \-
     - 0
     - 188 (router)
     - \-
     - \-
   * - P33, replay
     - P32's patch route replayed on the trial's placed patch, with a report and database after each pass
     - patch route, four passes
     - \-
     - \-
     - \-
     - 0
     - 189 (router) in every pass; 5 on a fresh check
     - \-
     - \-
   * - P33, ECO 1
     - fatal-time ECO on the trial's revision B (P32), at 9ad7817
     - sign-off ``--only timing,logic,project,placement,bench,layout,decks``, FAIL (hold at FF)
     - +9.3
     - 0
     - -0.52 (FF)
     - 0
     - 0 (router)
     - 52,615
     - 30,282
   * - P33, ECO 2
     - fatal-time ECO on R6's revision B, at 9ad7817
     - sign-off ``--only timing,logic,project,placement,bench,layout,decks``, FAIL (R6's port skew, 55.86 ps)
     - +9.7
     - 0
     - +6.5 (FF)
     - 0
     - 0 (router)
     - 52,576
     - 29,890
   * - P33, ECO 3
     - fatal-time ECO at fdf8bdd, 8 threads, on a revision B built at 9a938ec at 8 threads (the same DEF as P32's)
     - sign-off ``--only timing,logic,project,placement,bench,layout,decks``, PARTIAL (no check failed)
     - +10.3
     - 0
     - +1.53 (FF)
     - 0
     - 0 (router)
     - 52,615
     - 30,282
   * - P33, ECO 1, fdf8bdd
     - fatal-time ECO at fdf8bdd, 4 threads, on the trial's revision B (P32); final DEF equal to ECO 3's
     - sign-off ``--only timing,logic,project,placement,bench,layout,decks``, PARTIAL (no check failed)
     - +10.3
     - 0
     - +1.53 (FF)
     - 0
     - 0 (router)
     - 52,615
     - 30,282
   * - P33, ECO 2, fdf8bdd
     - fatal-time ECO at fdf8bdd on R6's revision B
     - sign-off ``--only timing,logic,project,placement,bench,layout,decks``, FAIL (R6's port skew, 56.17 ps)
     - +11.3
     - 0
     - +8.1 (FF)
     - 0
     - 0 (router)
     - 52,577
     - 29,893
   * - R7
     - candidate with the slice's store-read fix, at 203def5 (clone brought to 2e235ba, no stage input changed)
     - slice global route, stopped (GRT-0232 when the repair's incremental routes end)
     - slice tree -9.7
     - -0.056
     - \-
     - 0 at the first route, GRT-0232 after repair
     - \-
     - 6,525
     - 37,788
   * - P34, A
     - slice, R7's RTL, soft blockages over store A's channels
     - first global route (trial, four threads)
     - tree -23.5
     - -0.095
     - -13.9 (FF, tree)
     - 1,920 (pattern route), 0 after rip-up
     - \-
     - 6,523
     - 37,931
   * - P34, AB
     - slice, R7's RTL, soft blockages over both stores' channels (c18b65a)
     - global route stage (four threads)
     - -101.2
     - -25.539
     - -7.4 (FF)
     - 1,912 (pattern route), 0 after repair
     - \-
     - 6,613
     - 38,987
   * - P34, A25
     - slice, R7's RTL, partial blockages (25%) over store A's channels
     - detailed placement, stopped (DPL-0033, 416 row-end cells)
     - \-
     - \-
     - \-
     - \-
     - \-
     - 6,102
     - 33,514
   * - R8, slice
     - candidate at c18b65a, slice of the store-read fix with the store-channel blockages
     - sign-off S40, PASS
     - +23.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 6,581
     - 37,245
   * - R8, revision A
     - candidate at c18b65a
     - sign-off S41, FAIL (ir 7.49%, die area 77,836 um2)
     - +37.5
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 52,445
     - 24,001
   * - R8, revision B
     - candidate at c18b65a
     - sign-off S42, FAIL (ir 8.79%, die area, one clock slew 62.3 ps, frozen not run)
     - +42.3
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 52,466
     - 24,231
   * - R9, slice
     - R8's slice, sign-off again at 0311484
     - sign-off S43, PASS
     - +23.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 6,581
     - 37,245
   * - R9, revision A
     - candidate at 0311484: outline held at 254.232 x 305.100 um, rows beside the slices cut
     - sign-off S44, PASS
     - +40.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 52,455
     - 24,118
   * - R9, revision B
     - candidate at 0311484
     - sign-off S45, PASS
     - +40.2
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 52,506
     - 24,636
   * - R9, ECO
     - fatal-time ECO on R9's revision B
     - sign-off S46, FAIL (setup -62.8 ps at one hold buffer of the ECO, pending)
     - -62.8
     - -0.085
     - +8.3 (FF)
     - 0
     - 0
     - 52,542
     - 24,950
   * - P35
     - the ECO's rounds with the mode guard, its check and final reports on R9's patch
     - final reports; no sign-off
     - +26.2
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - \-
     - \-
   * - R10, slice
     - candidate at 929914c, from an empty folder; R8's final DEF
     - sign-off S47, PASS
     - +23.2
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 6,581
     - 37,245
   * - R10, revision A
     - candidate at 929914c; R9's final DEF
     - sign-off S48, PASS
     - +40.3
     - 0
     - +10.0 (FF)
     - 0
     - 0
     - 52,455
     - 24,118
   * - R10, revision B
     - candidate at 929914c; R9's final DEF
     - sign-off S49, PASS
     - +40.2
     - 0
     - +9.7 (FF)
     - 0
     - 0
     - 52,506
     - 24,636
   * - R10, ECO
     - fatal-time ECO with the mode guard on R10's revision B
     - sign-off S50, FAIL (only the stale pending row); S51 with the row removed
     - +26.2
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 52,542
     - 24,947

2. Records
==========

Each run of the table has a record in this folder, named after the run.
Runs E1 to E4 share one record (``e_fatal_time_eco.rst``). Run R4's record is
``r4_candidate_1_3.rst``. Run P31's record (``p31_revision_b_west_edge.rst``)
also holds candidate R5, which stopped in the slice's tree stage. Run R6's
record is ``r6_candidate_1_3.rst``, run P32's ``p32_port_registers_clock.rst``,
run P33's ``p33_eco_patch_route.rst``, run R7's
``r7_candidate_1_3.rst`` and run P34's ``p34_store_channels.rst``. Runs R8 and
R9 share ``r8_candidate_1_3.rst``, and run P35 and candidate R10
``r10_candidate_1_3.rst``.
