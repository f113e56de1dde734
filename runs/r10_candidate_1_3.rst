.. ===========================================================================
.. r10_candidate_1_3.rst : trial P35 and candidate run R10 of release 1.3
.. ===========================================================================

=======================================================
Run P35 and candidate R10: the ECO's repair views
=======================================================

1. Cause of S46's setup miss
============================

Run R9's fatal-time ECO gave SIGNOFF FAIL on setup at SS (S46, -62.8 ps,
``voted_ready[3]`` to the enables of ``g_edge[3].u_east.u_spill_gate`` and
``u_output_gate``, behind ``hold12368`` and ``hold10652``). R9's ECO
databases and logs were read again at commit 09ea107.

* ``hold12368`` was not added by the functional round. Its output net
  ``net12367`` is in the shift round's list of rerouted nets
  (``reports/eco_shift_rerouted.txt``); the functional round's 10 hold
  buffers lie elsewhere. The shift round added 3 cells for 5 endpoints
  below its 10 ps hold margin at FF.
* The -112.1 ps hold miss that the functional round read at SS before its
  repair was the patch's new register ``fatal_time[17]`` (from
  ``u_log_collector.record[370]``), which that round's buffers mended.
* In shift mode, ``voted_ready[3]`` reaches the D pin of
  ``g_edge[3].u_east.slice_room`` with 10.2 ps of hold at FF on the
  patch's wires (the scan enable selects SI, but the D arc stays timed),
  and 4,756.6 ps of setup to the clock gates, since shift mode's inputs
  have 5 ns in a 10 ns period. The shift round buffered the port's net
  for its 10 ps margin.
* In functional mode the same buffer adds 112.2 ps at SS to the path to
  the clock gates, which had +60.3 ps on the patch's wires. No step of the
  stage timed functional mode after the shift round; the functional
  round's report (+26.2 ps) came before it.

A session of the flow reads one mode's constraints. The ECO's shift round
therefore kept setup in shift mode only, and nothing in the stage read
functional mode on its result. The same holds for the timing ECO rounds of
every level, which repair in functional mode and never time shift mode.

2. Fix
======

Commits dd68203, 3dbd54e and 75675fa (``flow/mode_guard.tcl``,
``flow/functional_eco.tcl``, ``flow/eco.tcl``, ``eco.mk``, ``Makefile``):

* The session that extracts the wires for a repair round also times the
  other mode on them at SS and lists every net whose driver has less than
  250 ps of setup there, each confirmed by its worst path. The repair
  holds those nets ``dont_touch``, which ``repair_timing`` and
  ``repair_design`` leave alone, and clears the mark before the database
  is saved. The ECO's rounds guard each other; each level's timing ECO
  rounds guard shift mode.
* After both rounds the ECO extracts its routed result and times each
  mode at SS and FF, both corners in one session. A slack below zero stops
  the stage (FLW-0258) and keeps the database as ``5_3_eco_missed.odb``.

The check was run first on R9's ECO database, which it must stop::

  [INFO FLW-0257] functional eco check func slow   setup   -60.6 ps (    -80.1), hold    28.4 ps (      0.0)
  [INFO FLW-0257] functional eco check func fast   setup   258.7 ps (      0.0), hold     8.3 ps (      0.0)
  [ERROR FLW-0258] functional eco check: func misses setup -60.6 ps at slow

S46 read -62.8 ps and +8.3 ps on the same database. Shift mode passed there
(+705.8 ps, +8.3 ps). With both corners loaded, the check read setup 2.2 ps
better than sign-off. After R10 had started, the check was split into one
session for each mode and corner (SS, TT, FF), as sign-off and the final
reports read them; on R9's ECO database it then reads sign-off's figures::

  [INFO FLW-0257] functional eco check func slow   setup   -62.8 ps (    -84.6), hold    28.4 ps (      0.0)
  [ERROR FLW-0258] functional eco check: func misses setup -62.8 ps at slow

Two slips of the first commit showed in the trial below and in a probe:
the slack property of an input with no path through it (``reg_wdata[16]``
and ``scan_enable`` in shift mode read -5,068 and -5,505 ps) listed 18
inputs, and the timer's net names lack the database's escapes, so the
shift round stopped with FLW-0254 on ``g_edge[0].u_east.output_free``.
Both were fixed (3dbd54e, 75675fa) before R10's last start.

3. Trial P35: the mended rounds on R9's patch
=============================================

The ECO's two rounds, its check and its final reports ran at 4 threads on
R9's patched database (``5_1_patch.odb``), in R9's build folder, by the
stage's own commands, from 19:47 UTC. The functional round ran at dd68203,
the shift round and the rest at 75675fa.

* The functional round gave R9's result: 10 hold buffers, 56 cells, 111
  nets routed, +26.2 ps at SS and +10.0 ps of hold at FF in its view.
  Its guard held the 18 pathless inputs of the first commit, which no
  repair had buffered in R9.
* The shift round's guard listed 11,319 of 26,499 nets (functional setup
  below 250 ps at SS); the round found its 5 endpoints below the margin
  (7.7 ps at FF) on held nets only and added nothing.
* The check and the final reports, one session for each mode and corner
  as sign-off reads them, gave::

    [INFO FLW-0257] functional eco check func slow   setup    26.2 ps (      0.0), hold    28.4 ps (      0.0)
    [INFO FLW-0257] functional eco check func fast   setup   294.5 ps (      0.0), hold     2.5 ps (      0.0)
    [INFO FLW-0257] functional eco check shift slow   setup   705.8 ps (      0.0), hold    29.5 ps (      0.0)
    [INFO FLW-0257] functional eco check shift fast   setup   825.7 ps (      0.0), hold     2.5 ps (      0.0)

  The least hold, +2.5 ps at FF in both modes, is
  ``u_slice0/voted_valid`` to ``g_edge[0].u_east.slice_room``, without a
  hold buffer. The functional round read every endpoint at +10.0 ps or
  more before its route, and the shift round read +7.7 ps at least on the
  routed result, in views that estimate the new nets. R9's shift round
  buffered three inputs (``voted_ready[3]``, ``plane_a_flit[211]``,
  ``plane_b_flit[273]``) and routed again, and R9's least hold was +8.3 ps;
  why this endpoint lost 5 to 7 ps against the rounds' views was not
  traced.

The final database of P35 held two nets of two pins or more without
wires, ``g_edge[0].u_east.slice_valid`` (the net of that least hold path)
and ``_00195_``; the patched database before the rounds held none. The
shift round's log shows no wire taken out and no route, and the step that
dropped the wires was not traced. Its repair tried buffers and took them
back (``RSZ-0064``, no buffer kept), which reconnects the trial nets'
pins, and the incremental global route at the round's end, which follows
such changes, is the likely step. The round then saved the database
without a detailed route, since it had changed no cell. In R9
the shift round routed, which mended them unseen. Without wires the two
nets time as ideal, so the hold above is not the layout's. Commit 929914c
routes every net that a round leaves without wires with the round's own
(FLW-0260), and the check stops on any such net (FLW-0261).

The shift round ran again at 929914c on P35's database, from 20:39 UTC.
It added nothing, routed the two nets (0 router markers), and the check
and final reports then gave::

  [INFO FLW-0260] functional eco: shift repair left 2 nets without wires, routed with the round: _00195_ {g_edge\[0\].u_east.slice_valid}
  [INFO FLW-0257] functional eco check func slow   setup    26.2 ps (      0.0), hold    28.4 ps (      0.0)
  [INFO FLW-0257] functional eco check func fast   setup   294.5 ps (      0.0), hold     9.1 ps (      0.0)
  [INFO FLW-0257] functional eco check shift slow   setup   705.8 ps (      0.0), hold    29.5 ps (      0.0)
  [INFO FLW-0257] functional eco check shift fast   setup   825.7 ps (      0.0), hold     7.7 ps (      0.0)

The final reports, one session for each mode and corner, read +26.2 ps at
SS and +9.1 ps of hold at FF (``core_reset_n``) in both modes. The check
of nets without wires stops P35's first final database (FLW-0261, two
nets). P35 ran no sign-off.

4. Candidate R10
================

R10 is ``git clone`` of main at commit 929914c into an empty folder beside
the locked files, with ``build/`` a link to an empty folder, then, from
20:38 UTC on 2026-12-27::

  make -j3 --output-sync=target signoff SIGNOFF_FLAGS=--record THREADS=8

Three earlier starts at dd68203, 1e4a9c1 and 75675fa were stopped within
their first 25 minutes, in the slice's stages, for the fixes of section 2
and of finding H2. Make ended at 00:10 UTC on 2026-12-28 (exit 2) on S50.
Its sign-off runs are S47 (slice), S48 (revision A), S49 (revision B) and
S50 (revision B with the fatal-time ECO), each with ``--record``::

  SIGNOFF PASS channel_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS hollowware: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS hollowware_b: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF FAIL hollowware_b_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, faults, record
  slack/pending/setup/func/SS [fail] nothing fails under the pending row hollowware_b_eco:slack:setup/func/SS: remove the row

S50's one failing item is the pending row of R9's miss, under which
nothing failed. The row was emptied from ``signoff/pending`` in the
clone's working tree, and the ECO's sign-off ran again in the same
folder, as make runs it (S51)::

  signoff run signoff/hollowware_b_eco.toml -j 6 --record --out build/signoff/hollowware_b_eco

S51 gave SIGNOFF PASS (00:45 UTC)::

  SIGNOFF PASS hollowware_b_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

with S50's figures: setup +26.2 ps at SS (``u_control_registers.address_q[0]``
to ``read_data[31]``), hold +8.3 ps at FF (``u_slice0/voted_valid`` to
``g_edge[0].u_east.slice_room``), port skew 14.6 ps, clock slew 35.7 ps,
drop 1.372% and 0.984%, 271.7 mW, ``frozen`` with no change outside the
listed exceptions, and the goals: 311 cells added of 350, none removed,
moved or resized, 516 nets routed again of 650. S50 and S51 wrote the same
record figures (``runs/signoff.csv``).

4.1 Slice and tops
------------------

The slice's final DEF is byte for byte R8's
(``bc89c820d760979724cab92fffefb23a1dad2f1b``), and both tops' final DEFs
are R9's (revision A ``56ad75a2...``, revision B ``ff4f347d...``). Each
timing ECO round's guard held no net at any level (shift mode's least
setup slack in the rounds' views: slice 4,210.2 ps, tops 713.8 ps). S47 to
S49 gave the figures of S43 to S45 (record R8 and R9, section 5), except
the control mutants caught at revision A, 18 of 20 against 19 in S44.

4.2 Fatal-time ECO
------------------

The ECO's rounds gave::

  [INFO FLW-0230] repaired func slow   setup    26.2 ps (      0.0), hold    28.4 ps (      0.0)
  [INFO FLW-0230] repaired func fast   setup   294.5 ps (      0.0), hold    10.0 ps (      0.0)
  [INFO FLW-0260] functional eco: func repair left 113 nets without wires, routed with the round: ...
  [INFO FLW-0255] mode guard: 11319 nets held from the repair (build/hollowware_b_eco/reports/eco_shift_guard.txt)
  [INFO FLW-0232] functional eco: shift repair added 0 cells and swapped 0 in place, 0 nets to route
  [INFO FLW-0260] functional eco: shift repair left 2 nets without wires, routed with the round: _00195_ {g_edge\[0\].u_east.slice_valid}
  [INFO FLW-0257] functional eco check func slow   setup    26.2 ps (      0.0), hold    28.4 ps (      0.0)
  [INFO FLW-0257] functional eco check func fast   setup   294.5 ps (      0.0), hold     8.3 ps (      0.0)
  [INFO FLW-0257] functional eco check shift slow   setup   705.8 ps (      0.0), hold    29.5 ps (      0.0)
  [INFO FLW-0257] functional eco check shift fast   setup   825.7 ps (      0.0), hold     7.7 ps (      0.0)

The functional round's 113 nets without wires are its own 111 changed
nets, whose wires it takes out, and two more, ``_02254_`` and
``g_edge[0].u_east.slice_valid``; the shift round then left
``g_edge[0].u_east.slice_valid`` and ``_00195_`` without wires, as in P35.
Both rounds routed with no router marker.

.. image:: ../doc/images/hollowware_b_eco_routed_r10.png

The ECO's final DEF is ``331eac3922ac15a99e2035c486e2268478cedf41``. The
slice and both tops are pictured in run R8's and R9's images, whose
layouts R10 repeats.

5. Own checks
=============

Make stopped at S50, so the own checks ran afterwards in the same folder
and clone (commit 929914c, ``signoff/pending`` emptied), from 00:14 UTC::

  make -k -j2 --output-sync=target xcheck vt-share flat-timing flat-timing-b output-spread \
    xcheck-b-eco flat-timing-b-eco check-revision-b-eco check-spares check-chain-bound \
    test-port-stops test-eco-overlap scan-sim-slice scan-sim-top scan-sim-top-b-eco stage-figures \
    SCAN_SOURCE=final THREADS=4
  make check-revision-b THREADS=4
  make summed-drop power-parts

Each make ended with exit 0, and every check passed:

==========================  ==================================================
Check                       Result
==========================  ==================================================
SLVT share                  slice 3.9%, A 0.1%, B 0.1%, ECO 0.1% (VT PASS)
Four-state reset            A and ECO 163 cycles, XCHECK PASS
Flat timing                 FLAT PASS at A, B and the ECO; setup at SS +40.3,
                            +42.0 and +26.2 ps, hold at FF +9.5, +9.5 and
                            +9.1 ps
Output spread               widest 8.26% at SS (``voted_flit[93]``), derate
                            0.85 against at most 0.872
Revision checks             B against A 2,303 of 2,303; ECO 2,310 of 2,310,
                            32 added flops at links 415 to 446 of chain 8
Spares                      7 of 7 checks at every level; worst 17.91 um
                            (slice), 23.14 um (A), 23.20 um (B, ECO)
Chain bound                 2,947 (A, chain 0), 2,964 (ECO, chain 8)
Port register stops         every case stopped or passed as it must
ECO overlap stop            built: passed, moved: stopped, as each must
Scan shift                  22 chains of 22 (slice 2, A 10, ECO 10), SCAN PASS
Summed drop                 A 1.478% and 1.571%, B 1.852% and 1.506%, ECO
                            1.870% and 1.522% (``make summed-drop``, after S51)
Power split                 POWER PARTS PASS at every level
                            (``make power-parts``, after S51)
Stage figures               written; kept as ``r10_stage_figures.txt``
                            for a release run's ``STAGE_REFERENCE``
==========================  ==================================================
