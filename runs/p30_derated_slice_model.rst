.. ===========================================================================
.. p30_derated_slice_model.rst : both top revisions on a slice model that
.. carries the slice's derates and its input slew
.. ===========================================================================

==========================================================================
Run P30: both top revisions on a slice model with its derates
==========================================================================

1. Change
=========

Run R1 passed the top at +40.6 ps of setup at SS and missed flat timing by
15.5 ps on the same path (``u_slice3/plane_a_flit[73]``). The slice's model
(write_timing_model) gives each input one setup and one hold value, timed
without the slice SDC's derates and at an input slew of 0 ps. Timed again
on R1's slice from an input delay of 0 on the ideal clock, which is what
the model's values hold, the derates take 42.4 ps of setup there at SS and
an input slew of 60 ps another 19.9 ps; 48.5 ps (rising) and 39.3 ps
(falling) reached that pin at the top of R1 (probes by hand).

- ``flow/abstract.tcl`` (commits 4001594, 3d5e715): after
  write_timing_model, each input of the level is timed again at the port,
  once as the model was written, once with the derates (setup at an input
  slew of 80, 55 and 45 ps at SS, TT and FF, hold at 0 ps), and the
  difference is added to the model's value. The slew is written into each
  data input as its ``max_transition``, so that the top keeps its slews
  under it; at the top of R1, 166 of 1,492 slice inputs were above 80 ps at
  SS. Each view's additions go to ``abstract/LEVEL.VIEW.gaps.txt``. An
  input whose model value plus its slack here differs by more than 1 ps
  from the others of its clock is timed again on its own clock alone, and
  where the model still falls short of the session's timing, the shortfall
  is added too.
- The top's SDCs, func and shift (commits 4001594, 3eae4e1): the 20 ps of
  extra hold uncertainty at the slices' clock pins (commit 2104bd9) are
  dropped.
- The ECO stage of a top ends with ``flow/reroute.tcl`` (commit 4c64f33),
  which routes again the nets at the router's remaining markers; with none,
  it leaves the database as it is.
- The final reports, which write ``final.MODE.sdc`` for sign-off, now
  follow the shift SDC's content (commit 3eae4e1).

2. How it ran
=============

Not a clean checkout: run R1's build folder was copied, and make rebuilt
what the changes touched, at 8 threads a stage, ``make -j2 THREADS=8
signoff`` in ``/work/main``. The slice's databases are R1's, which are P23's;
only its three Liberty views were written again.

- First pass (commit 4c64f33): slice views, then both top revisions from
  the floorplan to the final database and reports, and the slice's
  sign-off S18. The tops' own views stopped the pass: the step did not yet
  allow two clocks.
- Two more passes with uncommitted versions of the step, each stopped by
  hand or by the step: one stopped on the tops' reset inputs, whose model
  values did not match the session's timing; the other wrote the tops'
  views without the step, ran the slice's sign-off again (S19) and started
  both tops' sign-offs, which were stopped before their end once revision
  A's read hold -8.4 ps in shift at FF against a ``final.shift.sdc`` that
  still held the 28 ps. None of their figures is used here.
- Final pass (commits 3d5e715, 3eae4e1, d4b7016): the final reports of all
  three levels again (shift SDC), the tops' views, then sign-off S20
  (slice), S22 (revision B), S21 (revision A), the own checks and the
  shift simulations (``make signoff``, exit 0). S23 (revision B) ran by
  hand afterwards (section 7).
- The slice's three views, written again in a scratch folder with the
  final script, are byte for byte the same as those that the first pass
  wrote (``cmp``). The checksum of ``flow/abstract.tcl`` in the build
  folder was therefore dated back by hand before the later passes, so
  that make would not rebuild the tops on views of the same content; the
  tops' views were deleted so that they were written again.
- Flat timing (``make flat-timing``, ``make flat-timing-b``, 2 threads)
  ran by hand on the databases of the first pass, which the later passes
  did not change; ``make signoff`` then found them up to date.

3. Result, revision A
=====================

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   repair_design            -1766.3  -2008390.1    51861.5   0.678    23409 -
   detail_place                 0.0         0.0    51861.5   0.678    23409 -
   cts                         -3.4        -3.4    52469.1   0.686    28676 -
   global_route                 0.0         0.0    52507.9   0.687    29057 0
   detail_route                 0.0         0.0    52507.9   0.687    29057 drc=0
   eco                          0.0         0.0    52544.0   0.687    29416 drc=0

   eco round 1  before slow setup -4.9 ps, hold +2.7 ps; fast hold +4.8 ps
                7 balance cells, 76 hold buffers, 3520 nets changed; 0 markers
   eco round 2  before slow setup -8.1 ps; 7 balance cells, 63 hold buffers; 0 markers
   eco round 3  before slow setup -1.7 ps; 1 balance cell, 31 hold buffers; 0 markers
   reroute      0 markers, database unchanged

   final      mode  corner  setup_wns  hold_wns
              func  slow        24.9      13.1
              func  typical    195.5      14.3
              func  fast       280.0       9.5

R1's top had 28,697 cells; P30's has 29,416. No round put delay cells at
hold endpoints.

4. Result, revision B
=====================

.. code-block:: text

   stage                     wns_ps      tns_ps   area_um2    util    cells overflow
   cts                          0.0         0.0    52480.6   0.747    28685 -
   global_route                -1.8        -3.4    52531.4   0.747    29183 0
   detail_route                -1.8        -3.4    52531.4   0.747    29183 drc=0
   eco                          0.0         0.0    52685.0   0.750    31008 drc=0

   eco round 1  before slow setup -10.3 ps, hold -20.0 ps (TNS -763.3 ps)
                5 balance cells, 1115 endpoint delay cells, 350 hold buffers,
                6569 nets changed; 994 markers after its route
   eco round 2  before slow setup -43.0 ps; 1 balance cell, 5 hold buffers; 0 markers
   eco round 3  before slow setup +0.3 ps; 3 hold buffers; 0 markers
   reroute      0 markers, database unchanged

   final      mode  corner  setup_wns  hold_wns
              func  slow        40.2      25.8
              func  typical    198.0      15.1
              func  fast       280.6      10.1

R1's revision B ended with one M5 marker; P30's ends with none, so the
reroute step had nothing to do here. Run by hand on a copy of R1's
revision B ECO database and marker report (``flow/reroute.tcl``, 8
threads), it took out the wires of ``_07390_``, the one net that the
marker names (no other net was taken out: the step also takes the nets of
cells within a micron of a marker), routed it again,
and the router ended with 0 markers (was 1). That database was not carried
on to a final stage or a sign-off run.

5. Flat timing
==============

Worst reported paths of ``make flat-timing`` and ``make flat-timing-b``:

.. code-block:: text

   revision A   slow  func   setup +35.5 ps   hold +22.6 ps
                fast  func   setup +263.5     hold  +9.6
                slow  shift  setup +707.0     hold +25.9
                fast  shift  setup +829.4     hold  +9.7
                FLAT PASS
   revision B   slow  func   setup +49.8 ps   hold +25.8 ps
                fast  func   setup +277.8     hold  +9.6
                slow  shift  setup +717.1     hold +25.8
                fast  shift  setup +826.7     hold +10.0
                FLAT PASS

R1 read -15.5 ps (A) and -16.1 ps (B) at SS. The top now reads less setup
than flat timing (A: +24.9 ps against +35.5 ps), as it should, since the
model judges setup at the slew limit; hold at FF agrees within 0.1 ps
(+9.5 ps at the top, +9.6 ps flat).

6. What the model carries
=========================

Additions of the slice's views (``build/channel_slice/abstract/*.gaps.txt``),
over the 738 check values (369 inputs, two transitions):

.. code-block:: text

   corner   setup mean   setup max                 hold mean   hold max
   slow       62.1 ps    70.7 ps (plane_b_flit[1])   21.4 ps   26.2 ps (plane_b_valid)
   typical    43.0       49.5    (plane_b_flit[1])   15.9      19.5
   fast       32.9       37.8    (plane_b_flit[156]) 12.8      15.7

On the tops' own views, ``core_rst_n`` and ``reg_rst_n`` fall short of
their sessions' timing on their own clocks: the top SDC's
``set_max_delay`` from the two resets, which write_timing_model leaves
out, costs 409.9 ps and 9,079.9 ps of setup at SS on revision A's view
(296.2 and 9,067.0 ps at TT, 229.9 and 9,059.6 ps at FF; flow warning
FLW-0131 in each view's log); the shortfall is added to those views.

7. Sign-off
===========

All ``signoff run --record`` with signoff 1.6d, in ``/work/main``.

.. code-block:: text

   run  level          verdict                       setup     hold      port skew  drop VDD / VSS    power
   S18  slice          OPEN, 26 passed, open rtl     (first pass; its folder was reused)
   S19  slice          OPEN, 26 passed, open rtl     (a stopped pass; its folder was reused)
   S20  slice          OPEN, 26 passed, open rtl     +34.5 ps  +6.1 FF   31.0 SS    0.457 / 0.497 %   61.46 mW
   S21  top, rev. A    OPEN, 28 passed, open levels  +24.9 ps  +9.5 FF   20.3 SS    1.150 / 1.225 %   270.97 mW
   S22  top, rev. B    OPEN, 29 passed, open levels  +40.2 ps  +10.1 FF  13.3 SS    (not valid, below)
   S23  top, rev. B    OPEN, 29 passed, open levels  +40.2 ps  +10.1 FF  13.3 SS    1.150 / 1.174 %   271.30 mW

The slice's ``rtl`` check fails the same 61 of 5,330 registers in S18 to
S20 as in S7, S12 and S15 (its ``tool:`` row), and both tops' ``levels`` check is open on
it; every other check passes at every level. ``lock`` passed in each run.
Clock slew at TT: slice 40.5 ps, top 20.2 ps, revision B 17.4 ps (S20,
S21, S23). Revision B's routing passes with no marker (S23).

S22 started while the slice's S20 was emptying its folder, since revision
B's sign-off target did not wait for the slice's (fixed in commit 1cb50ae):
it found no slice run, so ``levels`` said that no run had judged the
slice's GDS and the power left the slices out (25.44 mW). S23 is the same
configuration run again by hand on the same databases, after S20.

Own checks of the final pass (``make signoff``): flat timing PASS at both
revisions (section 5); summed drop PASS (revision A VDD 1.607%, VSS 1.722%
from S20 and S21; revision B VDD 1.607%, VSS 1.671% from S20 and S23,
``make summed-drop`` run again after S23); ``make output-spread`` PASS (widest
7.18% at SS, ``voted_flit[107]``); ``make xcheck`` PASS, 163 cycles; SLVT
share slice 3.5%, top 0.8%; scan shift on the final netlists, slice 2 of 2
chains and top 10 of 10; ``make check-revision-b`` 2284 of 2284.

By hand, ``scripts/output_spread.tcl`` on revision A's final top (no
derates, no output load): the earliest path to a top output is up to 7.30%
shorter than its latest at SS (``reg_ack``, 175.0 against 188.8 ps),
5.89% at TT and 5.64% at FF (R1: 7.99%, 5.76%, 5.60%).
