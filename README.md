# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Routed top of run R10, revision A (R9's layout): four slices stacked north to south, link registers in the channels, log SRAMs in the south band](doc/images/hollowware_routed.png)
![Routed top of run R10, revision B (R9's layout): the north strip removed](doc/images/hollowware_b_routed.png)
![Spare clusters of run R10's revision A (red) over the slices and log SRAMs (blue)](doc/images/hollowware_spares.png)

## Targets and results

The figures below come from candidate run R10 (record
`runs/r10_candidate_1_3.rst`), one `make signoff SIGNOFF_FLAGS=--record`
at commit 929914c from an empty `build/`. S47, S48, S49 and S50 are its
`signoff run --record` on the slice, revision A, revision B and revision B
with the fatal-time ECO. S50 failed only on the pending row of R9's miss,
and make stopped there; with the row removed, the ECO's sign-off ran again
in the same folder (S51), and the own checks, the port register stops' and
ECO overlap cases, the shift simulations, the revision checks and the
stage figures ran there by their make targets.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 943 ps, setup slack >= 0 | +23.2 ps | S47 |
| Hold at every corner, slice | no violation | +7.3 ps (FF) | S47 |
| Port registers' skew, slice | within 47.15 ps of the mean | 18.3 ps at SS | S47 |
| Clock slew at TT | 60 ps | slice 23.9 ps, revision A 29.4 ps, revision B 35.6 ps, ECO 35.7 ps | S47 to S49, S51 |
| Static IR drop, slice | 1% share of 3% | VDD 0.498%, VSS 0.538% | S47 |
| Slew, capacitance, port buffers, DRC, LVS, slice | as limited | pass (worst slew 319 ps of 320 ps at SS) | S47 |
| RTL against the final netlist, slice | proved | pass, 5,346 of 5,346 registers against the synthesized netlist, 5,342 against the RTL (4 on 20,000 random cycles) | S47 |
| Core clock at SS, top | 943 ps, setup slack >= 0 | revision A +40.3 ps, revision B +40.2 ps, ECO +26.2 ps | S48, S49, S51 |
| Hold, top | no violation | revision A +10.0 ps, revision B +9.7 ps, ECO +8.3 ps (FF) | S48, S49, S51 |
| Port registers' skew, top | within 47.15 ps of the mean | revision A 11.8 ps, revision B 12.7 ps, ECO 14.6 ps at SS | S48, S49, S51 |
| Static IR drop, top | 2% share of 3% | revision A VDD 0.980%, VSS 1.033%; revision B 1.354%, 0.967%; ECO 1.372%, 0.984% | S48, S49, S51 |
| Summed drop of both levels | 3% per rail | revision A VDD 1.478%, VSS 1.571%; revision B 1.852%, 1.506%; ECO 1.870%, 1.522% | `make summed-drop` on S47 to S49, S51 |
| Routing, DRC, LVS, power, top | as limited | pass at every top, no router marker; revision A 271.5 mW, revision B 271.6 mW, ECO 271.7 mW | S48, S49, S51 |
| Die area | at most 77,700 um2 (revision B 71,470 um2) | revision A 77,566 um2 (254.232 x 305.100 um), revision B 71,361 um2 (254.232 x 280.692 um) | S48, S49, S51 |
| Spare cells | a complete cluster within 25 um of every row point | slice 14 clusters, 336 cells, worst 17.91 um; revision A 48 clusters, 576 cells, 23.14 um; revision B 23.20 um; ECO 48 clusters, 23.20 um | `make check-spares`, R10 |
| Longest scan chain | at most 3,000 flops | 2,947 (chain 0) at revision A; 2,964 (chain 8) in the ECO | `make check-chain-bound`, R10; `make ci-chains` |
| ECO: frozen design | ports, pins, pin order, outline, placement and clock tree kept, but the 32 added flops | pass: no change to ports, pins, pin order, outline, placement or clock tree beyond the listed exceptions | S51 |
| ECO: patch size | goals from the patch | 311 cells added (at most 350), none removed or moved, none resized (at most 32), 516 nets routed again (at most 650) | S51 |
| ECO against its patched synthesis and RTL | proved | pass: 5,219 of 5,219 registers against the patched synthesis (`equiv`) and against the patched RTL (`rtl`) | S51 |
| FATAL_TIME load rule | interface specification, section 9.3 | proved by k-induction with a free 32-bit TIMESTAMP; four mutated copies fail | `make test-fatal-time-proof` |
| Flat timing, both levels | no violation at any corner or mode | revision A setup +40.3 ps at SS, hold +9.5 ps at FF; revision B +42.0 ps, +9.5 ps; ECO +26.2 ps, +9.1 ps | `make flat-timing flat-timing-b flat-timing-b-eco`, R10 |
| Four-state reset simulation | no unknown control output | revision A 163 cycles, pass, ECO 163 cycles, pass | `make xcheck xcheck-b-eco`, R10 |
| Slice outputs' earliest paths | covered by the top's early derate | widest 8.26% at SS (`voted_flit[93]`), derate 0.85 against at most 0.872 | `make output-spread`, R10 |
| Revision B against revision A | pins, order, slices, chains, spares, channels | 2,303 of 2,303 checks pass; 576 spares in each; channels 5.922 to 6.114 um | `make check-revision-b`, R10 |
| ECO against revisions A and B | pins, order, outline, slices against A; chains, registers and spares against B with exactly the 32 added flops | 2,310 of 2,310 checks pass; the 32 added flops are one run at links 415 to 446 of chain 8 | `make check-revision-b-eco`, R10 |
| Scan shift through every chain | all chains | slice 2 of 2 chains (2,673 each), revision A 10 of 10 (chains 0 to 7 of 2,947, chain 8 of 2,932), ECO 10 of 10 (chain 8 of 2,964) on the final netlists | `make scan-sim-slice scan-sim-top scan-sim-top-b-eco SCAN_SOURCE=final`, R10 |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | S47 bench |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Cells per slice | about 25,000 | 28,619 synthesized (TAGS = 48) | S47 |
| Cells at the top | about 14,000 | 15,085 synthesized; ECO's patched RTL 15,554 | S48, S51 |
| Outline | aspect 1.2, channels at most 12 um | 254.232 x 305.100 um, 6 um channels; revision B 254.232 x 280.692 um | S48, S49 |
| SLVT share | at most 35% | slice 3.9%, revision A 0.1% (20 cells), revision B 0.1% (26 cells); ECO 0.1% (26 cells) | `make vt-share`, R10 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 20, revision A 30 / 18, revision B 30 / 18, ECO 30 / 18 | S47 to S49, S51 |
| Coverage (lines, branches) | 90% | slice 100% / 100%, top 99.2% / 99.2%, ECO 99.2% / 99.3% | S47, S48, S51 |
| Power at TT | statement of work's memory estimates | slice 61.6 mW, revision A 271.5 mW, revision B 271.6 mW, ECO 271.7 mW | S47 to S49, S51 |

## Tools

The project needs the tools installed on the `chip` machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, SymbiYosys with Yices (the proof of the fatal-time register),
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`/opt/orfs/flow/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its `SIGNOFF PASS` counts as signed off. `make model` installs the
Debian package `rumur` when it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` runs it at `-j2`): model self-test, function checks of both levels and of the ECO's patched copy (lock, design, bench, coverage, mutants), the ECO patch's clean application and the proof of its register, the slice flow to global placement with the floorplan check, the spare check and the flop-name check (and each check's bad cases), `signoff --early` at both levels, and the chain bound on the top's synthesized netlist with its bad cases |
| `make handoff` | every level and revision to its GDS, netlist, SPEF, SDC, LEF and Liberty models (timing ECO stage included), and revision B's functional ECO to its GDS, netlist, SPEF and SDC; also `handoff-slice`, `handoff-top`, `handoff-top-b`, `handoff-top-b-eco` |
| `make signoff` | both levels, revision B and its functional ECO from a clean checkout, `signoff run --release` on each (`SIGNOFF_FLAGS=--record` renews the record rows), then the project's own checks, the port register stops' cases, the shift simulations of the final netlists and the stage figures (`STAGE_REFERENCE=FILE` compares them with an earlier run's); outside CI |
| `make eco-source`, `make test-eco-patch` | the patched copy of the RTL, bench and model under `build/hollowware_b_eco/src`; the patch must apply without offset or fuzz |
| `make eco-top-b-eco` | the functional ECO stage on revision B's final database (`flow/functional_eco.tcl`): the patch, one hold repair round for each mode with the other mode's setup guarded (`flow/mode_guard.tcl`), then a check of every net's wires and of every mode on the routed result |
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
| `eco/` | the fatal-time patch (RTL, bench, model) of revision B's functional ECO, which `make signoff` applies at this commit; the tree holds no other ECO or metal-change patch or script |
| `designs/` | design descriptions of the slice and of the ECO's patched copy |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings, floorplans, pins and grids |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | interface specification, implementation specification, protocol models, design review |
| `runs/` | run table and run records |


## Status

Release 1.2 (run R3, commit 0a417d4) is the signed-off release: S27 slice,
S29 revision A, S28 revision B and S31 revision B with the fatal-time ECO
gave SIGNOFF PASS with `--release`, `lock` and `record` judged. Main
carries release 1.3: spare cells at every level (implementation
specification, section 12; integration notes, section 9), top chains of at
most 3,000 flops (section 13), mirroring in sessions of its own (section
14), the clock and timing ECO changes of sections 3, 15 and 16, the repair
rounds' guard of the other mode's setup (section 11), and the slice's fix
of the timer's bad store read and of the deferred event count (interface
specification, rule R12 and section 2.2).

Candidate run R10 (commit 929914c, from an empty `build/`, record
`runs/r10_candidate_1_3.rst`) gave SIGNOFF PASS with `--record` at the
slice (S47), revision A (S48) and revision B (S49). Revision B with the
fatal-time ECO failed only on the pending row of R9's setup miss, under
which nothing failed (S50); with the row removed it gave SIGNOFF PASS
(S51). `--record` writes the record rows and does not judge them, so R10
is a candidate, not a release: the current RTL is not signed off until the
release run passes. `signoff/pending` is empty, so no item of the
design or of the command is listed as open there.

| Figure | R3 | R10 |
|---|---|---|
| Slice setup at SS, hold at FF | +26.0 ps, +7.6 ps | +23.2 ps, +7.3 ps |
| Revision A setup, hold | +36.0 ps, +6.5 ps | +40.3 ps, +10.0 ps |
| Revision B setup, hold | +30.4 ps, +7.5 ps | +40.2 ps, +9.7 ps |
| ECO setup, hold | +15.2 ps, +9.6 ps | +26.2 ps, +8.3 ps |
| Spare cells, slice and top | none | 336 and 576 |
| Longest chain | 5,156 | 2,947 (revision A), 2,964 (ECO) |
| Revision A placed cells | 24,574 | 24,118 |

Open items, each with its record:

* The release run, one clean `make signoff` of the release commit from an
  empty `build/` beside the locked files, compared stage by stage with
  candidate R10 (`make signoff STAGE_REFERENCE=runs/r10_stage_figures.txt`,
  written by `scripts/stage_figures.py`), has not run.
* Main is ahead of R10's commit by the ECO's check in one session for
  each mode and corner (e5df61e), which reads sign-off's figures where
  R10's two-corner check read setup up to 2.2 ps better, by its handling of
  a database with unrouted nets (0dc3a33), and by documents. Neither
  changes a layout; the release run will run them.
* The ECO's shift round leaves the same two nets
  (`g_edge[0].u_east.slice_valid`, `_00195_`) without wires in each run,
  and routes them with its own; which step drops the wires was not traced
  (design review, finding H2).
* The stages before routing repair in functional mode with the scan
  controls free and keep no guard of shift mode's own setup
  (implementation specification, section 15).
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
