# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Routed top of run R4, revision A: four slices stacked north to south, link registers in the channels, log SRAMs in the south band](doc/images/hollowware_routed.png)
![Routed top of run R4, revision B with the fatal-time ECO: the north strip removed](doc/images/hollowware_b_eco_routed.png)
![Spare clusters of run R4's revision A (red) over the slices and log SRAMs (blue)](doc/images/hollowware_spares.png)

**Current RTL, not laid out.** Main also carries a fix of the slice: a
copy that the window timer reads back from its store with a bad CRC no
longer leaves, and counts a CRC event of its own plane (interface
specification, rule R12), and the slice's deferred event pulses are no
longer lost beyond a backlog of eight. The store cases of the testbench
fail on the RTL before the fix and pass on it. No layout of this RTL has
finished: candidate R7 (record `runs/r7_candidate_1_3.rst`) stopped in the
slice's global route stage, whose incremental routes ended with GRT-0232
(routing congestion too high) after the timing repair, on a placement with
20% more pattern-route overflow than R6's, across store A's macro
columns. Every layout figure below belongs to an earlier RTL, and none of
them is signed off for the current one.

**Release 1.3, candidate.** Main carries release 1.3's changes: spare
cells at every level (implementation specification, section 12;
integration notes, section 9), top chains of at most 3,000 flops
(implementation specification, section 13), and mirroring in sessions of
its own at the tree stage and, since commit 6408e0c, at detailed placement
(section 14). Candidate run R4 (record `runs/r4_candidate_1_3.rst`) passed
at the slice and revision A and missed three items at revision B's west
edge. Run P31 (record `runs/p31_revision_b_west_edge.rst`) traced them to
two causes in R4's databases and fixed both in commit 6cef490: the top's
tree now gives a clock gate the tap of its registers' region
(implementation specification, section 3), and each timing ECO round locks
the cells that it keeps while it legalises the new ones (section 15). On
R4's revision B placement, the fixed flow's timing ECO added 245 cells
where R4's added 1,632, and its own extraction read no setup path under
+40 ps at SS and +6.0 ps of hold at FF (trial figures, not sign-off).
Candidate R5 was stopped in the slice's tree stage, because its detailed
placement had oriented two cells differently from R4's on an identical
input. Candidate R6 (record `runs/r6_candidate_1_3.rst`), one `make signoff
SIGNOFF_FLAGS=--record` of commit 6408e0c from an empty folder, closed
revision B's three misses (setup +40.8 ps, hold +8.1 ps, worst slew 68.3
ps, S38) and passed at the slice (S36), but both tops miss the port
registers' skew on one south-band register each (48.6 ps at revision A,
S37, and 54.8 ps at revision B, S38, against 47.15 ps). Make stopped
there, and the ECO's sign-off (S39), run afterwards by hand, keeps
revision B's port skew miss and misses the clock slew at TT at its 32 new
flops (128.54 ps against 60 ps). Run P32 (record
`runs/p32_port_registers_clock.rst`) traced the port skew misses to the
tree and the scan stitch and fixed them in the flow: chains end, and chain
8 starts, on ungated flops; the east port registers are held in their
column; port registers outside the edge columns get taps of their own; and
the timing ECO's balance aims at every register's mean and takes delay
cells off late taps (implementation specification, section 16). Two stops
now read every port register, after the tree stage and in the final
reports. A trial of both tops read 14.2 and 15.3 ps of port skew at SS
(`signoff run --only timing`, SIGNOFF FAIL only on R6's pending rows, which
nothing fails under any more). The ECO's new flops have clock buffers of
their own (33.9 ps of clock slew at TT on R6's revision B, where S39 read
128.54 ps). The fatal-time ECO on the trial's revision B did not route (188
router markers that no pass removed), so no candidate has started. The
release run has not run.

**Signed off.** Release 1.2 (commit 0a417d4, run R3) stays the signed-off
release: `signoff run --release` gave SIGNOFF PASS at every level with
`lock` and `record` judged. R4's sign-off runs S32 to S35 ran with
`--record`, which writes the record rows and does not judge them, so they
are candidates, not a release. Their verdicts are SIGNOFF PASS at the slice (S32) and revision A (S33), and SIGNOFF FAIL at revision B (S34: setup, port skew and one slew, each by a few picoseconds) and at the ECO (S35: the slew miss that it keeps from revision B).

## Targets and results

Every figure below comes from candidate run R4 at commits 02c37e1 to 54b85b8,
on the RTL before the slice's store-read fix
(record `runs/r4_candidate_1_3.rst`): S32, S33, S34 and S35 are
its `signoff run --record` on the slice, revision A, revision B and revision
B with the fatal-time ECO, and the own checks ran on the same databases.
Release 1.2's figures (run R3) are in `runs/r3_release_1_2.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 943 ps, setup slack >= 0 | +31.2 ps | S32 |
| Hold at every corner, slice | no violation | +8.1 ps (FF) | S32 |
| Port registers' skew, slice | within 47.15 ps of the mean | 19.1 ps at SS | S32 |
| Clock slew at TT | 60 ps | slice 43.8 ps, revision A 32.4 ps, revision B 47.6 ps, ECO 47.6 ps (each at a spare flop) | S32 to S35 |
| Static IR drop, slice | 1% share of 3% | VDD 0.479%, VSS 0.511% | S32 |
| Slew, capacitance, port buffers, DRC, LVS, slice | as limited | pass | S32 |
| RTL against the final netlist, slice | proved | pass, 5330 of 5330 registers | S32 |
| Core clock at SS, top | 943 ps, setup slack >= 0 | revision A +41.9 ps, revision B -9.4 ps, ECO +11.1 ps | S33, S34, S35 |
| Hold, top | no violation | revision A +8.9 ps, revision B +2.3 ps, ECO +9.7 ps (FF) | S33, S34, S35 |
| Port registers' skew, top | within 47.15 ps of the mean | revision A 28.9 ps, revision B 48.0 ps, ECO 44.8 ps at SS | S33, S34, S35 |
| Static IR drop, top | 2% share of 3% | revision A VDD 1.040%, VSS 1.098%; revision B 1.036%, 1.136%; ECO 1.037%, 1.136% | S33, S34, S35 |
| Summed drop of both levels | 3% per rail | revision A VDD 1.519%, VSS 1.609%; revision B 1.515%, 1.647%; ECO 1.516%, 1.647% | `make summed-drop` on S32 to S35 |
| Routing, DRC, LVS, power, top | as limited | pass at every top, no router marker; revision A 271.12 mW, revision B 271.45 mW, ECO 271.52 mW | S33, S34, S35 |
| Spare cells | a complete cluster within 25 um of every row point | slice 14 clusters, 336 cells, worst 18.0 um; revision A, B and ECO 48 clusters, 576 cells, worst 23.14 um | `make check-spares`, R4 |
| Longest scan chain | at most 3,000 flops | 2,939 (chains 0 to 7) at revisions A and B, 2,964 (chain 8) in the ECO, against 5,156 in R3 | `make check-chain-bound`, R4; `make ci-chains` |
| ECO: frozen design | ports, pins, pin order, outline, placement and clock tree kept, but the 32 added flops | pass: no change to ports, pins, pin order, outline or placement; the clock tree's only change is its 32 new sinks; revision B's spares kept | S35 |
| ECO: patch size | goals from the patch | 310 cells added (32 flops, 218 cells of the patch, 60 hold buffers; at most 350), none removed or moved, 4 threshold swaps in place (at most 32), 547 nets routed again (at most 650) | S35 |
| ECO against its patched synthesis and RTL | proved | pass: 5219 of 5219 registers against the patched synthesis (`equiv`) and against the patched RTL (`rtl`) | S35 |
| Flat timing, both levels | no violation at any corner or mode | revision A setup +32.5 ps at SS, hold +9.5 ps at FF; revision B -22.8 ps (fails, pending), +7.4 ps; ECO -1.6 ps (fails, pending), +10.0 ps | `make flat-timing`, `make flat-timing-b`, `make flat-timing-b-eco`, R4 |
| Slice outputs' earliest paths | covered by the top's early derate | widest 7.24% at SS (log_valid), derate 0.85 against at most 0.881 | `make output-spread`, R4 |
| Revision B against revision A | pins, order, slices, chains, spares, channels | 2307 of 2307 checks pass; 576 spares in A and B, same names and types; channels 5.922 to 6.114 um | `make check-revision-b`, R4 |
| ECO against revisions A and B | pins, order, outline, slices against A; chains, registers and spares against B with exactly the 32 added flops | 2310 of 2310 checks pass; the 32 added flops are one run at links 653 to 684 of chain 8 (2,964 flops); 576 spares in B and the ECO | `make check-revision-b-eco`, R4 |
| FATAL_TIME load rule | interface specification, section 9.3 | proved by k-induction with a free 32-bit TIMESTAMP; four mutated copies fail | `make test-fatal-time-proof` |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | S32 bench |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Cells per slice | about 25,000 | 28,360 synthesized (TAGS = 48) | S32 |
| Cells at the top | about 14,000 | 15,085 synthesized; ECO's patched RTL 15,554 | S33, S35 |
| Outline | aspect 1.2, channels at most 12 um | 254.23 x 305.10 um, 6 um channels; revision B and ECO 254.23 x 280.69 um | S33, S34, S35 |
| SLVT share | at most 35% | slice 2.9%, revision A 0.0% (10 cells); revision B and the ECO not measured (`make vt-share` measures all four levels from the next full run) | `make vt-share`, R4 |
| Four-state reset simulation | no unknown control output | revision A 163 cycles, ECO 163 cycles, pass | `make xcheck`, `make xcheck-b-eco`, R4 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 20, revision A 30 / 18, ECO 30 / 19 | S32, S33, S35 |
| Coverage (lines, branches) | 90% | slice 100% / 98.7%, top 99.2% / 98.5%, ECO 99.2% / 98.5% | S32, S33, S35 |
| Scan shift through every chain | all chains | slice 2 of 2 chains (2,665 each), revision A 10 of 10 (chains 0 to 7 of 2,939, chain 8 of 2,932), ECO 10 of 10 (chain 8 of 2,964) on the final netlists | `make scan-sim-slice scan-sim-top scan-sim-top-b-eco SCAN_SOURCE=final`, R4 |
| Power by part | statement of work's memory estimates | slice: 17.51 mW of standard cells, 35.00 mW of register-file Liberty power, 9.00 mW specified; top standard cells 13.09 mW (A), 13.41 mW (B), 13.49 mW (ECO); integration notes, section 4.3 | `make power-parts` on S32 to S35 |

## Tools

The project needs the tools installed on the `chip` machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, SymbiYosys with Yices (the proof of the fatal-time register),
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`/opt/orfs/flow/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its `SIGNOFF PASS` counts as signed off. No item of the command is
listed as pending. `make model` installs the Debian package `rumur` when it
is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` runs it at `-j2`): model self-test, function checks of both levels and of the ECO's patched copy (lock, design, bench, coverage, mutants), the ECO patch's clean application and the proof of its register, the slice flow to global placement with the floorplan check, the spare check and the flop-name check (and each check's bad cases), `signoff --early` at both levels, and the chain bound on the top's synthesized netlist with its bad cases |
| `make handoff` | every level and revision to its GDS, netlist, SPEF, SDC, LEF and Liberty models (timing ECO stage included), and revision B's functional ECO to its GDS, netlist, SPEF and SDC; also `handoff-slice`, `handoff-top`, `handoff-top-b`, `handoff-top-b-eco` |
| `make signoff` | both levels, revision B and its functional ECO from a clean checkout, `signoff run --release` on each (`SIGNOFF_FLAGS=--record` renews the record rows), then the project's own checks, the port register stops' cases, the shift simulations of the final netlists and the stage figures (`STAGE_REFERENCE=FILE` compares them with an earlier run's); outside CI |
| `make eco-source`, `make test-eco-patch` | the patched copy of the RTL, bench and model under `build/hollowware_b_eco/src`; the patch must apply without offset or fuzz |
| `make eco-top-b-eco` | the functional ECO stage on revision B's final database (`flow/functional_eco.tcl`) |
| `make test-fatal-time-proof` | k-induction proof of FATAL_TIME's load rule on the patched `fence_control` with a free 32-bit TIMESTAMP, and four mutated copies that must fail |
| `make own-checks` | four-state reset simulation, SLVT share of the slice, both revisions and the ECO, flat timing of both revisions, the drop of both levels added per rail, the slice outputs' earliest paths against the top's early derate (`make output-spread`), the spare check on every final database and the chain bound on the placed chain reports; `make test-own-checks` runs each on its bad input |
| `make power-parts` | each sign-off run's power split into standard cells, memory Liberty power, the specified memory power and the slices (integration notes, section 4.3); the parts must add up to the run's power |
| `make test-flop-names-check` | the flop-name check (`scripts/check_flop_names.py`, which also ends every synthesis) on its bad case, a netlist whose array flops are named as widened words |
| `make scan-sim-slice`, `make scan-sim-top` | shift simulation through every scan chain (Verilator, cell models from the Liberty functions; `SCAN_SOURCE=final` for the final netlists); `scripts/scan_shift.py` also takes `--level hollowware_b` and `hollowware_b_eco`, each with the chain report in its own build folder |
| `make check-revision-b`, `make test-revision-b-check` | revision B's pins, outline, slices, chains and channels against revision A, and its bad cases |
| `make check-revision-b-eco` | the functional ECO of revision B (`build/hollowware_b_eco`): pins, outline, slices and channels against revision A; chains and registers against revision B, with only the 32 flops of FATAL_TIME added, as one run in chain 8 (its bad cases are in `make test-revision-b-check`) |
| `make check-spares`, `make test-spares-check` | `scripts/check_spares.py` on every level's final DEF: spare count by type and cluster, complete clusters, the largest distance from a row point to a complete cluster (at most 25 um), tied inputs and open outputs, and the number of complete clusters against the level's `spare_clusters` setting; its bad cases are a missing cluster, a connected output and a level one cluster short whose coverage still passes |
| `make check-chain-bound`, `make check-chain-bound-synth`, `make test-chain-bound-check` | the 3,000-flop chain bound on the placed chain reports, on the synthesized netlists (per clock domain, split by the stitch settings, with the ECO's 32 flops), and its bad cases |
| `make test-port-stops` | the port register stops of the tree stage and of the final reports (`flow/port_registers.tcl`), run on the built tops with the bounds of `tests/cases/port_stop/cases.txt`: a bound below the level's figure must stop with FLW-0157, the flow's own bound must pass |
| `make stage-figures` | `scripts/stage_figures.py`: each level's stage figures and final DEF checksum, compared with `STAGE_REFERENCE` when given |
| `make model` | the Murphi models (outside CI) |

Outputs go to `build/`, which is rebuilt from the committed files. Stages
rerun when the content of their sources changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/`, and `lib/` wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench, SRAM models, a clock-gate model for direct simulation |
| `model/` | Python reference model, directed-case generator, Murphi models of the copy protocol |
| `tests/cases/` | generated directed cases, the bad inputs of the project's own checks, and the proof of the fatal-time register |
| `eco/` | the fatal-time patch (RTL, bench, model) of revision B's functional ECO |
| `designs/` | design descriptions of the slice and of the ECO's patched copy |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings, floorplans, pins and grids |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | interface specification, implementation specification, protocol models, design review |
| `runs/` | run table and run records |

## Status

Release 1.2 (run R3, commit 0a417d4) is the signed-off release: S27 slice,
S29 revision A, S28 revision B and S31 revision B with the fatal-time ECO
gave SIGNOFF PASS with `--release`, `lock` and `record` judged, and
`signoff/pending` empty.

Release 1.3 is at its candidate runs. R6 (commit 6408e0c) gave SIGNOFF PASS at the slice (S36, setup +12.4 ps, hold +7.4 ps) and SIGNOFF FAIL at revision A (S37: port skew 48.6 ps, setup +41.0 ps, hold +1.8 ps) and revision B (S38: port skew 54.8 ps, setup +40.8 ps, hold +8.1 ps), with `--record`; flat timing passes at both tops (+45.6 and +42.8 ps at SS, +1.8 and +8.1 ps at FF). R4 gave SIGNOFF PASS at the slice (S32) and revision A (S33), and SIGNOFF FAIL at revision B (S34: setup, port skew and one slew, each by a few picoseconds) and at the ECO (S35: the slew miss that it keeps from revision B) with `--record`,
and its record rows are committed. Against release 1.2 the changes are
listed below (R3 and R4 figures).

| Figure | R3 | R4 |
|---|---|---|
| Slice setup at SS, hold at FF | +26.0 ps, +7.6 ps | +31.2 ps, +8.1 ps |
| Revision A setup, hold | +36.0 ps, +6.5 ps | +41.9 ps, +8.9 ps |
| Revision B setup, hold | +30.4 ps, +7.5 ps | -9.4 ps, +2.3 ps |
| ECO setup, hold | +15.2 ps, +9.6 ps | +11.1 ps, +9.7 ps |
| Spare cells, slice and top | none | 336 and 576 |
| Longest chain | 5,156 | 2,964 |
| Revision A placed cells | 24,574 | 24,308 |

Open items, each with its record:

* The current RTL has no layout. Candidate R7 stopped in the slice's global
  route stage with GRT-0232 after 2 h 40 min (a replica at four threads
  stopped the same way), where a rebuild of R6's
  commit passes the same stage in 31 min with no overflow. Its placement
  carries more routing demand across store A's macro columns (pattern-route
  overflow 2,452 against 2,039), and its first route needed 29 extra
  iterations against 5. A trial that locks the kept cells through the
  stage's legalisation, as the timing ECO does, was started; the record
  gives what it reached (R7's record, sections 4 and 5). The slice, both
  revisions and the fatal-time ECO are to be laid out and signed off again.
* The release run, one clean `make signoff` of the release commit from an
  empty `build/` beside the locked files, compared stage by stage with R4
  (`make signoff STAGE_REFERENCE=runs/r4_stage_figures.txt`), has not run.
  R4 itself stopped twice and was finished by separate commands (R4's
  record, section 1), so the repeatability of the build is shown only for
  the tree stage's mirroring (implementation specification, section 14).
* Candidate R6 missed the port registers' skew at both tops (48.6 ps at revision A, S37; 54.8 ps at revision B, S38) and, in its ECO, the clock slew at TT at the 32 new flops (128.54 ps, S39). Run P32 fixed both in the flow (P32's record, sections 2 and 3). Its trial read 14.2 and 15.3 ps of port skew at SS at revisions A and B, and 33.9 ps of clock slew at the ECO's new flops on R6's revision B, in sign-off runs of named groups only. R6's pending rows are removed, so `signoff/pending` is empty.
* Run P33 traced the fatal-time ECO's stalled patch route on P32's revision B to a second detailed route in the session in which the router had stopped at a pin without access point: the markers named wires that the saved database no longer held, and a new session routed the same database clean. The ECO's routes now run one detailed route per session, the first on the session's own global routes, with counted releases, stops on markers left, a stop on new cells over supply wires (`make test-eco-overlap`) and at most one threshold swap per failing path (P33's record, sections 2 to 4). At commit fdf8bdd the ECO on the candidate's own layout (a revision B rebuilt at main at 8 threads, the same DEF as P32's) routed with no marker and passed every check of `signoff run --only timing,logic,project,placement,bench,layout,decks`: setup +10.3 ps, hold +1.53 ps at FF, clock slew 34.5 ps at TT, port skew 14.15 ps, 276 cells added, 4 swaps, 560 nets routed again. The same ECO at 4 threads on P32's databases gave the same figures and the same final DEF. On R6's revision B it passes but for that revision's own port register (56.17 ps), with 616 of the 650 nets routed again. The slice rebuilt at main gave SIGNOFF PASS with the same DEF as R6's. No candidate run has started.
* R6's slice lost setup at SS (+31.2 to +12.4 ps) in its ECO round 3, partly through the lock of kept cells, and revision A's hold at FF fell to +1.8 ps with the regrouped tree (P32's record, section 2.5); both pass, and neither was changed. P32's trial gave +4.6 and +1.9 ps of hold at FF at revisions A and B.
* The `read_data` paths, measured on R4's final databases with the sign-off SPEF at SS: +47.1 ps at revision A, +52.3 ps at revision B and +24.7 ps in the ECO, whose worst is the path through the old cone and the new OR gate (23.8 ps); the paths through the read term have +306.8 ps and more (P31's record, section 6).
* The tree stage's own report reads the SDC again in its mirroring session,
  whose port budgets take another reference register, so its figures
  differ from those of the repair before it (R4's record, section 4).
* No mutant of the sign-off draws fell in the new register's logic. The
  bench fails on the base RTL (0x15 reads zero), and the proof's four
  mutated copies fail; these stand in.
* Two mutants of the top's draw (`timer_free_a` in the scoreboard and an
  owed-list record flag) cannot be caught from the ports; the design review
  gives the reason.

Earlier releases. Release 1.2 added revision B with the fatal-time change
(R3's record). Release 1.1 (commit 2f1b37c, run R2) signed off the slice
and both revisions without the change. Release 1.0 (commit fcb9107, run R1)
was SIGNOFF OPEN on the slice's `rtl` check, since the flow named the
scoreboard's tag array flops as widened words; every synthesis now ends
with `scripts/check_flop_names.py` (R2's record).
