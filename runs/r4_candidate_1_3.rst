.. ===========================================================================
.. r4_candidate_1_3.rst : candidate build of release 1.3
.. ===========================================================================

==============================================================
Run R4: candidate build of release 1.3
==============================================================

1. What ran
===========

``git clone`` of main into an empty folder beside the locked files
(``/work/rel4``, ``build/`` a link to an empty folder), then
``make -j2 --output-sync=target signoff SIGNOFF_FLAGS=--record THREADS=8``.
Its sign-off runs are S32 (slice), S33 (revision A), S34 (revision B) and
S35 (revision B with the fatal-time ECO), each with ``--record``.

1. At commit 02c37e1, from 04:09 UTC on 2026-12-26. The slice was built to
   its views by 05:09 and signed off (SIGNOFF PASS), and both tops were
   placed. Revision A reached detailed routing and revision B its
   congestion step.
2. The make command was stopped at 05:26, because the trial of section 3.4
   had shown the top's spare flops hung straight on register leaves. Commit
   d5eb6d4 changes only the top's tree script, and the same make command
   was started again in the same folder at 05:30. Make kept the slice,
   both tops' synthesis and revision A's placement, and reran revision A
   from its tree stage, revision B from its detailed placement (whose
   database the stop had removed) and the slice's sign-off run, which is a
   phony target.

3. The resumed command stopped at 06:47 in the functional ECO's repair
   step, after revision A's sign-off run (S33, SIGNOFF PASS) and revision
   B's hand-off::

     [ERROR FLW-0231] functional eco: repair moved or resized hold8145

   Commit e39fc70 took it for a legalisation move and locks the start
   cells again before legalisation. To finish within the session, the
   remaining steps ran as separate commands from 07:22, at that commit:
   the slice's sign-off run again (S32, whose folder the phony target had
   emptied), revision B's (S34) and ``make check-revision-b
   REVISION_B_STAGE=final`` in one sequence, and ``make
   handoff-top-b-eco`` beside it. The ECO stage stopped again, and the
   stop, which now names the cells, showed a swap across footprints::

     [ERROR FLW-0231] functional eco: repair moved or resized hold8145 (HB4xp67_ASAP7_75t_R at 1188 79650, now {1188 79650} BUFx4_ASAP7_75t_SL)

   The threshold swap counts BUFx4 as the delay cell's faster twin. Commit
   54b85b8 holds the start cells' delay cells through the swap, and
   ``make handoff-top-b-eco`` ran again from 07:36, then the ECO's sign-off
   run (S35), the own checks, the shift simulations and the stage figures.

So R4 is not one clean command. Release 1.3's release run must be one
clean ``make signoff`` of the release commit, and its stage figures are
compared with R4's (section 6).

2. Changes against release 1.2
==============================

The table below lists what changed in the stage inputs.

=================================  ==========================================
Change                             Files
=================================  ==========================================
Spare clusters after global        ``flow/spares.tcl``, ``flow/global_place.tcl``,
placement; revision B moves A's    ``flow/*/spares.txt``, level settings
Runs of 274 top flops behind each  ``flow/scan_stitch.tcl``, top settings
slice chain
Mirroring in a session of its own  ``flow/cts.tcl``, ``flow/cts_mirror.tcl``
Spare flops held off the tree,     ``flow/cts.tcl`` (hung on the nearest
then given leaves                  leaf), ``flow/hollowware/clock.tcl`` (own
                                   buffers at the top)
ECO chain report with the new      ``flow/functional_eco.tcl``
links' wire
Chain reports as make targets      ``Makefile``
=================================  ==========================================

3. Trials
=========

The trials ran in a development folder that took run R3's synthesis and
floorplans, with R3's slice views for the tops.

3.1 Stitch
----------

The first top placement stopped in the stitch::

  [ERROR FLW-0098] scan stitch: u_slice0/scan_out[0] reaches scan_out[0] through more than its port buffer

Timing-driven global placement had put buffers between each slice's
``scan_out`` pin and its port. The stitch now takes them out and gives the
port a buffer of its own (design review, V2).

3.2 Grid
--------

The first top grid read the two log SRAMs as slices, anchored its rows at
their middle and gave 35 clusters, none in a channel (design review, V1).
With only the slices read, revision A's placement has 48 clusters, and
``make check-spares`` gives a worst row point 23.14 um from a complete
cluster, at the west edge between a channel and a slice middle.

3.3 Spare flops as tree sinks
-----------------------------

With the spare flops as sinks, the top's tree got an east tap at slice 0
for one spare flop and a longer north tap::

  [INFO FLW-0065] clock tap north: 11 sinks
  [INFO FLW-0065] clock tap east3: 1 sinks

Held off the tree and hung on leaves afterwards, the tree taps equal R3's
(924 sinks in the south tap, 356 in each west tap), and global route gave
the figures below.

==========================  ====================  ====================
Figure at global route      Spares on the tree    Spares held off
==========================  ====================  ====================
Setup at SS                 -54.8 ps              -7.7 ps
Hold at FF                  +0.1 ps               +7.1 ps
Cells                       30,923                30,111
==========================  ====================  ====================

3.4 Spare flops on register leaves
----------------------------------

A partial sign-off run of the routed trial top
(``--only equiv,rtl,structure,constrained,clocks,electrical``) passed
``equiv``, ``rtl``, ``structure`` and ``constrained`` with the spares and
runs in place, and failed ``clocks``::

  slew/func/TT: 112.56 ps (at most 60), spare_c19_09/CLK; 7 of 5235 pins over
  port_skew/func/SS/core_clk: 0.069593 ns (at most 0.04715), g_edge[3].u_east.voted_valid$_SDFFE_PN0P_/CLK

The top's channels and bands have few register leaves, and the spare flops
lay up to 76 um from the driver of the leaf that they took. Those in the
east column loaded the leaves of the east port registers. The top's tree
script now gives each spare flop buffers of its own, the first beside the
leaf's driver and one every 20 um (84 buffers for 48 spare flops). After the
tree stage the worst spare clock slew at TT is 26.1 ps on placement
estimates. The slice's spare flops lie among registers, and S32 passes
``clocks`` with them hung straight on leaves. The trial's
``slew/func/SS`` miss at ``u_slice2/plane_a_flit[16]`` (84.6 ps against
80 ps) was on R3's slice views and was not traced further.

3.5 ECO chain report
--------------------

On R3's revision B with a chain report in the new format, the ECO's patch
step wrote chain 8 as 5,156 flops and 7,492.3 um, the 32 new flops adding
104.3 um to R3's 7,388.0 um::

  [INFO FLW-0211] functional eco: 32 flops join chain 8 after timestamp\[4\]$_SDFF_PN0_, +104.3 um of chain

4. Stages
=========

The stage figures of R4 are listed below, from the stage summaries (setup
WNS and TNS at SS in ps, cells) and the tree stage's mirroring.

=================  ===============  ===================  ===================  ===================
Stage              Slice            Revision A           Revision B           Fatal-time ECO
=================  ===============  ===================  ===================  ===================
Tree               -20.4, 37,381    -59.0, 29,015        -58.8, 29,154
Mirrored cells     11,553           8,013                7,709
Spare clock        28 flops on      48 flops, 83         48 flops, 94
                   leaves           buffers              buffers
Global route       -92.0, 38,223    0.0, 29,311          -0.8, 29,560
Detailed route     0 markers        0 markers            0 markers
ECO rounds         3, 0 markers     3, 18 then 0         3, 51 then 0
                   each             markers              markers
Cells after ECO    38,296           29,645               31,192               
=================  ===============  ===================  ===================  ===================

The tree stage's own report reads the SDC in the mirroring session, which
chooses the port budgets' reference register again, so its figures differ
from those of the repair before it. Revision B's timing ECO added 1,632
cells in three rounds, against 334 at revision A.

5. Sign-off
===========

The sign-off runs of R4 are listed below, against release 1.2's (run R3).

=======================  =================  ==================  ==================  ==================
Figure                   Slice S32 (S27)    Rev. A S33 (S29)    Rev. B S34 (S28)    ECO S35 (S31)
=======================  =================  ==================  ==================  ==================
Verdict                  PASS               PASS                FAIL                FAIL
Setup at SS              +31.2 (+26.0)      +41.9 (+36.0)       -9.4 (+30.4)        +11.1 ps (+15.2)
Hold at FF               +8.1 (+7.6)        +8.9 (+6.5)         +2.3 ps (+7.5)      +9.7 ps (+9.6)
Port skew at SS          19.1 (42.5)        28.9 (34.8)         48.0 (38.3)         44.8 ps (37.7)
Clock slew at TT         43.8 (29.2)        32.4 (24.5)         47.6 ps (41.8)      47.6 ps (42.0)
Drop VDD, VSS (%)        0.479, 0.511       1.040, 1.098        1.036%, 1.136%      1.037%, 1.136%
Power (mW)               61.52 (61.59)      271.12 (271.57)     271.45 mW (271.50)  271.52 mW (271.58)
Placed cells             36,213 (36,164)    24,308 (24,574)     25,888 (24,444)     26,198 (24,780)
=======================  =================  ==================  ==================  ==================

Times are in ps. Revision B misses three items (section 6), which stand in
``signoff/pending``. The clock slew of every level is now a spare flop's.

6. Misses
=========

Revision B misses three items of S34 and its flat timing, each by a few
picoseconds, and each stands in ``signoff/pending``:

* setup at SS in func, -9.4 ps on one endpoint, ``plane_b_flit[627]`` to
  ``g_edge[3].u_west_b.slice_flit[99]``, through the hold cell ``hold8145``
  at the west edge. Flat timing reads -22.8 ps on a path of the same kind
  (``plane_a_flit[593]`` to ``g_edge[3].u_west_a.slice_flit[65]``);
* port registers' skew at SS, 47.98 ps against 47.15 ps, four west
  registers over;
* slew at SS at one slice input, ``u_slice3/plane_b_flit[79]``, 80.56 ps
  against 80 ps.

Revision B's timing ECO added 1,632 cells in its three rounds, where
revision A's added 334, and its placed cells rose from 24,444 (R3) to
25,888. Revision B's placement now starts from revision A's global
placement with the runs and spares in it, and the spares are moved onto its
grid after its own global placement. The misses lie at the west edge,
where the edge columns' spare clusters sit beside the port registers, and
were not traced further in this run. No fix was tried.

7. Fatal-time ECO
=================

The ECO stage ran on R4's revision B with its script as in release 1.2 but
for the chain report's new links (+124.1 um of chain 8) and the two repair
fixes of section 1. Its figures against the goals of
``signoff/hollowware_b_eco.toml`` are listed below (S35). The goals, derived
from the patch in run record E, hold without change: the patch is the same
250 cells, and the hold buffers came to 60 (86 in R3).

=================  ======  ======  ====
Figure             R3      R4      Goal
=================  ======  ======  ====
Cells added        336     310     350
Cells resized      3       4       32
Cells removed      0       0       0
Cells moved        0       0       0
Nets routed again  584     547     650
=================  ======  ======  ====

The ECO's setup at SS is +11.1 ps. Its worst paths are revision B's own, the
west input path that misses at revision B (-9.4 ps in S34, +11.1 ps after
the ECO's threshold swaps) and four west registers' paths into
``u_slice3`` (+16.7 to +23.4 ps). The ``read_data`` paths behind the read
term, which set R3's +15.2 ps, are not among the report's worst paths. So
the ECO's margin in R4 is set by revision B, and R3's loss of 15.2 ps on
the ``read_data`` paths was not measured again.

8. Not run
==========

* The release run, and so the stage-by-stage comparison. R4's stage
  figures are in ``runs/r4_stage_figures.txt`` (written by
  ``scripts/stage_figures.py``), for ``make signoff
  STAGE_REFERENCE=runs/r4_stage_figures.txt``. Since revision B must
  change to close its misses, a new candidate run will be needed first.
* A repeat of any stage of R4 at eight threads.
* ``make test-own-checks`` on R4's databases.
