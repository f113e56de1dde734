# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Routed top of run R2, revision A: four slices stacked north to south, link registers in the channels, log SRAMs in the south band](doc/images/hollowware_routed.png)
![Routed top of run R2, revision B: the north strip removed](doc/images/hollowware_b_routed.png)

**Release 1.1** is commit 2f1b37c, cut from run R2: one `make signoff` in a clean checkout
(empty `build/`) at commit 236ab38, moved on to 3d8546a before the first
sign-off run (that commit empties `signoff/pending` and nothing else). The
release commit adds to 3d8546a only the run records, `runs/signoff.csv`
as S24 to S26 wrote it, the pictures, the documents, and a report script
that no stage reads (`scripts/power_parts.py`, its make target and its bad
case). No input of a stage differs, so `make signoff` from the release
commit runs the same commands. Run R2's record is
`runs/r2_release_1_1.rst`. Main has moved on since by documents and by
comments in two stage scripts (`flow/cts.tcl`, `flow/synth.tcl`); a build
from main reruns the stages from synthesis on with the same commands, and
was not run.

The design is **signed off** at every level of release 1.1:

* `signoff run` gives SIGNOFF PASS for `signoff/channel_slice.toml` (S24),
  `signoff/hollowware.toml` (S25) and `signoff/hollowware_b.toml` (S26),
  with nothing pending. The command's `lock` check is N/A in the clone,
  which lies outside the project's folder; run in the project's folder
  (`signoff run --only lock`, commit 07cb8e1), it passes at all three
  configurations.
* The project's own checks and both shift simulations pass (run R2).

The slice's RTL is frozen at commit 3529832; the top's RTL changed once
since then, at commit a35de4b (implementation specification, section 10).
Release 1.0 (commit fcb9107, run R1) was SIGNOFF OPEN on the slice's `rtl`
check; section Status gives what was wrong.

## Targets and results

Every figure below comes from run R2, the clean build of release 1.1: S24,
S25 and S26 are its `signoff run --record` on the slice, revision A and
revision B, and the own checks ran in the same make command on the same
databases. Figures of earlier runs are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 943 ps, setup slack >= 0 | +26.0 ps | S24 |
| Hold at every corner, slice | no violation | +7.6 ps (FF) | S24 |
| Port registers' skew, slice | within 47.15 ps of the mean | 42.5 ps at SS | S24 |
| Clock slew at TT | 60 ps | slice 29.2 ps, top 24.5 ps, revision B 41.8 ps | S24, S25, S26 |
| Static IR drop, slice | 1% share of 3% | VDD 0.420%, VSS 0.562% | S24 |
| Slew, capacitance, port buffers, DRC, LVS, slice | as limited | pass | S24 |
| RTL against the final netlist, slice | proved | pass, 5330 of 5330 registers | S24 |
| Flop names | each flop a register bit of the RTL | slice 5330 of 5330, top 5187 of 5187 | `scripts/check_flop_names.py` at the end of synthesis, R2 |
| Core clock at SS, top | 943 ps, setup slack >= 0 | revision A +31.4 ps, revision B +30.4 ps | S25, S26 |
| Hold, top | no violation | revision A +4.1 ps, revision B +7.5 ps (FF) | S25, S26 |
| Port registers' skew, top | within 47.15 ps of the mean | revision A 35.9 ps, revision B 38.3 ps at SS | S25, S26 |
| Static IR drop, top | 2% share of 3% | revision A VDD 1.030%, VSS 1.072%; revision B VDD 1.037%, VSS 0.995% | S25, S26 |
| Summed drop of both levels | 3% per rail | revision A VDD 1.450%, VSS 1.634%; revision B 1.457%, 1.557% | `make summed-drop` on S24, S25, S26 |
| Routing, DRC, LVS, power, top | as limited | pass at both revisions, no router marker; 271.59 mW and 271.50 mW | S25, S26 |
| ECO hold cells, revision B | at most twice revision A's | ECO: 9 endpoint delay cells and 320 hold buffers, against 2 and 420 in revision A | R2 |
| Flat timing, both levels | no violation at any corner or mode | pass: revision A setup +26.0 ps at SS, hold +6.7 ps at FF; revision B +26.0 ps, +9.4 ps | `make flat-timing`, `make flat-timing-b`, R2 |
| Slice outputs' earliest paths | covered by the top's early derate | widest 7.05% at SS (log_valid), derate 0.85 against at most 0.883 | `make output-spread`, R2 |
| Revision B against revision A | pins, order, slices, chains, channels | 2284 of 2284 checks pass; outline 0.920 of A's height, die 71,361 um2 | `make check-revision-b`, R2 |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | S24 bench |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Fence decision to the slices' accept logic | at most 4 cycles | 1 cycle from the state register; 4 from an event pulse | interface specification, section 7; bench `fence` |
| Cells per slice | about 25,000 | 28,360 synthesized (TAGS = 48) | S24 |
| Cells at the top | about 14,000 | 15,085 synthesized | S25 |
| Outline | aspect 1.2, channels at most 12 um | 254.23 x 305.10 um, 6 um channels; revision B 254.23 x 280.69 um (77,566 and 71,361 um2) | S25, S26 |
| SLVT share | at most 35% | slice 3.6%, top 2.4% | `make vt-share`, R2 |
| Four-state reset simulation | no unknown control output | pass, 163 cycles | `make xcheck`, R2 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 20, top 30 / 18 | S24, S25 |
| Coverage (lines, branches) | 90% | slice 100% / 98.7%, top 99.2% / 98.5% | S24, S25 |
| Scan shift through every chain | all chains | slice 2 of 2 chains, top 10 of 10 on the final netlists | `make signoff`, R2 |
| Power by part | statement of work's memory estimates | slice: 17.59 mW of standard cells, 35.00 mW of register-file Liberty power, 9.00 mW specified; integration notes, section 4.3 | `scripts/power_parts.py` on S24, S25, S26 (by hand, R2) |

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

Release 1.1 (run R2) is signed off at every level: SIGNOFF PASS in S24,
S25 and S26, and `signoff/pending` is empty. The earlier history of the
work is in `runs/runs.rst` and the run records.

Corrected account of the slice's `rtl` check. Up to release 1.0 the check
failed 61 of 5330 registers (S7, S12, S15, S18 to S20), and
`signoff/pending` listed it as a fault of the command, on registers that
synthesis merges. That was wrong. Synthesis named the scoreboard's tag
array (48 entries of 16 bits) as three words of 256 bits, because Yosys's
`memory_share` joined the write ports of neighbouring entries: the
netlist's `u_scoreboard.signature[1][0]` was entry 16, bit 0, while in
the RTL that name is entry 1, bit 0. The check paired registers by those
names. The
flow now keeps the RTL's entries (`memory -nomap -nowiden`) and the RTL's
state encodings (no `fsm` pass), and every synthesis ends with
`scripts/check_flop_names.py`, which fails on any flop name that is not a
register bit of the RTL. On release 1.0's netlists it fails the slice
(720 names) and the top (2). With the new names, `rtl` passes at every
level (S24 to S26).

Closed in run R2, besides the names:

* Revision B's hold repair, at its cause. The ECO's port-register balance
  put its delay cell ahead of a tap, on the east column's routed feed; the
  session then timed that feed on its placement estimate, every tap on it
  came late, and round 1 mended 1,116 hold misses with 1,115 endpoint delay
  cells (run P30). The balance now puts its cells behind the tap, and reads
  the SDC again after it; the tree stage reads its SDC after the clock net
  repair and the parasitic estimate. In R2 revision B's ECO added 9
  endpoint delay cells and 320 hold buffers (revision A: 2 and 420);
  R2's record, section 5, gives the paths.
* The integration notes give the power by part, per level, with what
  follows the statement of work's memory estimates and what comes from
  the memories' Liberty models (section 4.3).

Known limits, each with its record:

* The names were not the only change: without the widened memory, the
  netlists differ (slice 28,360 cells against 28,283), so R2's placement
  and routing are not R1's. The slice closes with less room than R1's
  (setup +26.0 ps against +34.5 ps, port skew 42.5 ps against 31.0 ps of
  47.15 ps); its slowest paths lie in the same logic as R1's (`head_tag`
  into the scoreboard's `due_now` and timer) and read 41 ps longer after
  routing, which was not traced beyond the changed netlist. The slice's
  width follows its cell area, so the outlines are 0.16 um narrower than
  release 1.0's (integration notes, section 1).
* The top's hold at FF is +4.1 ps (revision A, S25); flat timing's worst
  hold at FF is +6.7 ps on the same databases.
* Two mutants of the top's draw (`timer_free_a` in the scoreboard and an
  owed-list record flag) cannot be caught from the ports; the design review
  gives the reason.
* The sign-off command's `lock` check has nothing to compare in a clone
  outside the project's folder (N/A in S24 to S26, as in release 1.0's
  runs); `signoff run --only lock` passes in the project's folder (commit
  07cb8e1). `record` was N/A in every run.
