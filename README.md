# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Routed top of run P26, revision A: four slices stacked north to south, link registers in the channels, log SRAMs in the south band](doc/images/hollowware_routed.png)
![Routed top of run P27, revision B: the north strip removed](doc/images/hollowware_b_routed.png)

The design is **not signed off**, and release 1.0 is not yet made. All
three databases are routed with GDS and views from the committed flow: the
slice (run P23), the top of revision A (run P26) and revision B (run P27),
each with 0 router markers. `signoff run` passes every check of all three
but one (runs S12, S13, S14): the slice's `rtl` check fails on 32 pairs of
merged registers although `equiv` proves the same netlist equal to the
synthesised one and `rtl` proved an earlier layout of the same synthesis.
That row is listed as a fault of the command (`tool:` in
`signoff/pending`), and the slice's run is therefore OPEN, which leaves
the tops' `levels` check open as well. The project's own checks pass at
revision A; at revision B flat timing misses hold by up to 6.8 ps on the
log port of one slice. The
slice's RTL is frozen at commit 3529832; the top's RTL changed once since
then, at commit a35de4b (implementation specification, section 10).

## Targets and results

The figures come from the runs named in the last column (records in
`runs/`, sign-off figures in `runs/signoff.csv`). S12, S13 and S14 are
`signoff run --record` on the databases of runs P23 (slice, flow at commit
b16fd59), P26 (top, revision A, commit ca22a22) and P27 (revision B,
commit ca22a22); the own checks ran on the same databases. These runs were
made stage by stage in one build folder; `make signoff` from a clean
checkout has not been run on them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 943 ps, setup slack >= 0 | +34.5 ps | S12 |
| Hold at every corner, slice | no violation | +6.1 ps (FF) | S12 |
| Port registers' skew, slice | within 47.15 ps of the mean | 31.0 ps at SS | S12 |
| Clock slew, slice | 60 ps at TT | 40.5 ps | S12 |
| Static IR drop, slice | 1% share of 3% | VDD 0.457%, VSS 0.497% | S12 |
| Slew, capacitance, port buffers, slice | as limited | pass | S12 |
| DRC and LVS, slice | no class beyond a stock block's | pass | S12 |
| RTL against the final netlist, slice | proved | **fails**: 61 of 5330 registers (32 merged pairs unmatched); listed as a fault of the command, with equiv and gatesim on the same netlist passing | S12 |
| Core clock at SS, top | 943 ps, setup slack >= 0 | revision A +45.0 ps, revision B +40.1 ps | S13, S14 |
| Hold, top | no violation | revision A +4.9 ps, revision B +10.0 ps | S13, S14 |
| Port registers' skew, top | within 47.15 ps of the mean | revision A 28.1 ps, revision B 23.0 ps at SS (53.6 ps on P24, S8) | S13, S14 |
| Static IR drop, top | 2% share of 3% | revision A VDD 1.278%, VSS 1.221%; revision B 1.080%, 1.067% (9.19% on P24, S8) | S13, S14 |
| Summed drop of both levels | 3% per rail | revision A VDD 1.735%, VSS 1.718%; revision B 1.537%, 1.564% | `make summed-drop` on S12, S13, S14 |
| DRC, LVS, routing, power, top | as limited | pass at both revisions; 270.96 mW | S13, S14 |
| Flat timing, both levels | no violation at any corner or mode | revision A passes (worst +25.2 ps at SS, hold +9.6 ps at FF); revision B **fails** hold, -6.8 ps at SS and -2.8 ps at FF, on slice 3's log port | `make flat-timing` on P23, P26; `make flat-timing-b` on P23, P27 |
| Revision B against revision A | pins, order, slices, chains, channels | 2284 of 2284 checks pass; outline 0.920 of A's height | `make check-revision-b` on P26, P27 |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | S12 bench |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Fence decision to the slices' accept logic | at most 4 cycles | 1 cycle from the state register; 4 from an event pulse | interface specification, section 7; bench `fence` |
| Cells per slice | about 25,000 | 28,283 synthesized (TAGS = 48) | S12 |
| Cells at the top | about 14,000 | 15,095 synthesized | S13 |
| Outline | aspect 1.2, channels at most 12 um | 254.39 x 305.37 um, 6 um channels | P8, plan section 5.3 |
| SLVT share | at most 35% | slice 3.5%, top 0.2% | `make vt-share` on P23, P26 |
| Four-state reset simulation | no unknown control output | pass, 163 cycles | `make xcheck` on P23, P26 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 20, top 30 / 18 | S12, S13 |
| Coverage (lines, branches) | 90% | slice 100% / 98.7%, top 99.2% / 98.5% | S12, S13 |
| Scan shift through every chain | all chains | slice 2 of 2, top 10 of 10 on the final netlists | `make scan-sim-slice` on P23, `make scan-sim-top SCAN_SOURCE=final` on P26 |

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
| `make signoff` | both levels and revision B from a clean checkout, `signoff run --record` on each, and the project's own checks; hours, outside CI |
| `make own-checks` | four-state reset simulation, SLVT share, flat timing and the drop of both levels added per rail |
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

Open, with their figures in `signoff/pending` and the run records:

* Slice `rtl`: 32 pairs of registers that synthesis merges stay unmatched
  on P23's netlist, and the 29 registers they feed read as different (S7,
  S12, the same points each time). `equiv` proves the netlist equal to the
  synthesised one, and `rtl` passed P19's netlist from the same synthesis
  (S5), so the row is listed as a fault of the command (`tool:`). No own
  check replaces it: `equiv` and the gate-level bench (`gatesim`) on the
  same netlist, both passing, stand in. The tops' `levels` check is open
  on it at both revisions.
* Flat timing of revision B: hold -6.8 ps at SS and -2.8 ps at FF, all
  on `u_slice3/log_data` into `g_link[3].u_link.spill_data` (P27). The
  top's own timing reads +18.1 ps on the same path (S14); the slice's
  Liberty view has one clock-to-output table per output, which the top
  uses for hold too. Revision A passes flat. No fix has been tried.
* The tree stage reads the SDC before its parasitics (flow/cts.tcl), as
  the ECO did before P23; its hold cells on two plane inputs of the top
  cost a third ECO round (P24).
* In revision B the port-register balance came after the SDC had chosen
  its reference register, and round 1 put 1,080 delay cells at hold
  endpoints of the east registers (P27); whether part of them is surplus
  was not measured.
* Two mutants of the top's draw (`timer_free_a` in the scoreboard and an
  owed-list record flag) cannot be caught from the ports; the design review
  gives the reason.
* `make signoff` and `make handoff` have not been run from a clean
  checkout on the current flow.
