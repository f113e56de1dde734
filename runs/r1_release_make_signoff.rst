.. ===========================================================================
.. r1_release_make_signoff.rst : make signoff from a clean checkout
.. ===========================================================================

==============================================================
Run R1: ``make signoff`` from a clean checkout (release 1.0)
==============================================================

1. What ran
===========

``git clone`` of main into an empty folder, ``build`` linked to an empty
folder, then ``make -j2 THREADS=8 signoff``:

* Started at commit 02e616f (the top's SDC with the slices' early cell
  delays derated to 0.85, run P28's record). The slice was built from
  synthesis to its views, sign-off and all.
* Stopped by hand while the top's tree was built, and restarted at commit
  2104bd9, which changes only the top's two SDC files (20 ps more hold
  uncertainty at the slices' clock pins). Make then rebuilt the top from
  its floorplan, revision B from its floorplan, and the slice's sign-off;
  no slice stage was rebuilt, since none of their inputs changed.
* The top's sign-off (S16) ran; revision B's stopped at once with
  ``SIGNOFF ERROR: signoff/pending: hollowware_b:levels:channel_slice needs
  its reason, in three words or more``. After commit f1e99eb, which gives
  that row its reason and lists revision B's router marker, the rest of
  the target ran in the same folder by hand: ``make signoff-top-b`` (S17
  and ``make check-revision-b``), ``make xcheck vt-share flat-timing
  flat-timing-b output-spread``, ``make summed-drop`` and ``make
  scan-sim-slice scan-sim-top SCAN_SOURCE=final``.

The clone lies outside the project's folder, so the command's ``lock``
check had nothing to compare there (N/A in S15 to S17; it passed in S12 to
S14 in the project's folder), and ``record`` was N/A as in S12 to S14. Each
``--record`` wrote the clone's ``runs/signoff.csv``, which is committed.

2. The slice repeats run P23
============================

The slice's synthesised netlist, floorplan, placements, routed database,
final netlist and final DEF are identical, byte for byte, to those of run
P23, which was built stage by stage over several sessions at the same 8
threads. The two final GDS files have the same size and differ in 1,528
bytes, the first of them in the library's date record; the others were
not read.

3. Results
==========

.. code-block:: text

   top A eco round 1  before slow hold -1.1 ps, fast -1.9 ps; 6 endpoint delay cells,
                      54 hold buffers; 36 markers
         round 2      before slow setup +25.2 ps, fast hold +5.4 ps; 0 markers
         round 3      before slow setup +21.7 ps; 0 markers
   top B eco round 1  before slow hold -19.4 ps (TNS -732.0 ps); 1253 endpoint delay
                      cells, 440 hold buffers; 1 marker
         rounds 2, 3  1 marker each

   final      mode  corner   A setup  A hold   B setup  B hold
              func  slow        40.6    10.1      39.4    23.9
              func  typical    195.7    12.9     192.1    16.4
              func  fast       282.6     9.4     275.0    10.0
              shift slow       703.4    25.4     706.2    23.9
              shift fast       831.0     6.8     826.7    10.0

   S15  channel_slice  SIGNOFF OPEN, 25 passed; open: rtl (its tool: row)
                       setup +34.5 ps, hold +6.1 ps (FF), port skew 31.0 ps,
                       drop 0.457% / 0.497%, 61.46 mW
   S16  hollowware     SIGNOFF OPEN, 27 passed; open: levels (on S15)
                       setup +40.6 ps, hold +9.4 ps (FF), port skew 14.6 ps at SS,
                       drop 1.237% / 1.221%, 270.77 mW
   S17  hollowware_b   SIGNOFF OPEN, 27 passed; open: routing (1 marker, listed), levels
                       setup +39.4 ps, hold +10.0 ps (FF), port skew 17.0 ps at SS,
                       drop 1.008% / 1.065%, 271.17 mW, die 71,469 um2
   check-revision-b    2284 of 2284 checks pass

Own checks:

.. code-block:: text

   xcheck         XCHECK PASS, 163 cycles
   vt-share       slice 3.5%, top 0.0% (8 SLVT cells of 23,353)
   output-spread  PASS at SS, TT and FF (widest 7.18%, voted_flit[107])
   scan shift     slice 2 of 2 chains, top 10 of 10 (final netlists)
   summed drop    A: VDD 1.694%, VSS 1.717%; B: VDD 1.465%, VSS 1.562% (at most 3%)
   bad inputs     make test-own-checks: vt_share.py, xcheck.py (no reset), summed_drop.py
                  and output_spread.py each failed its bad case
   flat timing    revision A  SS func setup -15.5 ps (TNS -107.6 ps), hold +21.6
                              FF func setup +267.8, hold +9.6; shift passes
                  revision B  SS func setup -16.1 ps, hold +15.9
                              FF func hold +9.6; shift passes
                  FLAT FAIL at both revisions

The five worst flat paths of each revision start at a west register of
``g_edge[3]`` (``u_west_a.slice_flit[73]`` in A, ``[42]`` in B) and end in
``u_slice3``'s CRC check (``head_crc_good_a``/``_b``) or ingress entries;
each passes a top hold cell ``HB4xp67_ASAP7_75t_R`` of 110 to 126 ps at SS
in front of the slice's pin. The top's own timing gives those paths at least
its worst +40.6 ps: the slice model's setup checks at its inputs, like its
hold checks, come from its own clock and data paths without the derates
that flat timing applies there. The 20 ps of hold uncertainty at the slice
clock pins (commit 2104bd9) moved hold into the pass at both revisions
(P28: -0.8 ps at FF). That the same margin led the hold repair to these
cells is likely but was not measured: P28, without it, passed setup flat
(+28.3 ps at SS) on a placement built at 7 threads, not R1's.

4. What limits flat timing, and the next fix
============================================

``scripts/input_gap.tcl`` (a diagnosis run by hand) times R1's final slice
as its model is written, once with its derates and once without, and gives
the slack that the derates take at each of its 369 data inputs:

.. code-block:: text

   corner   setup gap mean   setup gap max               hold gap max
   slow          54.1 ps     57.0 ps (plane_b_flit[86])  38.9 ps (plane_b_valid)
   typical       39.6        42.6    (plane_b_flit[130]) 29.4
   fast          31.8        35.5    (plane_b_flit[130]) 23.9
   plane_a_flit[73] at SS: setup 55.8 ps, hold 33.5 ps

At ``u_slice3/plane_a_flit[73]`` the top reads +40.6 ps of setup at SS (its
worst path, S16's figure) and flat timing -15.5 ps: 56.1 ps apart, the
55.8 ps that the slice's derates take there. The 20 ps of hold uncertainty
of commit 2104bd9 is less than the hold gap at most inputs (up to 23.9 ps
at FF); hold passes flat because the hold repair leaves 10 ps of margin and
SS hold has more room.

Correction, after R1: ``scripts/input_gap.tcl`` timed each input from the
SDC's input delay, which counts from a reference register's clock pin, so
its gap also held the derate of that register's clock path, which the model
does not contain. Timed from an input delay of 0 on the ideal clock, as the
model's values are (flow/abstract.tcl since commit 4001594), the derates
take 42.4 ps of setup at ``plane_a_flit[73]`` at SS, and an input slew of
60 ps in place of the model's 0 takes another 19.9 ps there (a probe by
hand on R1's slice; at the top of R1, 48.5 ps rising and 39.3 ps falling
reached that pin at SS). The match of 55.8 ps against 56.1 ps above does
not show that the derates alone make the gap: the derates and the slew
together do. The script is removed; flow/abstract.tcl now writes each
view's additions to ``abstract/LEVEL.VIEW.gaps.txt``, and the figures above
stand as what the script gave.

The miss has moved with two changes: before them, hold -6.8 ps at SS in B
(P27); with the early derate of the slices' clock-to-output, B passes and A
misses hold by 0.8 ps at FF (P28, P29); with the hold uncertainty at the
slices' clock pins, hold passes and setup misses by 15.5 and 16.1 ps at SS
(R1). All come from one cause, a
slice model without its derates. The next change is a model that carries
them: for each slice input, the gap above added to the model's setup and
hold tables when flow/abstract.tcl writes them (and the hold uncertainty of
commit 2104bd9 then taken out). The top then has to find about 56 ps more
on its paths into the slices at SS, where its worst path has +40.6 ps,
so the top's hold cells in front of the slices (``HB4xp67``, 110 to 126 ps
at SS) would have to give way to delay with less spread between SS and FF.
It changes the slice's views and rebuilds both tops; it was not started.
