# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Routed top of run R3, revision A: four slices stacked north to south, link registers in the channels, log SRAMs in the south band](doc/images/hollowware_routed.png)
![Routed top of run R3, revision B with the fatal-time ECO: the north strip removed](doc/images/hollowware_b_eco_routed.png)

**Release 1.2** adds revision B with the fatal-time change
(`hollowware_b_eco`): a read-only register, `FATAL_TIME` at 0x15, made as a
functional ECO on revision B's signed-off routed database (interface
specification, section 9.3; integration notes, section 8). Revision A does
not carry the change. The slice, revision A and revision B are built by
release 1.1's stage scripts with one fix, in the timing ECO's reroute step
(R3's record, section 2). The release is cut from run R3
(record `runs/r3_release_1_2.rst`), a clean build in a clone beside the
locked files, so that `lock` and `record` are judged in every sign-off run.
Release 1.2 is the commit that adds R3's record. The sign-off runs read
commits 4c629a7 (S27, S28), 643876b (S29, S30, with the ECO's goals) and
9336351 (S31, with S30's record rows). Between them only documents, the
ECO configuration's goals, the record rows and the order of two make
includes changed, and the release commit adds to 9336351 only documents,
pictures and run records, which no stage or check reads.

The design is **signed off** at every level of release 1.2: `signoff run
--release` gives SIGNOFF PASS for `signoff/channel_slice.toml` (S27),
`signoff/hollowware.toml` (S29), `signoff/hollowware_b.toml` (S28) and
`signoff/hollowware_b_eco.toml` (S31), with `lock` and `record` judged and
passed in each, and nothing pending. The project's own checks and every
shift simulation pass on the same databases (run R3). The RTL and the
bench equal their locked copies; the ECO's change lives in
`eco/fatal_time.patch`, which make applies to a copy.

## Targets and results

Every figure below comes from run R3, the build of release 1.2: S27, S28
and S29 are its `signoff run --release` on the slice, revision B and
revision A, S31 on revision B with the fatal-time ECO (S30 is that
configuration's candidate run with `--record`), and the own checks ran on
the same databases. Figures of earlier runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 943 ps, setup slack >= 0 | +26.0 ps | S27 |
| Hold at every corner, slice | no violation | +7.6 ps (FF) | S27 |
| Port registers' skew, slice | within 47.15 ps of the mean | 42.5 ps at SS | S27 |
| Clock slew at TT | 60 ps | slice 29.2 ps, revision A 24.5 ps, revision B 41.8 ps, ECO 42.0 ps | S27, S29, S28, S31 |
| Static IR drop, slice | 1% share of 3% | VDD 0.420%, VSS 0.562% | S27 |
| Slew, capacitance, port buffers, DRC, LVS, slice | as limited | pass | S27 |
| RTL against the final netlist, slice | proved | pass, 5330 of 5330 registers | S27 |
| Flop names | each flop a register bit of the RTL | slice 5330 of 5330, top 5187 of 5187, ECO 5219 of 5219 | `scripts/check_flop_names.py` at the end of synthesis, R3 |
| Core clock at SS, top | 943 ps, setup slack >= 0 | revision A +36.0 ps, revision B +30.4 ps, ECO +15.2 ps | S29, S28, S31 |
| Hold, top | no violation | revision A +6.5 ps, revision B +7.5 ps, ECO +9.6 ps (FF) | S29, S28, S31 |
| Port registers' skew, top | within 47.15 ps of the mean | revision A 34.8 ps, revision B 38.3 ps, ECO 37.7 ps at SS | S29, S28, S31 |
| Static IR drop, top | 2% share of 3% | revision A VDD 1.026%, VSS 1.066%; revision B 1.037%, 0.995%; ECO 1.037%, 0.995% | S29, S28, S31 |
| Summed drop of both levels | 3% per rail | revision A VDD 1.446%, VSS 1.628%; revision B and ECO 1.457%, 1.557% | `make summed-drop` on S27 to S29 and S31 |
| Routing, DRC, LVS, power, top | as limited | pass at every top, no router marker; revision A 271.57 mW, revision B 271.50 mW, ECO 271.58 mW | S29, S28, S31 |
| ECO: frozen design | ports, pins, pin order, outline, placement and clock tree kept, but the 32 added flops | pass: no change to ports, pins, pin order, outline or placement; the clock tree's only change is its 32 new sinks | S31 |
| ECO: patch size | goals from the patch (runs/e_fatal_time_eco.rst) | 336 cells added (32 flops, 218 cells of the patch, 86 hold buffers; at most 350), none removed or moved, 3 threshold swaps in place (at most 32), 584 nets routed again (at most 650) | S31 |
| ECO against its patched synthesis and RTL | proved | pass: 5219 of 5219 registers against the patched synthesis (`equiv`) and against the patched RTL (`rtl`) | S31 |
| Flat timing, both levels | no violation at any corner or mode | revision A setup +26.0 ps at SS, hold +6.5 ps at FF; revision B +26.0 ps, +9.4 ps; ECO +15.2 ps, +9.2 ps (SS; +9.4 ps at FF) | `make flat-timing`, `make flat-timing-b`, `make flat-timing-b-eco`, R3 |
| Slice outputs' earliest paths | covered by the top's early derate | widest 7.05% at SS (log_valid), derate 0.85 against at most 0.883 | `make output-spread`, R3 |
| Revision B against revision A | pins, order, slices, chains, channels | 2284 of 2284 checks pass; outline 0.920 of A's height, die 71,361 um2 | `make check-revision-b`, R3 |
| ECO against revisions A and B | pins, order, outline, slices against A; chains and registers against B with exactly the 32 added flops | 2287 of 2287 checks pass; the 32 added flops are one run at links 535 to 566 of chain 8 (5,156 flops) | `make check-revision-b-eco`, R3 |
| FATAL_TIME load rule | interface specification, section 9.3 | proved by k-induction with a free 32-bit TIMESTAMP; four mutated copies fail | `make test-fatal-time-proof` |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | S27 bench |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Fence decision to the slices' accept logic | at most 4 cycles | 1 cycle from the state register; 4 from an event pulse | interface specification, section 7; bench `fence` |
| Cells per slice | about 25,000 | 28,360 synthesized (TAGS = 48) | S27 |
| Cells at the top | about 14,000 | 15,085 synthesized; ECO's patched RTL 15,554 | S29, S31 |
| Outline | aspect 1.2, channels at most 12 um | 254.23 x 305.10 um, 6 um channels; revision B and ECO 254.23 x 280.69 um (77,566 and 71,361 um2) | S29, S28, S31 |
| SLVT share | at most 35% | slice 3.6%, top 2.4% | `make vt-share`, R3 |
| Four-state reset simulation | no unknown control output | revision A 163 cycles; ECO 163 cycles, pass | `make xcheck`, `make xcheck-b-eco`, R3 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 20, revision A 30 / 18, ECO 30 / 19 | S27, S29, S31 |
| Coverage (lines, branches) | 90% | slice 100% / 98.7%, top 99.2% / 98.5%, ECO 99.2% / 98.5% | S27, S29, S31 |
| Scan shift through every chain | all chains | slice 2 of 2 chains, revision A 10 of 10, ECO 10 of 10 (chain 8 of 5,156 flops) on the final netlists | `make scan-sim-slice scan-sim-top scan-sim-top-b-eco SCAN_SOURCE=final`, R3 |
| Power by part | statement of work's memory estimates | slice: 17.59 mW of standard cells, 35.00 mW of register-file Liberty power, 9.00 mW specified; ECO's top 13.24 mW of standard cells against revision B's 13.16 mW; integration notes, section 4.3 | `make power-parts` on S27 to S31, R3 |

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
| `make ci` | the test command (`.ci/run` runs it at `-j2`): model self-test, function checks of both levels and of the ECO's patched copy (lock, design, bench, coverage, mutants), the ECO patch's clean application and the proof of its register, the slice flow to global placement with the floorplan check and the flop-name check (and each check's bad case), and `signoff --early` at both levels |
| `make handoff` | every level and revision to its GDS, netlist, SPEF, SDC, LEF and Liberty models (timing ECO stage included), and revision B's functional ECO to its GDS, netlist, SPEF and SDC; also `handoff-slice`, `handoff-top`, `handoff-top-b`, `handoff-top-b-eco` |
| `make signoff` | both levels, revision B and its functional ECO from a clean checkout, `signoff run --release` on each (`SIGNOFF_FLAGS=--record` renews the record rows), then the project's own checks and the shift simulations of the final netlists; outside CI |
| `make eco-source`, `make test-eco-patch` | the patched copy of the RTL, bench and model under `build/hollowware_b_eco/src`; the patch must apply without offset or fuzz |
| `make eco-top-b-eco` | the functional ECO stage on revision B's final database (`flow/functional_eco.tcl`) |
| `make test-fatal-time-proof` | k-induction proof of FATAL_TIME's load rule on the patched `fence_control` with a free 32-bit TIMESTAMP, and four mutated copies that must fail |
| `make own-checks` | four-state reset simulation, SLVT share, flat timing of both revisions, the drop of both levels added per rail, and the slice outputs' earliest paths against the top's early derate (`make output-spread`); `make test-own-checks` runs each on its bad input |
| `make power-parts` | each sign-off run's power split into standard cells, memory Liberty power, the specified memory power and the slices (integration notes, section 4.3); the parts must add up to the run's power |
| `make test-flop-names-check` | the flop-name check (`scripts/check_flop_names.py`, which also ends every synthesis) on its bad case, a netlist whose array flops are named as widened words |
| `make scan-sim-slice`, `make scan-sim-top` | shift simulation through every scan chain (Verilator, cell models from the Liberty functions; `SCAN_SOURCE=final` for the final netlists); `scripts/scan_shift.py` also takes `--level hollowware_b` and `hollowware_b_eco`, each with the chain report in its own build folder |
| `make check-revision-b`, `make test-revision-b-check` | revision B's pins, outline, slices, chains and channels against revision A, and its bad cases |
| `make check-revision-b-eco` | the functional ECO of revision B (`build/hollowware_b_eco`): pins, outline, slices and channels against revision A; chains and registers against revision B, with only the 32 flops of FATAL_TIME added, as one run in chain 8 (its bad cases are in `make test-revision-b-check`) |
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

Release 1.2 (run R3) is signed off at every level, with `signoff/pending`
empty: S27 slice, S29 revision A, S28 revision B, S31 revision B with the
fatal-time ECO (whose record rows came from candidate run S30).

The functional ECO on revision B, against revision B as signed off (S28),
is listed below. The patch and its sizes are derived in the run record of
runs E1 to E4 (`runs/e_fatal_time_eco.rst`).

| Figure | Revision B (S28) | With the ECO (S31) |
|---|---|---|
| Setup at SS | +30.4 ps | +15.2 ps |
| Hold at FF | +7.5 ps | +9.6 ps |
| Port registers' skew at SS | 38.3 ps | 37.7 ps |
| Power | 271.50 mW | 271.58 mW |
| Cells placed at the top, without fill | 24,444 | 24,780 |
| Cells added, removed, resized, moved | | 336, 0, 3, 0 |
| Nets routed again | | 584 |

The ECO's worst setup paths end at the `read_data` flops, whose read term
(one OR gate) lies behind the read multiplexer (run E2's record gives the
path).

Earlier releases. Release 1.1 (commit 2f1b37c, run R2) signed off the
slice and both revisions without the change; its slice and revision B are
R3's to the figure. Release 1.0 (commit fcb9107, run R1) was SIGNOFF OPEN
on the slice's `rtl` check. The cause was the flow's naming of the
scoreboard's tag array, whose flops were named as widened words (Yosys's
`memory_share`); every synthesis now ends with `scripts/check_flop_names.py`,
which fails on any flop name that is not a register bit of the RTL. R2's
record gives the account.

Known limits, each with its record:

* The release was built in steps, not by one `make signoff` from an empty
  folder (R3's record, section 1). Revision A's tree stage did not repeat
  R2's (one instance more mirrored in its legalisation), so revision A's
  layout differs from release 1.1's; its figures stay within the record's
  2% (S29).
* The ECO's setup slack at SS is +15.2 ps, against +30.4 ps in revision B,
  on the `read_data` paths through the read term.
* No mutant of the sign-off draws fell in the new register's logic. The
  bench fails on the base RTL (0x15 reads zero), and the proof's four
  mutated copies fail; these stand in.
* The slice closes with less room than release 1.0's (setup +26.0 ps
  against +34.5 ps, port skew 42.5 ps of 47.15 ps); its slowest paths lie
  in the scoreboard's `due_now` logic and read 41 ps longer after routing
  than in R1, which was not traced beyond the changed netlist.
* Two mutants of the top's draw (`timer_free_a` in the scoreboard and an
  owed-list record flag) cannot be caught from the ports; the design review
  gives the reason.
* The ECO's chain report keeps revision B's wire length for chain 8.
