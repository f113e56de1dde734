# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Routed top of run R1, revision A: four slices stacked north to south, link registers in the channels, log SRAMs in the south band](doc/images/hollowware_routed.png)
![Routed top of run R1, revision B: the north strip removed](doc/images/hollowware_b_routed.png)

**Release 1.0** is commit fcb9107. Its databases, views and sign-off
runs are those of run R1, one `make signoff` from a clean checkout (commit
2104bd9; the release commit changes only `signoff/pending`, the run
records, the pictures and the documents).
The design is **not signed off**:

* `signoff run` gives SIGNOFF OPEN at all three levels (runs S15, S16,
  S17). The slice's `rtl` check fails on 32 pairs of merged registers
  although `equiv` proves the same netlist equal to the synthesised one;
  that row is listed as a fault of the command (`tool:` in
  `signoff/pending`), and the tops' `levels` check is open on it.
  Revision B has one router marker left (M5 spacing at `u_slice3`).
* Flat timing of both levels misses setup at SS by 15.5 ps (revision A)
  and 16.1 ps (revision B), on plane inputs of `u_slice3` behind a hold
  cell of the top; hold passes flat at every corner. The slice's timing
  model checks its inputs without the derates of its own cells, which the
  top's SDC now covers for hold but not for setup (Status, below).

The slice's RTL is frozen at commit 3529832; the top's RTL changed once
since then, at commit a35de4b (implementation specification, section 10).

## Targets and results

The figures come from run R1 (record `runs/r1_release_make_signoff.rst`):
`make -j2 THREADS=8 signoff` in a clean clone, whose slice came out
identical to run P23's (netlist, DEF and routed database). S15, S16 and S17
are its `signoff run --record` on the slice, revision A and revision B, and
the own checks ran on the same databases. R1 ran at commit 2104bd9;
revision B's sign-off and the own checks ran after commit f1e99eb, which
changes `signoff/pending` only (run R1's record). Figures of earlier runs
are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 943 ps, setup slack >= 0 | +34.5 ps | S15 |
| Hold at every corner, slice | no violation | +6.1 ps (FF) | S15 |
| Port registers' skew, slice | within 47.15 ps of the mean | 31.0 ps at SS | S15 |
| Clock slew at TT | 60 ps | slice 40.5 ps, top 20.6 ps, revision B 17.9 ps | S15, S16, S17 |
| Static IR drop, slice | 1% share of 3% | VDD 0.457%, VSS 0.497% | S15 |
| Slew, capacitance, port buffers, DRC, LVS, slice | as limited | pass | S15 |
| RTL against the final netlist, slice | proved | **fails**: 61 of 5330 registers (32 merged pairs unmatched); listed as a fault of the command, with equiv and gatesim on the same netlist passing | S15 |
| Core clock at SS, top | 943 ps, setup slack >= 0 | revision A +40.6 ps, revision B +39.4 ps | S16, S17 |
| Hold, top | no violation | revision A +9.4 ps, revision B +10.0 ps (FF) | S16, S17 |
| Port registers' skew, top | within 47.15 ps of the mean | revision A 14.6 ps, revision B 17.0 ps at SS | S16, S17 |
| Static IR drop, top | 2% share of 3% | revision A VDD 1.237%, VSS 1.221%; revision B 1.008%, 1.065% | S16, S17 |
| Summed drop of both levels | 3% per rail | revision A VDD 1.694%, VSS 1.717%; revision B 1.465%, 1.562% | `make summed-drop` on S15, S16, S17 |
| Routing, DRC, LVS, power, top | as limited | revision A passes, 270.77 mW; revision B passes but routing (1 router marker, listed), 271.17 mW | S16, S17 |
| Flat timing, both levels | no violation at any corner or mode | **fails** setup at SS: revision A -15.5 ps (TNS -107.6 ps), revision B -16.1 ps; hold passes (worst +9.6 ps at FF in both) | `make flat-timing`, `make flat-timing-b` on R1 |
| Slice outputs' earliest paths | covered by the top's early derate | widest 7.18% at SS, derate 0.85 against at most 0.882 | `make output-spread` on R1 |
| Revision B against revision A | pins, order, slices, chains, channels | 2284 of 2284 checks pass; outline 0.920 of A's height, die 71,469 um2 | `make check-revision-b` on R1 |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | S15 bench |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Fence decision to the slices' accept logic | at most 4 cycles | 1 cycle from the state register; 4 from an event pulse | interface specification, section 7; bench `fence` |
| Cells per slice | about 25,000 | 28,283 synthesized (TAGS = 48) | S15 |
| Cells at the top | about 14,000 | 15,095 synthesized | S16 |
| Outline | aspect 1.2, channels at most 12 um | 254.39 x 305.37 um, 6 um channels; revision B 254.39 x 280.9 um | S16, S17 |
| SLVT share | at most 35% | slice 3.5%, top 0.0% (8 cells) | `make vt-share` on R1 |
| Four-state reset simulation | no unknown control output | pass, 163 cycles | `make xcheck` on R1 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 20, top 30 / 18 | S15, S16 |
| Coverage (lines, branches) | 90% | slice 100% / 98.7%, top 99.2% / 98.5% | S15, S16 |
| Scan shift through every chain | all chains | slice 2 of 2, top 10 of 10 on the final netlists | `make signoff` (R1) |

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
clock pins for the model's underated input checks; hold passes flat at
both revisions. `make signoff` ran from a clean checkout (run R1), and its
slice came out identical to run P23's.

Open, with their figures in `signoff/pending` and the run records:

* Slice `rtl`: 32 pairs of registers that synthesis merges stay unmatched
  on the final netlist, and the 29 registers they feed read as different
  (S7, S12, S15, the same points each time). `equiv` proves the netlist
  equal to the synthesised one, and `rtl` passed P19's netlist from the
  same synthesis (S5), so the row is listed as a fault of the command
  (`tool:`). No own check replaces it: `equiv` and the gate-level bench
  (`gatesim`) on the same netlist, both passing, stand in. The tops'
  `levels` check is open on it at both revisions.
* Flat timing: setup at SS misses by 15.5 ps in revision A and 16.1 ps in
  revision B (R1), on plane inputs of `u_slice3` behind a top hold cell of
  110 to 126 ps. The slice's model checks setup and hold at its inputs
  without the derates of its own cells, so the top reads at least +40.6 ps
  on those paths. Two changes have moved this miss (before them, P27: hold
  -6.8 ps in B; with the early derate, P28 and P29: hold -0.8 ps in A; with
  the hold uncertainty, R1: setup). The slice's derates take
  54.1 ps of setup on average at its inputs at SS (55.8 ps at
  `plane_a_flit[73]`, the 56.1 ps between the top's and the flat figure;
  `scripts/input_gap.tcl` on R1); the next is a slice model that carries
  them in its check tables (run R1's record, section 4).
* Revision B: one router marker (M5 spacing of `_07390_` against
  `u_slice3`), left by all three ECO rounds of R1; the ECO has no step yet
  that reroutes a net at a marker.
* The tree stage reads the SDC before its parasitics (flow/cts.tcl), as
  the ECO did before P23.
* In revision B the port-register balance comes after the SDC has chosen
  its reference register; round 1 put 1,253 delay cells at hold endpoints
  in R1 (1,080 in P27), and whether part of them is surplus was not
  measured.
* Two mutants of the top's draw (`timer_free_a` in the scoreboard and an
  owed-list record flag) cannot be caught from the ports; the design review
  gives the reason.
* The sign-off command's `lock` check has nothing to compare in a clone
  outside the project's folder (N/A in S15 to S17); it passed in the
  project's folder in S12 to S14 with the same locked files. `record` was
  N/A in all of them.
