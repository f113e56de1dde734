.. ===========================================================================
.. r3_release_1_2.rst : clean build and sign-off of release 1.2
.. ===========================================================================

==============================================================
Run R3: clean build and sign-off of release 1.2
==============================================================

1. What ran
===========

``git clone`` of main into an empty folder beside the locked files
(``/work/rel3``, ``build/`` a link to an empty folder), so that the sign-off
command's ``lock`` check is judged in every run. All stages ran at
``THREADS=8``. The run was not one make command, and the steps below give
what ran at which commit.

1. ``make -j2 THREADS=8 handoff`` at commit cf22118 (release 1.1's stage
   inputs), from 21:43 UTC on 2026-12-25. It stopped in revision A's
   reroute step (section 2).
2. ``make -j2 THREADS=8 handoff`` at commit 4c629a7, which fixes that step
   and adds the functional ECO, from 00:03 UTC. Make kept the slice and
   both tops up to their ECO stages, ran both tops' ECO stages again (their
   reroute script had changed), and built revision B's functional ECO. It
   ended with exit 0 at 01:31.
3. While the ECO stage ran, at commit 4c629a7: ``make signoff-top-b
   SIGNOFF_JOBS=4`` (S27 slice from 00:57 and S28 revision B from 01:13,
   both ``--release``). At commit 643876b (documents and the ECO
   configuration's goals only): ``signoff run signoff/hollowware.toml
   --release`` (S29 revision A, from 01:18), the candidate ``signoff run
   signoff/hollowware_b_eco.toml --record`` (S30, from 01:44), the own
   checks of
   ``make own-checks`` by target, the three shift simulations and
   ``make power-parts``.
4. At commit 9336351, which commits S30's 15 record rows: ``signoff run
   signoff/hollowware_b_eco.toml --release`` (S31, from 02:13), then
   ``make summed-drop``. Commit 87adaae, between them, only orders the
   make includes (the ECO's flat timing had no reports before it); the
   ECO's own checks and the three shift simulations ran at that commit.

2. Revision A's reroute step
============================

The first pass stopped in revision A's ECO stage. Its third round ended
with 11 router markers, and the reroute step then could not find a net that
a marker named::

  [INFO FLW-0124] reroute: 11 markers in the ECO's last route
  [ERROR FLW-0125] reroute: no net g_edge[2].u_west_b.slice_flit[35]

The router's report prints a net of a flattened module without the
database's escapes, which hold it as ``g_edge\[2\].u_west_b.slice_flit\[35\]``
(a port's net, ``plane_b_flit[357]``, is held as printed). Release 1.1's
runs never reached this line, because their last rounds ended without a
marker (R1's one marker named ``_07390_``). ``flow/reroute.tcl`` now tries
the escaped name when the printed one is not found (commit 4c629a7). A
stage with no marker leaves its database as before, and revision B's ECO
came out the same as in run R2 (section 3).

Revision A's tree stage did not repeat run R2's. Its placement (DEF) was
the same as R2's, but the tree stage's legalisation mirrored one instance
more::

  R2: [INFO DPL-0020] Mirrored 7740 instances
  R3: [INFO DPL-0020] Mirrored 7741 instances

From there revision A's databases differ from R2's (global route -42.5 ps
against -39.4 ps, the ECO's third round 11 markers against 0). Its
sign-off figures stay within the 2% of the record (``record`` passes in
S29). The slice and revision B repeated R2 to the figure (section 3). The
cause of the extra mirror was not traced; the stage's input files and
thread count were R2's.

3. Results
==========

Every sign-off run of the release used ``--release`` and judged ``lock``
and ``record``. The table below gives the main figures against release 1.1
(run R2).

================  ==========  ===========  ============  ===========  =============  ==========
Level             Run         Setup (SS)   Hold (FF)     Port skew    Drop VDD/VSS   Power
================  ==========  ===========  ============  ===========  =============  ==========
Slice             S27 (S24)   +26.0 ps     +7.6 ps       42.5 ps      0.420/0.562%   61.59 mW
Revision A        S29 (S25)   +36.0 ps     +6.5 ps       34.8 ps      1.026/1.066%   271.57 mW
                              (+31.4)      (+4.1)        (35.9)       (1.030/1.072)  (271.59)
Revision B        S28 (S26)   +30.4 ps     +7.5 ps       38.3 ps      1.037/0.995%   271.50 mW
ECO, candidate    S30         +15.2 ps     +9.6 ps       37.7 ps      1.037/0.995%   271.58 mW
ECO, release      S31         +15.2 ps     +9.6 ps       37.7 ps      1.037/0.995%   271.58 mW
================  ==========  ===========  ============  ===========  =============  ==========

The slice and revision B gave R2's figures. The own checks on R3's
databases are listed below.

=============================  =============================================================
Check                          Result
=============================  =============================================================
Flat timing, revision A        pass: setup +26.0 ps at SS, hold +6.5 ps at FF
Flat timing, revision B        pass: setup +26.0 ps at SS, hold +9.4 ps at FF
Flat timing, ECO               pass: setup +15.2 ps at SS, hold +9.2 ps (SS), +9.4 ps (FF)
Summed drop                    pass: A 1.446/1.628%, B and ECO 1.457/1.557% (VDD/VSS)
Slice outputs' earliest paths  pass: widest 7.05% at SS (log_valid)
Four-state reset simulation    pass at revision A and at the ECO, 163 cycles each
SLVT share                     pass: slice 3.6%, top 2.4%
Revision B against A           pass: 2284 of 2284 checks
ECO against A and B            pass: 2287 of 2287 checks; 32 added flops at links 535 to 566
                               of chain 8
Shift simulation               pass: slice 2 of 2 chains, revision A 10 of 10, ECO 10 of 10
                               (chain 8 of 5,156 flops)
FATAL_TIME proof               pass, and four mutated copies fail
Power by part                  pass at every level; the ECO's standard cells 13.24 mW
                               against revision B's 13.16 mW
=============================  =============================================================

4. The ECO in R3
================

Revision B's final database was R2's to the figure, and the ECO stage gave
run E4's results: 32 flops and 218 cells patched on
``clknet_leaf_65_core_clk_south``, 331 nets routed with no marker, 86 hold
buffers and 3 threshold swaps in the functional round, none in the shift
round (hold +10.1 ps at FF). The frozen comparison (S30) found no change to
ports, pins, pin order, outline or placement, and 32 new sinks of the clock
tree, which ``except`` allows. ``equiv`` proved 5219 of 5219 registers
against the patched synthesis, and ``rtl`` against the patched RTL.

5. Not checked, or weak
=======================

- The release was not one ``make signoff`` from an empty folder: the base
  levels were built at commit cf22118 and finished at 4c629a7, and the
  sign-off runs and own checks ran as separate commands (section 1). No
  stage input differs between those commits and the release commit but
  ``flow/reroute.tcl`` (section 2) and the ECO's own files.
- Revision A's tree stage does not repeat from run to run at 8 threads
  (section 2); the cause was not traced.
- No mutant of the sign-off draws (S30, S31) fell in the new register's
  logic. The bench fails on the base RTL (0x15 reads zero), and the proof's
  four mutated copies fail; these stand in.
- The ECO's chain report keeps revision B's wire length for chain 8
  (7,388 um); the 32 new links are not added to it.
