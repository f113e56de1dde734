# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Routed top of run P30, revision A: four slices stacked north to south, link registers in the channels, log SRAMs in the south band](doc/images/hollowware_routed.png)
![Routed top of run P30, revision B: the north strip removed](doc/images/hollowware_b_routed.png)

**Release 1.0** is commit fcb9107. Its databases, views and sign-off
runs are those of run R1, one `make signoff` from a clean checkout (commit
2104bd9; the release commit changes only `signoff/pending`, the run
records, the pictures and the documents); its figures are in run R1's
record. Main has moved on since: run P30 rebuilt both top revisions on a
slice model that carries the slice's derates, and the figures below are
P30's. P30 is not a clean build (Status, below).

The design is **not signed off**:

* `signoff run` gives SIGNOFF OPEN at all three levels (runs S20, S21,
  S23). The slice's `rtl` check fails on 32 pairs of merged registers
  although `equiv` proves the same netlist equal to the synthesised one;
  that row is listed as a fault of the command (`tool:` in
  `signoff/pending`), and the tops' `levels` check is open on it. Every
  other check of the command passes at every level.
* The project's own checks pass, flat timing of both revisions included
  (run P30).

The slice's RTL is frozen at commit 3529832; the top's RTL changed once
since then, at commit a35de4b (implementation specification, section 10).

## Targets and results

The figures come from run P30 (record `runs/p30_derated_slice_model.rst`):
both top revisions rebuilt from the floorplan on run R1's slice, whose
databases P30 kept and whose Liberty views it wrote again. S20, S21 and S23
are its `signoff run --record` on the slice, revision A and revision B, at
commits d4b7016 (S20, S21) and 1cb50ae (S23, which changes only the order
of the sign-off targets); the own checks ran on the same databases.
Figures of earlier runs, release 1.0's among them, are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 943 ps, setup slack >= 0 | +34.5 ps | S20 |
| Hold at every corner, slice | no violation | +6.1 ps (FF) | S20 |
| Port registers' skew, slice | within 47.15 ps of the mean | 31.0 ps at SS | S20 |
| Clock slew at TT | 60 ps | slice 40.5 ps, top 20.2 ps, revision B 17.4 ps | S20, S21, S23 |
| Static IR drop, slice | 1% share of 3% | VDD 0.457%, VSS 0.497% | S20 |
| Slew, capacitance, port buffers, DRC, LVS, slice | as limited | pass | S20 |
| RTL against the final netlist, slice | proved | **fails**: 61 of 5330 registers (32 merged pairs unmatched); listed as a fault of the command, with equiv and gatesim on the same netlist passing | S20 |
| Core clock at SS, top | 943 ps, setup slack >= 0 | revision A +24.9 ps, revision B +40.2 ps | S21, S23 |
| Hold, top | no violation | revision A +9.5 ps, revision B +10.1 ps (FF) | S21, S23 |
| Port registers' skew, top | within 47.15 ps of the mean | revision A 20.3 ps, revision B 13.3 ps at SS | S21, S23 |
| Static IR drop, top | 2% share of 3% | revision A VDD 1.150%, VSS 1.225%; revision B 1.150%, 1.174% | S21, S23 |
| Summed drop of both levels | 3% per rail | revision A VDD 1.607%, VSS 1.722%; revision B 1.607%, 1.671% | `make summed-drop` on S20, S21, S23 |
| Routing, DRC, LVS, power, top | as limited | pass at both revisions, no router marker; 270.97 mW and 271.30 mW | S21, S23 |
| Flat timing, both levels | no violation at any corner or mode | pass: revision A setup +35.5 ps at SS, hold +9.6 ps at FF; revision B +49.8 ps, +9.6 ps | `make flat-timing`, `make flat-timing-b` on P30 |
| Slice outputs' earliest paths | covered by the top's early derate | widest 7.18% at SS, derate 0.85 against at most 0.882 | `make output-spread` on P30 |
| Revision B against revision A | pins, order, slices, chains, channels | 2284 of 2284 checks pass; outline 0.920 of A's height, die 71,469 um2 | `make check-revision-b` on P30 |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | S20 bench |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Fence decision to the slices' accept logic | at most 4 cycles | 1 cycle from the state register; 4 from an event pulse | interface specification, section 7; bench `fence` |
| Cells per slice | about 25,000 | 28,283 synthesized (TAGS = 48) | S20 |
| Cells at the top | about 14,000 | 15,095 synthesized | S21 |
| Outline | aspect 1.2, channels at most 12 um | 254.39 x 305.37 um, 6 um channels; revision B 254.39 x 280.9 um | S21, S23 |
| SLVT share | at most 35% | slice 3.5%, top 0.8% | `make vt-share` on P30 |
| Four-state reset simulation | no unknown control output | pass, 163 cycles | `make xcheck` on P30 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 20, top 30 / 18 | S20, S21 |
| Coverage (lines, branches) | 90% | slice 100% / 98.7%, top 99.2% / 98.5% | S20, S21 |
| Scan shift through every chain | all chains | slice 2 of 2, top 10 of 10 on the final netlists | `make signoff` (P30) |

## Tools

The project needs the tools installed on the `chip` machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`/opt/orfs/flow/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its `SIGNOFF PASS` counts as signed off. One of its verdicts, the
slice's `rtl`, is listed as a fault of the command (Status, below). `make model` installs the
Debian package `rumur` when it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, function checks of both levels (lock, design, bench, coverage, mutants), the slice flow to global placement with the floorplan check, and `signoff --early` at both levels |
| `make handoff` | every level and revision to its GDS, netlist, SPEF, SDC, LEF and Liberty models (ECO stage included); also `handoff-slice`, `handoff-top`, `handoff-top-b` |
| `make signoff` | both levels and revision B from a clean checkout, `signoff run --record` on each, then the project's own checks and the shift simulations of the final netlists; three to four hours at `-j2 THREADS=8` (run R1), outside CI |
| `make own-checks` | four-state reset simulation, SLVT share, flat timing of both revisions, the drop of both levels added per rail, and the slice outputs' earliest paths against the top's early derate (`make output-spread`); `make test-own-checks` runs each on its bad input |
| `make scan-sim-slice`, `make scan-sim-top` | shift simulation through every scan chain (Verilator, cell models from the Liberty functions; `SCAN_SOURCE=final` for the final netlists) |
| `make check-revision-b`, `make test-revision-b-check` | revision B's pins, outline, slices, chains and channels against revision A, and its bad cases |
| `make model` | the Murphi models (outside CI) |

Outputs go to `build/`, which is rebuilt from the committed files. Stages
rerun when the content of their sources changes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/`, and `lib/` wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | self-checking top-level testbench, SRAM models, a clock-gate model for direct simulation |
| `model/` | Python reference model, directed-case generator, Murphi models of the copy protocol |
| `tests/cases/` | generated directed cases and the floorplan check's bad input |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with per-level settings, floorplans, pins and grids |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | interface specification, implementation specification, protocol models, design review |
| `runs/` | run table and run records |

## Status

Closed in this round of work: the top's event and log links and fence
outputs registered beside the slices (reviewed, design review section 4),
with the bench checking the fence latency, the fence pins from reset and
the log timestamps; the shift-mode constraints of chain 9; an ECO stage
that repairs setup by SLVT swaps at both levels; port buffers, clock slew
and static drop of the slice; the merge of the slice's layout into the
top's GDS; the scan shift simulation of the top's final netlist; the store
cases that catch the vote's `store_crc_b` mutant; the revision B stage, its
sign-off configuration and its own check; the integration notes.

Closed since: hold and slew of the slice (the ECO chose the port budgets'
reference register before it read the parasitics, 9 ps late at FF; run
P23), the top's hold (a delay cell in front of each pin that misses hold
on the extracted parasitics), setup, slew, routing, DRC, LVS and power of
both top revisions, revision B to GDS and views, flat timing, and the
shift simulation of the top's final netlist (runs P23 to P25, S7 to S9).
Then the top's static drop, which read 9.19% because the slice's abstract
gave each supply rail as one 226 um rectangle and the analysis put the
slice's whole current at the middle of each: the abstract now cuts each
rail at the slice's M5 straps (1.28% and 1.08%, runs P26, P27), and the
top's port-register skew, whose east column arrived early once its long
feed was routed: the ECO now pads the clock taps of early port registers
on the extracted parasitics (28.1 ps, S13).

Then (runs P28, P29, R1): the slices' timing model gives one
clock-to-output table per output, from its latest path, and the top timed
hold against it, so revision B missed hold flat by 6.8 ps. The top's SDC
now derates the slice models' early cell delays to 0.85, which
`make output-spread` holds against the earliest path of every slice output
(widest 7.18% at SS), and adds 20 ps of hold uncertainty at the slices'
clock pins for the model's input checks without derates; hold passed flat at
both revisions. `make signoff` ran from a clean checkout (run R1), and its
slice came out identical to run P23's.

Then (run P30, after release 1.0): the slice's timing model, which timed
its input checks without the slice's derates and at an input slew of
0 ps, so that the top read +40.6 ps where flat timing read -15.5 ps (R1).
`flow/abstract.tcl` now times each input again with the derates, setup at
the slew limit that it writes into each input as its `max_transition`, and
adds the difference (62.1 ps of setup on average at SS); the 20 ps of hold
uncertainty at the slices' clock pins are gone. Flat timing passes at both
revisions (revision A +35.5 ps of setup at SS, +9.6 ps of hold at FF). On
the tops' own views the same step adds what write_timing_model leaves out
of the two resets' `set_max_delay`. The ECO of a top ends with a step that
routes again the nets at any router marker left; revision B ended P30 with
none, and on a copy of R1's revision B the step cleared R1's one marker
(run by hand; P30's record, section 4).

Open, with their figures in `signoff/pending` and the run records:

* Slice `rtl`: 32 pairs of registers that synthesis merges stay unmatched
  on the final netlist, and the 29 registers they feed read as different
  (S7, S12, S15, and S18 to S20 with signoff 1.6d, the same points each
  time). `equiv` proves the netlist equal to the synthesised one, and `rtl`
  passed P19's netlist from the same synthesis (S5), so the row is listed
  as a fault of the command (`tool:`). No own check replaces it: `equiv`
  and the gate-level bench (`gatesim`) on the same netlist, both passing,
  stand in. The tops' `levels` check is open on it at both revisions.
* Run P30 is not a clean build: make rebuilt, in a copy of R1's build
  folder, what the changes touched (the slice's views, both tops, the
  sign-offs), and a checksum was dated back by hand where the slice's views
  came out byte for byte the same (run P30's record, section 2). A
  `make signoff` from a clean checkout of this commit has not been run.
* The tree stage reads the SDC before its parasitics (flow/cts.tcl), as
  the ECO did before P23.
* In revision B the port-register balance comes after the SDC has chosen
  its reference register; round 1 put 1,115 delay cells at hold endpoints
  in P30 (1,253 in R1, 1,080 in P27), and whether part of them is surplus
  was not measured.
* Two mutants of the top's draw (`timer_free_a` in the scoreboard and an
  owed-list record flag) cannot be caught from the ports; the design review
  gives the reason.
* The sign-off command's `lock` check has nothing to compare in a clone
  outside the project's folder (N/A in S15 to S17, the runs of release
  1.0); it passed in the project's folder in S12 to S14 and S18 to S22
  with the same locked files. `record` was N/A in all of them.
