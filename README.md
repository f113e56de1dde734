# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Placed top: four slices stacked north to south, log SRAMs in the south band](doc/images/hollowware_placed.png)

The design is **not signed off**. Both levels are routed and have a GDS, and
`signoff run` has judged both (runs S2 and T1). Every failure stands in
`signoff/pending` with its figure. The RTL is frozen at commit 3529832.

## Targets and results

The figures come from the runs named in the last column (records in `runs/`,
sign-off figures in `runs/signoff.csv`) at commit 101e965. Runs S2 (slice)
and T1 (top) are `signoff run` on the databases of runs P10 and P12.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, slice | 943 ps, setup slack >= 0 | -32.6 ps (93 endpoints) | S2 |
| Core clock at SS, top | 943 ps, setup slack >= 0 | -179.6 ps inside, -428 ps at `fence_a` | T1 |
| Hold at SS and FF | no violation | slice +0.1 ps, top +17.2 ps | S2, T1 |
| Port registers' skew | within 47 ps of the mean | slice passes; top 54.9 ps (SS) to 60.7 ps (FF) | S2, T1 |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | bench workload |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Cells per slice | about 25,000 | 28,283 synthesized (TAGS = 48) | S2 |
| Cells at the top | about 14,000 | 13,995 synthesized | T1 |
| Slice utilization | 53% at start | 53.7% at floorplan, 61.4% routed | P10 |
| Outline | aspect 1.2, channels at most 12 um | 254.39 x 305.37 um, 6 um channels | P8, plan section 5.3 |
| Routing layers | slice M1-M6, top M1-M7 | as specified; slice clean, top 42 router markers | S2, T1 |
| SLVT share | at most 35% | 0% at both levels | `make vt-share` |
| Static IR drop | 1% slice, 2% top | slice 1.60%; top not measured (see below) | S2 |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | slice 30 / 20, top 29 / 18 | S2, T1 |
| Coverage (lines, branches) | 90% | passes | CI |
| Control outputs known after reset | four-state simulation | passes on the final netlists | `make xcheck` |
| Flat timing across both levels | slack >= 0 | setup -418.1 ps (SS), hold met | `make flat-timing`, P12 |

## Tools

The project needs the tools installed on the `chip` machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout's
Python module, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`/opt/orfs/flow/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its `SIGNOFF PASS` counts as signed off. `make model` installs the
Debian package `rumur` when it is missing.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, function checks of both levels (lock, design, bench, coverage, mutants), the slice flow to global placement with the floorplan check, and `signoff --early` at both levels |
| `make handoff-slice`, `make handoff-top` | each level to its GDS, netlist, SPEF, SDC, LEF and Liberty models (ECO stage included) |
| `make signoff` | both levels from a clean checkout, `signoff run --record` on each, and the project's own checks; hours, outside CI |
| `make own-checks` | four-state reset simulation, SLVT share and flat timing on the final netlists |
| `make scan-sim-slice`, `make scan-sim-top` | shift simulation through every scan chain |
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

Closed: specification, reference model, protocol models, RTL of both levels
at full size (frozen), the testbench (12 runs, all passing, mutants and
coverage in CI), constraints by mode, the flow from synthesis to GDS with
scan chains stitched by location, clock trees, an ECO stage and hand-off
views, and complete sign-off runs of both levels.

Open, with their figures in `signoff/pending`:

* Setup at SS: slice -32.6 ps; top -179.6 ps on the log and event nets across
  the die and -428 ps on the `fence_a` output; the shift mode's reg_clk chain
  is timed against core_clk latency at the scan ports.
* The top's port registers are 55 to 61 ps from their mean against 47 ps.
* The top has 42 router markers and 10 shorts at the east pins of two
  slices, and DRC markers of M2 to M6 that stock blocks do not have.
* Slice static drop 1.60% against its 1% share; clock slew 81.9 ps at TT on
  16 pins behind clock gates; no buffers at the ports. A slice run with port
  buffers and denser macro straps (run P11) is not yet adopted.
* At the top, the locked limits give the register files a macro power, but
  they sit inside the slices, so the top's power and drop checks cannot run
  and the summed drop over the levels is not measured.
* The top's ECO stage passes the routed database through, because the
  repair session stops with a segmentation fault there.
* Three testbench mutants cannot be caught from the ports; the design review
  gives the reason for each.
* The scan shift simulation passes on the slice's final netlist (2 of 2
  chains) and passed on the top's placed netlist (10 of 10 with the reduced
  cell model); it was not repeated on the top's final netlist, and the top's
  run with every cell modelled timed out.
