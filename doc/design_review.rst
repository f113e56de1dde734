.. ===========================================================================
.. design_review.rst : design review findings and their fixes
.. ===========================================================================

==================================
Hollowware-LSC design review
==================================

1. Scope
========

The implementation plan was reviewed before any design work against the
statement of work alone, by working concrete cases through it: ordinary
operation (O), limits, errors and mode changes (E), and the budgets (B). A
second reading of the plan added the cases R2-1 to R2-6. Each finding below
gives the failing case, its severity, the fix and the test or run that covers
it. Bench cases are named after their finding in the self-checking testbench
(``tb/hollowware_tb.sv``). No requirement was eased.

2. Findings
===========

The findings and their fixes are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A CRC-bad copy with a flipped tag bit becomes the first copy of
       another tag and later pairs with a new transaction: both planes are
       fenced.
     - Serious
     - CRC checked at the skid entry and stored with the entry. A CRC-bad
       copy never touches the tag state (R4) and its partner leaves alone at
       the end of the window.
     - bench case O1
   * - O2
     - The window counts while the block's own back-pressure holds the late
       plane, so on-time copies become late and a healthy plane is fenced.
     - Serious
     - One time base per plane, stopped while the block holds that plane
       back (interface specification, section 6).
     - bench case O2, pipeline model
   * - O3
     - The window timer and an arriving partner both take a tag, giving two
       responses and a false late event.
     - Serious
     - Expiry is a third input of the single S1 update and the partner wins
       the tie (R12).
     - bench case O3, pipeline model
   * - O4
     - The east edge register has no room for the flit in flight when
       ``voted_ready`` falls, so a flit is lost or repeated.
     - Serious
     - Each east stage is a two-entry buffer with no added cycle when empty.
     - bench case O4
   * - O5
     - A stale copy meets a new copy of its tag in the same cycle and the
       direct compare fences both planes.
     - Serious
     - The owed check comes before the same-cycle compare (R6, R7).
     - bench case O5
   * - E1
     - As O2, with window 16, plane B four cycles behind and ``voted_ready``
       low for 30 cycles.
     - Serious
     - As O2.
     - bench case E1
   * - E2
     - As O3 at the window's last cycle. Window 0 was undefined.
     - Serious
     - As O3. Window 0 sends a copy alone at once unless its partner is at
       S1 in the same cycle (section 6).
     - bench case E2, window run
   * - E3
     - A lost copy leaves the owed flag set for good, so the tag is never
       voted again.
     - Serious
     - The owed record keeps a 16-bit signature. A copy of the owed plane at
       that tag with another signature retires the record as lost and is
       held as a new, suspect copy (R6, R9).
     - bench case E3, message model
   * - E4
     - A core reset alone, or a fence release, pairs stale copies with new
       transactions.
     - Serious
     - The block leaves core reset with both planes fenced. Software
       releases the fences with the planes idle, and the outcome of a
       release with copies in flight is specified (section 7).
     - bench case E4, reset run
   * - E5
     - The fence acts only at ingress, so held copies still leave alone
       after a fatal fault.
     - Serious
     - The fence is an input of the S1 update. Held copies of a fenced plane
       are discarded and the other plane's leave at once (R3, R5, R11).
     - bench case E5
   * - B1
     - The four-entry skid has no margin for an added register stage.
     - Serious
     - No register stage is ever added on a west link, and ready counts the
       entry that leaves in the same cycle (plan, section 7.3).
     - bench case B1, pipeline model
   * - B2
     - A single row of six SRAMs does not fit and starves the routing across
       it.
     - Serious
     - Two mirrored groups of three, pin edges facing channels of cell rows,
       and a track count per macro column under 70%.
     - floorplan report of the slice
   * - B3
     - A 50/50 slice port budget leaves too little for the CRC at the skid
       entry.
     - Serious
     - The slice's plane inputs get 20% of the period outside.
     - slice placement timing
   * - B4
     - The slice area rests on 0.1 um2 a cell, so the outline would start at
       59%.
     - Serious
     - The outline is derived from the first synthesis (plan, section 9).
     - first synthesis count
   * - B5
     - Only the edge columns are delayed, so north-band and south-band port
       registers break the skew limit.
     - Serious
     - Every top register that faces a slice pin or a block port sits on the
       delayed branch.
     - top clock tree run (not yet run)
   * - R2-1
     - A second lone send on one tag overwrites the single owed record, so a
       slow plane can fence both.
     - Serious
     - Each plane keeps an ordered owed list of four records, matched oldest
       first by tag. A full list fences that plane (R6, R13).
     - bench case R2-1
   * - R2-2
     - Identical repeated responses after one CRC error keep a healthy
       plane's copies dropped as stale.
     - Serious
     - A CRC-bad copy adds a credit to its plane. A lone send that finds a
       credit makes no owed record, because the missing copy is taken to be
       the CRC-bad one (R4, R13).
     - bench case R2-2
   * - R2-3
     - A late copy with different data after a lone send leaves as a second
       response.
     - Serious
     - A copy that disagrees with an owed record is held as suspect and is
       never sent alone unless a CRC credit explains the loss. At the end of
       its window it raises a divergence (R14).
     - bench case R2-3
   * - R2-4
     - A core reset during a register write executes the write again after
       the reset.
     - Serious
     - The core side leaves reset closed until it has seen the request low,
       and a pending request is completed without effect with read data
       0xFFFFFFFF (section 11).
     - bench case R2-4, reset run
   * - R2-5
     - An asynchronous reset assertion into synchronous-reset flops can tear
       a register write.
     - Serious
     - Both resets are synchronized on assertion and release, and the
       address and data registers are not reset, so a write happens whole or
       not at all (section 11).
     - bench case R2-5, reset run
   * - R2-6
     - The window restarts before a held-back plane can deliver, giving
       false late events.
     - Serious
     - The time base stays stopped up to the third cycle after the port's
       ready returns (section 6).
     - bench case R2-6, pipeline model

3. Known limits
===============

The rules leave the double-fault cases below, which are accepted because
each needs two independent faults of the planes.

* A copy lost without a CRC error on plane B, followed by identical
  responses on the same tag: each later plane B copy matches the owed record
  and is dropped as stale, plane A's copy leaves alone and counts a late
  event, until the late threshold fences plane B.
* A copy lost without a CRC error, followed by a new copy of the same tag
  whose partner then arrives after the window: the new copy is suspect and
  raises a divergence.
* A CRC credit is not tied to a tag. A CRC-bad copy on plane A followed by a
  late copy of another tag on plane A lets plane B's copy of that tag leave
  alone on the credit, and the late plane A copy then leaves as a second
  response, or, after tag reuse, as the response to the next transaction.

Three mutants of the testbench's draws are not caught, and no stimulus at
the ports can catch them:

* ``timer_free_a`` removed from ``other_kept_b`` in the scoreboard: it only
  matters when head B waits while the timer sends plane A's copy of head B's
  own tag. Rule R12 makes that head the partner, so the timer waits instead.
* The reset of ``window_reading`` in the log collector: its next value is
  zero in every cycle of a core reset, and a core reset lasts more than
  one cycle (32 at its minimum), so it is low when the reset ends in
  either case.
* ``record_valid[3]`` held at 1 in the owed list: it only matters when a
  fourth owed record has just been appended and the plane's waiting head
  has that record's tag. The append comes from a lone send of that tag, and
  in that cycle a head of the same tag would have been paired or voted, not
  left waiting.

Only a stored copy that reads back with a bad CRC reaches ``store_crc_b`` in
the vote or in the timer's send, and only CRC-good copies are written. The register-file model
therefore has an upset mode for the testbench, which does not reach inside
the design. With ``+upset_word`` and ``+upset_mask`` given, a write of that
data word is stored with the mask's bits inverted, on RTL and on netlists
alike. The store cases hold first copies of plane A and of plane B that
carry the word in all four slices, and check the third outcome of R8
against the reference model: the arriving copy leaves, the held copy's
plane counts a CRC error and gets no credit, no log record is made, the
tag is free for the next transaction, and a CRC threshold fences the plane.
They also hold copies that the timer sends alone, made due by their window,
by a partner fence and under an R14 credit, and check that none of them
leaves and that the holder's plane counts the bad read. A run of 40 cycles
with a bad head and a bad store read of plane A in every cycle checks that
each of the 320 CRC events reaches the counter. The store cases share a run with the second-review cases, because the bench
is limited to twelve runs.

4. Review of the top link change
================================

Sign-off run T1 of the first routed top missed setup by 179.6 ps on the event
and log links between the slices and the south band and by 428 ps on the
``fence_a`` output. The change registers each slice's events and log beats
beside the slice, with a two-entry log buffer, and gives every fence
destination its own register. It was reviewed against the statement of work
and the implementation plan before its layout was run. The findings below
came from that review, worked on the first proposal, which added a
broadcast register after the fence state machine.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - With ``CRC_THRESHOLD`` = 1, a threshold fence reaches the slices
       5 cycles after the event pulse, so a plane A copy in another slice
       that reaches S1 in the fifth cycle is compared and raises a
       divergence instead of being discarded (R3).
     - Serious
     - No stage after the state machine: the copies beside the slices and
       at the north pins load its next state, and the link's event register
       replaces the counters' own. Every event cause reaches all four
       slices within 4 cycles of its pulse (interface specification,
       section 7).
     - bench fence latency check
   * - L2
     - After a divergence in one slice, the other slices vote one more pair
       than the specification allows.
     - Medium
     - As L1. A divergence now reaches the other slices 4 cycles after its
       pulse, one more than before and within the requirement. The
       specification states it, and the divergent slice fences itself at
       S1 from the next cycle.
     - bench fence latency check
   * - L3
     - A bound counted from the state register would allow 6 cycles after a
       divergence.
     - Medium
     - The bounds are stated from the slice's event pulse and from the
       ``CONTROL`` write.
     - interface specification, section 7
   * - L4
     - A core reset in the middle of a record leaves beats in an unreset
       log buffer, which shift every later record of that slice.
     - Medium
     - The buffer's valid flags reset with the top's core reset stage, on
       the same edge as the slices; section 11 lists the links.
     - reset runs
   * - L5
     - The reset value of the north output copies is not given, so the pins
       could read unfenced while ``STATUS`` reads 0x3.
     - Low
     - The copies reset to the state machine's values (fenced, no fault).
     - bench reset check
   * - L6
     - The plan and the interface specification disagree on the fence path.
     - Low
     - Plan section 7.4 rewritten from the design as built.
     - plan, section 7.4
   * - L7
     - About 600 new registers in the channels have no clock branch there.
     - Low
     - The top's tree gets a tap for each channel and for each slice's
       share of the edge columns.
     - port-register skew at sign-off


5. Review of the fatal-time ECO
===============================

Revision B takes a new read-only register, ``FATAL_TIME`` (interface
specification, section 9.3), as a functional ECO on its signed-off routed
database. The specification change and the ECO plan were reviewed before the
patch was written, against the statement of work, the interface
specification, the top's RTL and the sign-off command's documentation. The
review worked the cycle trace in a short simulation of the patched fence and
register logic. Findings X1 to X5 were folded into the plan before that
review, and Y1 to Y6 came from it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The timing ECO's rounds add delay cells to revision B's clock tree
       (the port-register balance) and size and move start cells, so
       ``clock_tree`` and ``placement`` of the frozen comparison fail.
     - Serious
     - The ECO's rounds add hold buffers and swap threshold flavours in
       place only, with every start cell LOCKED through each legalisation.
       The stage stops if a start cell moved or changed its footprint.
     - ``frozen`` in the release run
   * - X2
     - The revision check compares chain order and register names with
       revision A, so the 32 new flops fail it.
     - Serious
     - On the ECO database it checks pins, order, outline and slices
       against revision A, and chains and registers against revision B,
       allowing exactly the added flops as one run in one chain.
     - ``make check-revision-b-eco`` and its bad cases
   * - X3
     - A run that records gives N/A for ``record``, so a release run that
       records the ECO cannot judge it.
     - Serious
     - A candidate run records the ECO. The release run records nothing
       and judges every level's record.
     - ``record`` in the release run
   * - X4
     - Loading on a rise of ``fault_fatal`` misses a divergence that meets
       ``CONTROL.CLEAR_FAULTS``, and the register keeps the time of the
       fault that software cleared.
     - Serious
     - The register loads whenever a divergence finds the fault clear or
       meets the clear (section 9.3).
     - bench case ``fatal_time_clear_meets_divergence``
   * - X5
     - The nearest clock leaf can be gated (the log window's gate opens only
       for a window load), so the new flops would miss the fault.
     - Serious
     - The new flops hang on an ungated ``core_clk`` leaf that already
       clocks the fence or register logic.
     - ``equiv``, bench cases ``fatal_time_capture_channel_0`` to ``_3``
   * - Y1
     - Every ``read_data`` bit reads the new register, so copying the
       changed registers' cones copies the whole read multiplexer: about
       1,720 gates added, 1,475 swept and 900 nets rerouted, with fan-outs
       of up to 37 on single flops that only hold buffers and threshold
       swaps could not repair, at 55.4 ps of setup slack.
     - Serious
     - Cones are copied for the new flops only. Each ``read_data`` flop
       keeps its cone, which gives zero at address 0x15, and takes the
       select term (ACCESS with address 0x15) AND the new bit through one
       OR gate in front of its data pin. Nothing is removed.
     - ``equiv`` against the patched synthesis, ``frozen`` figures
   * - Y2
     - The planned bench cases miss a load on every divergence, a clear of
       the register by ``CLEAR_FAULTS`` and a register that keeps only the
       low 16 bits, and they catch a load on the fault's rise only if the
       clear lands in exactly one cycle.
     - Serious
     - Added cases: divergences in consecutive cycles, a read after a lone
       clear, a clear one cycle too late and one too early. No bench run
       reaches TIMESTAMP bit 16, so a proof with a free 32-bit TIMESTAMP
       covers the upper bits.
     - bench cases ``fatal_time_consecutive_slices``,
       ``fatal_time_clear_keeps_channel_N``,
       ``fatal_time_clear_meets_divergence``; ``make test-fatal-time-proof``
   * - Y3
     - The stitching rule does not name the chain (chain 9 is the register
       clock's), the cut of a link through shift hold buffers or the scan
       enable, and the repair holds scan off, so the new links get no shift
       hold repair.
     - Minor
     - Chain 8 only, cut at the successor's SI pin behind its buffers, scan
       enable through a buffer of the patch on the port's net (on a start
       flop's enable net the router took up nets of 40 to 60 pins, run
       E3), and a second repair round in shift mode.
     - scan shift simulation, shift hold at FF
   * - Y4
     - No register request can be executed in the first cycle after the core
       reset, so a read there cannot return zero.
     - Minor
     - The specification gives the first read after the reset.
     - interface specification, section 9.3
   * - Y5
     - ``TIMESTAMP`` wraps after 2^32 cycles, so a fault can leave a zero
       time.
     - Minor
     - The specification says so and points to ``STATUS`` bit 2.
     - interface specification, section 9.3
   * - Y6
     - The register table and the contention rows name no cycle of the
       divergence, a clear acting one cycle after the load is not listed,
       and chain 8's new length is not given.
     - Minor
     - Every rule is tied to t + 2 of the slice's pulse, the late clear is
       listed, and section 12 gives the chain lengths.
     - interface specification, sections 9.3, 10 and 12

6. Review of the spare cells and scan chains
============================================

Release 1.3 adds spare cells at every level, balances the top's chains and
makes the build repeat. The plan was reviewed against the statement of
work, the project's scan, placement and ECO scripts and the sign-off
command's documentation before the flow changed, and findings Z1 to Z5 were
folded into it. A second review, by someone with no part in the plan, read
the plan and the first trial databases and gave V1 to V6. Findings T1 to
T3 came from the trials and the candidate run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Z1
     - A run of top flops ahead of a slice's chain drives the slice's
       ``scan_in`` pin from a flop, where the RTL drives it from the port,
       so ``equiv`` and ``rtl``, which compare a macro's inputs, fail.
     - Serious
     - Top runs join a slice's chain only behind it, from the slice's
       ``scan_out`` pin to the port.
     - ``equiv`` and ``rtl`` of both revisions and the ECO in the candidate
       run
   * - Z2
     - The bound held on the slice's placed DEF proves nothing, since the
       slice's chains are 2,665 flops by construction, and chain 8 would
       keep 5,124 flops with every check passing.
     - Serious
     - CI holds the bound on the top's synthesized netlist, per domain and
       split by the stitch settings, and ``make signoff`` on the placed
       chain reports.
     - ``make ci-chains`` with its bad cases ``no_runs`` and
       ``long_runs``, ``make check-chain-bound``
   * - Z3
     - Revision B with its own spares fails ``frozen`` (new cells with new
       names), and revision A's north-band clusters above B's core stop its
       placement.
     - Serious
     - Revision B keeps revision A's spares, with their names and types,
       and moves them onto its own grid.
     - ``frozen`` of revision B, ``make check-revision-b`` (spare sets)
   * - Z4
     - About 1% of the top's cells cannot give 25 um coverage, and a plain
       25 um grid misses whole channels.
     - Serious
     - The top's grid rows lie on the channel centres at half the slice
       pitch, and the count follows from the grid (2.3%).
     - ``make check-spares`` at every level, CI on the slice
   * - Z5
     - A spare flop with its clock tied off is an unclocked register, and
       ``constrained`` fails.
     - Serious
     - Spare flops hang on ungated ``core_clk`` leaves, with D, SI and SE
       tied.
     - ``constrained`` at every level in the candidate run
   * - V1
     - The top's grid took the log SRAMs for slices, anchored its rows at
       the SRAMs' middle and left every channel without a cluster (worst row
       point 120.9 um from a cluster).
     - Serious
     - The grid reads only the hardened slices' positions.
     - ``make check-spares`` (23.1 um at revision A's placement)
   * - V2
     - The top's stitch stopped, since timing-driven placement had put
       buffers between a slice's ``scan_out`` pin and its port.
     - Serious
     - The stitch takes those buffers out, and the port gets one of its
       own.
     - the stitch's own trace, the shift simulation
   * - V3
     - The shift simulation rejected the new chain report, and a run row read
       as a chain of its own would shift only 274 flops. The floorplan and
       revision checks counted spare flops as scan flops and registers
       without naming them.
     - Moderate
     - The shift simulation reads a run as the slice chain followed by the
       run, and the checks name spare flops by their prefix.
     - ``make scan-sim-top SCAN_SOURCE=final``, ``make
       test-revision-b-check``
   * - V4
     - The report's length column gives a run's length, so a bound check on
       it passes with runs of 340 flops, whose chains hold 3,005.
     - Moderate
     - The check adds the slice chain to each run.
     - bad case ``long_runs``
   * - V5
     - The spare check does not know how many clusters a level must have,
       so it judges only the clusters it finds.
     - Minor
     - Each level's settings give its cluster count (``spare_clusters``,
       14 in the slice, 48 at the top). The spare stage stops when its grid
       has another number of points, and the check fails a level whose
       complete clusters differ from that count.
     - bad case ``one_fewer`` (one cluster removed, coverage still within
       25 um), ``missing_cluster``
   * - V6
     - Two runs cannot show that a one-in-7,740 difference is gone unless
       its cause is found.
     - Moderate
     - The cause was traced to the tree stage's session, and mirroring runs
       in a session of its own (implementation specification, section 14).
     - the candidate and release runs' stage figures
   * - T1
     - Spare flops as sinks of the top's tree gave it an east tap at slice 0
       for one spare and a longer north tap. The trial's global route read
       -54.8 ps of setup at SS and +0.1 ps of hold at FF, against -7.7 and
       +7.1 ps with the spares held off.
     - Serious
     - The tree stage holds spare flops off the clock and hangs each on
       the nearest ungated register leaf.
     - tree taps of the candidate run, ``make check-spares``
   * - T2
     - A clean ``make signoff`` stopped before the ECO's patch step, since
       no rule made ``build/hollowware/reports/scan_chains.txt``, which
       run R3 had from an earlier command.
     - Serious
     - The chain reports follow their global placement in the Makefile.
     - the candidate run
   * - T3
     - The ECO's threshold swap on revision B of run R4 took BUFx4 (SLVT)
       as a delay cell's faster twin, which changes the cell's layout, and
       the stage stopped on it.
     - Serious
     - The start cells' delay cells are held through the swap.
     - the ECO stage of the candidate run, ``frozen`` and ``goals`` of S35

7. Review of revision B's closure
=================================

Run R4 passed at the slice and revision A and missed three items at
revision B's west edge. The plan for tracing and closing them was reviewed
against the statement of work, R4's record, the spare, clock, revision and
ECO scripts and the locked limits, and findings W1 to W5 were folded into
it. Findings C1 and C2 are the causes that run P31 found in R4's databases.
Finding V5 of section 6 is closed by its new bad case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The ECO's goals were to be derived again from the ECO run. A bound
       taken from the figure that it judges passes by construction, and
       extra hold buffers on revision B's +2.3 ps would raise it.
     - Serious
     - The goals stay as derived from the patch in run record E. A figure
       over its goal stands in ``signoff/pending``.
     - ``goals`` of the ECO's sign-off run in the candidate run
   * - W2
     - Grid points kept out of the port-register columns leave the edge
       row points at least 27.7 um from a cluster, and fewer points at
       revision B alone stop the spare step.
     - Serious
     - The grid is unchanged. Both revisions keep 48 points, and the spare
       stage now stops on any other count (``spare_clusters``).
     - ``make check-spares`` at every level, bad case ``one_fewer``
   * - W3
     - Spares fixed before global placement at revision A would be taken by
       the scan stitch, and would stand in the database that revision B
       starts from.
     - Serious
     - The spares stay after the stitch at revision A, as before. No fix
       of P31 moves them.
     - ``make check-spares`` (tied inputs), ``make check-chain-bound``,
       the shift simulations
   * - W4
     - R4's revision B matched revision A at global route, so a fix judged
       there alone shows nothing.
     - Serious
     - The fix was judged at revision B's global route and then on a routed
       trial through its timing ECO.
     - run P31, sections 4 and 5
   * - W5
     - No database of run R3 is kept, so the west registers' clock paths
       cannot be compared with R3's.
     - Serious
     - They were compared with revision A of run R4, from R4's databases.
     - run P31, section 2
   * - C1
     - The top's tree grouped a clock gate by its own place. Revision B's
       placement left three east spill gates a few um inside channel
       mouths, so their registers hung on channel taps of the west feed and
       shared only the root with the east output registers: 2.3 ps of
       reconvergence credit against 25.0 ps at revision A, and 306 hold
       misses at FF after routing (-10.7 ps, -1,779 ps in all).
     - Serious
     - A clock gate joins the tap of its registers' region.
     - run P31 (hold at FF after routing -16.1 ps, -38.0 ps in all), the
       candidate run
   * - C2
     - The timing ECO's legalisation moved kept cells. At R4's revision B it
       moved 892 kept hold cells by up to 10.6 um (``hold8145``, on the
       failing setup path, by 10.1 um) and the west tap's delay chain by up
       to 3.9 um, whose rerouted nets moved the tap's registers 36 ps later
       over three rounds (port skew 47.98 ps).
     - Serious
     - Kept cells are locked while each round legalises its new and resized
       cells.
     - run P31 (245 ECO cells at revision B against 1,632), the candidate
       run
   * - C3
     - The release run is to be compared stage by stage with a candidate
       that was built in one command.
     - Moderate
     - Each candidate runs from an empty folder at the release's stage
       inputs. R5 stopped on the detailed placement's mirroring, which now
       has a session of its own, and R6 missed the port skew at both tops.
     - the release run's stage comparison (not yet run)

8. Review of the port registers' clock
======================================

Run R6 missed the port registers' skew at both tops and the clock slew at
the fatal-time ECO's new flops. The plan for fixing them was reviewed
against the statement of work, the records of R4, P31 and R6, the clock,
scan, ECO and functional ECO scripts, the ECO's sign-off configuration and
the locked limits, and findings K1 to K4 were folded into it. Findings D1
to D6 are the causes that run P32 found in R4's and R6's databases, and S1
and S2 are the flow's new stops.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - New clock buffers for the ECO's flops fail ``frozen``, whose
       ``clock_tree`` item excepted only ``fatal_time*``, and a trial of the
       clock and timing groups alone would not show it.
     - Serious
     - The buffers are named ``eco_clock_buffer_*`` and listed in
       ``except``, with the reason rewritten. The ECO's trial ran the groups
       that hold ``frozen`` and ``goals``.
     - ECO trial on R6's revision B, run P32 (``frozen`` and ``goals``
       pass)
   * - K2
     - A stop at the tree stage with a margin from the tree-to-sign-off
       differences leaves a target of about 7 ps, which passing runs miss,
       and the last ECO round was never read.
     - Serious
     - The tree stop takes only registers later than any routing seen
       could bring back. The binding stop reads every port register on the
       final extraction, which reads as sign-off.
     - S1, S2
   * - K3
     - A placement region for the edge registers fences the column against
       its hold cells, port buffers, delay cells and spare clusters.
     - Serious
     - The east stages' port registers are held in their column through
       timing-driven placement (``move_into``, FIRM), as the link and north
       registers are.
     - D3; run P32 trial
   * - K4
     - ``log_window[264]`` is a port register only as the end of chain 8,
       and leaves of its own cannot take it from behind its gate.
     - Serious
     - Chains end, and chain 8 starts, on ungated flops. The tree stage
       finds port registers by timing query.
     - D2; the trial's chain report
   * - D1
     - The tree stage pads every tap up to the latest tap's estimate, and
       the long east feed reads far slower estimated than routed, so near
       taps come late after routing (R6: south gated tap -13 ps at the tree,
       +57 ps at round 1), and the balance could only delay taps.
     - Serious
     - The ECO's balance removes delay cells from late taps, those of
       earlier rounds first and then the tree's, down to one.
     - run P32 trial (FLW-0158 at both tops)
   * - D2
     - The stitch ended chain 8 on ``log_window[264]`` and started it on a
       window flop, behind a gate of 420 registers and three buffer levels,
       whose tap lost the far spill gate to the regrouping of FLW-0078.
     - Serious
     - K4's fix.
     - run P32 trial (chain 8 starts and ends ungated)
   * - D3
     - ``slice_room`` and ``voted_valid`` of ``g_edge[3]`` followed the
       slice's pins, 3.1 um above its south-east corner, into the south
       band (R4 and R6, both revisions, up to +54.8 ps); at R4's revision B
       three more pairs stood in channel mouths.
     - Serious
     - K3's fix. Port registers still outside the edge columns get a tap
       of their own per band or channel.
     - run P32 trial (8 east port registers held)
   * - D4
     - The balance aimed at the port registers' own mean on late arrivals,
       and sign-off counts from every register's mean, midway between early
       and late: 6.8 ps apart at R6's revision A.
     - Moderate
     - The balance and both stops read as the constraints count.
     - run P32, section 1 (readings equal to sign-off)
   * - D5
     - The slice's setup at SS fell from +31.2 to +12.4 ps in ECO round 3,
       where a hold buffer landed 7.5 um into the core on a plane input
       with kept cells locked (an estimated 10 ps).
     - Moderate
     - Recorded. The lock stays, since it closed C2. The slice still passes.
     - run P32, section 2.5
   * - D6
     - Revision A's hold at FF fell from +8.9 to +1.8 ps on a scan link
       into ``fault_owed``, whose north tap got one more delay cell in the
       regrouped tree.
     - Moderate
     - Recorded. The revision passes.
     - run P32, section 2.5
   * - S1
     - The tree stop must stop a port register that no routing could bring
       back within 47.15 ps.
     - Serious
     - Bound 174 ps, the limit plus the largest fall from the tree's
       estimate to round 1 in R4 and R6 (126.3 ps).
     - ``make test-port-stops`` (bound 10 ps stops R6's tree at +68.7 ps)
   * - S2
     - The final stop must stop a level that sign-off would fail.
     - Serious
     - Target 43.0 ps at the tops, the limit less the fatal-time ECO's
       largest shift (3.2 ps in R4), and 47.0 ps in the ECO.
     - ``make test-port-stops`` (43.0 ps stops R6's revision A at 48.6 ps)
   * - E1
     - The 32 new flops on one leaf 54.8 um from its driver read 128.54 ps
       of clock slew at TT (S39).
     - Serious
     - Clock buffers of their own from the chosen leaf, every 20 um, and
       one final buffer for every 8 flops.
     - ECO trial on R6's revision B, run P32 (33.9 ps); the ECO on the
       trial's revision B did not route

9. Review of the fatal-time ECO's patch route
=============================================

Run P32's trial fixed the port registers' skew at both tops, but the
fatal-time ECO did not route on the trial's revision B, and the repair's
threshold swaps changed from 5 to 64 between two clock-buffer variants on
R6's revision B. The plan for tracing both was reviewed against the
statement of work, the records of P32 and R6, the functional ECO script, the
ECO's sign-off configuration and the kit's cell abstracts, and findings L1
to L5 were folded into it. Findings F1 and F2 are the causes that run P33
found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The router's release passes could spend the ``nets_rerouted`` goal
       many times over: every net on every cell within a micron of a marker
       was taken out (1,137 nets in each of P32's passes).
     - Serious
     - The step counts the kept nets that every release takes out, across
       the patch and both repairs, and stops before the count passes the
       goal less the patch's own nets and 172 for hold buffers (141 at the
       trial's layout). Releases take only the nets that the markers name.
     - run P33 trials (FLW-0226 lines)
   * - L2
     - A stop on markers after the patch route alone leaves the repair
       routes, which save their database whatever the count.
     - Serious
     - Every route of the ECO stops on markers left after its last attempt
       and on an attempt that does not lower the count. Hold buffers follow
       the patch's rule on kept wires.
     - run P33, route stop cases
   * - L3
     - A fix tuned to one window can stall again on the candidate's own
       layout, and a stop after four passes of 30 iterations finds it late.
     - Serious
     - Before the first route no new cell may overlap a supply wire, which
       no route moves; the fix must route on two layouts.
     - ``make test-eco-overlap``; run P33 trials on two layouts
   * - L4
     - A kept M2 wire over a new flop's M2 shapes is a short that only
       moving the flop or the wire removes.
     - Moderate
     - The router moves such wires (53 and 56 kept nets on the two
       layouts). Taken out before the route, they raised the nets routed
       again from 574 and 558 to 613 and 620 of the 650 allowed, so they
       are counted and left to the router. Moving the flops off them does
       not serve (run P33, section 2.3).
     - run P33 trials
   * - L5
     - On R6's layout the ECO's final port-skew stop trips on revision B's
       own miss (55.98 ps).
     - Moderate
     - Expected and recorded there, with the bound unchanged. That trial is
       judged on the repair's database.
     - run P33, trial on R6's layout
   * - F1
     - After a pin without access point, P32's patch route routed again in
       the same session and stayed at 188 markers for four passes. Of the
       301 net shapes that the last markers name, 161 lie on wires of the
       start database that the saved database no longer holds, and only
       20 on the saved wires. A check in a new session finds 2 markers in
       the window, and a route in a new session ends with none.
     - Serious
     - Each route runs at most one detailed route in a session. An attempt
       that stops or leaves markers saves its database and the nets to take
       out, and the next attempt starts a new session from new global
       routes.
     - run P33 (replay, fresh route of the stalled database, trials)
   * - F2
     - ``repair_timing``'s threshold swaps on the same six ``read_data``
       endpoints took 5 cells in one clock-buffer variant and 64 in the
       other (61 by ``cells_resized``, against 32), whose main loop stopped
       at +0.6 ps, short of the 10 ps margin. The paths do not pass through
       the new flops or their clock.
     - Serious
     - At most one swap on the worst path of each endpoint below the
       margin, the cell that gains most. Hold is mended by buffers only.
     - run P33 trials (4 and 3 swaps, each gaining 27 to 41 ps)
   * - F3
     - On P32's revision B the fixed ECO misses hold at FF by 0.52 ps on the
       scan link ``g_link[0].u_link.log_data[62]`` to ``log_valid/SI``
       (+1.9 ps before the ECO), whose net the functional repair's route
       moved 170 um from the patch without any step naming it (9ad7817).
     - Serious
     - A full global route before the repair's first detailed route made
       the router move the net (64.8 to 59.9 um). The first attempt of every
       route now routes on its session's global routes.
     - run P33, trial 3 (+1.53 ps at FF, the net kept at 64.8 um)

10. Slice store channels
========================

Run R7 stopped in the slice's global route stage. Finding G1 is the cause
that run P34 found in R7's databases. The floorplan change that answers it
had no review of its own before candidate R8 was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The placer put 3,332 cells of the vote logic in the 16 um channels
       between store A's banks. Their nets to the rest of the vote logic
       cross the next bank, where only M6 is free for horizontal wires, and
       1,987 tracks of the pattern route's overflow lay over the banks. The
       stage's incremental routes after the repair ended with GRT-0232.
     - Serious
     - Soft placement blockages cover the four channels between the banks
       of both stores (implementation specification, section 5.2).
     - run P34 (AB's global route stage ends with no overflow), candidate
       R8

11. Repair views of one mode
============================

Candidate R9's fatal-time ECO gave SIGNOFF FAIL on setup (S46). Finding H1
is the cause, read from R9's ECO databases and logs, and H2 showed in trial
P35 of its fix. The fixes had no review of their own before candidate R10
was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Each repair session of the ECO reads one mode's constraints. The
       shift round found ``g_edge[3].u_east.slice_room`` 10 ps short of its
       hold margin at FF in shift mode, from the input ``voted_ready[3]``,
       and buffered the port's net (``hold12368``), where shift mode has
       4.7 ns of setup. Functional mode lost the buffer's 112 ps at SS on
       the two clock-gate enables behind it: -62.8 ps at sign-off. The
       functional round had run first and read +26.2 ps, and no later step
       of the stage timed functional mode. The -112.1 ps hold miss that the
       functional round read before its repair was the new register
       ``fatal_time[17]``, which its own buffers mended.
     - Serious
     - The session that extracts the wires for a repair times the other
       mode and lists the nets below 250 ps of setup, which the repair
       leaves alone; the timing ECO rounds of every level do the same for
       shift mode. After its rounds the ECO times every mode on the routed
       result and stops on a miss (implementation specification, sections
       11 and 15).
     - the ECO's check, which stops R9's ECO database with FLW-0258 (-60.6
       ps at SS); candidate R10
   * - H2
     - A repair round that keeps no buffer is not routed. The guarded shift
       round of trial P35 tried buffers, took them back and saved its
       database with two nets that had lost their wires
       (``g_edge[0].u_east.slice_valid``, ``_00195_``). They time as
       ideal wires and are open in the layout.
     - Serious
     - Every net that a round leaves without wires is routed with the
       round's own, and the ECO's check stops on any net of two pins or
       more without wires (implementation specification, section 11).
     - trial P35's final database (two such nets); candidate R10
