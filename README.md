# Hollowware-LSC

Hollowware-LSC is the dual-plane response comparator in front of a shared
memory subsystem of an automotive SoC. Every safety-relevant response arrives
twice, over NoC planes A and B, on each of four target channels. The block
checks both copies (CRC-32 and a 176-bit compare), passes one voted response
per transaction, fences a plane that misbehaves and logs mismatches. It is
built in ASAP7 at 1.06 GHz as two levels: the channel slice (`channel_slice`),
hardened once and placed four times, and the top (`hollowware`).

![Placed top: four slices stacked north to south, log SRAMs in the south band](doc/images/hollowware_placed.png)

The design is **not signed off**. It has been taken through placement at both
levels; clock trees, routing, GDS and the full `signoff run` are still to come.

## Targets and results

The figures below come from the runs named in the last column (records in
`runs/`) at commit bb2367a (run P6), except where the run names another commit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, slice | 943 ps, WNS >= 0 | placed WNS -198.5 ps | P6 (repeats P3) |
| Core clock at SS, 5% OCV, top | 943 ps, WNS >= 0 | placed WNS -154.9 ps (estimate on the slice's model) | P6 |
| Payload | 542.5 Gb/s or more | 542.95 Gb/s | bench workload, `signoff run --only bench` |
| Latency, west pin to east pin | at most 9 cycles | 7 cycles | bench and pipeline |
| Cells per slice | about 25,000 | 32,102 synthesized (TAGS = 64) | P6 |
| Cells at the top | about 14,000 | 13,990 synthesized | P6 |
| Slice utilization at start | 53% | 53.7% at floorplan | P6 |
| Outline aspect | 1.2 | 261.5 um x 313.7 um, 1.200 | P6 |
| Channels between slices | at most 12 um | 6 um | P6 |
| Routing layers | slice M1-M6, top M1-M7 | set in the flow; not routed yet | - |
| Mutants caught (all / control) | 26 of 30 / 14 of 20 | passes at both levels (three survivors listed below) | CI, `make ci` |
| Coverage (lines, branches) | 90% | passes at both levels | CI |
| SLVT share | at most 35% | not measured yet | - |
| Static IR drop | 3% (1% slice, 2% top) | not measured yet | - |
| Hold at SS and FF | no violation | not run yet | - |
| DRC, LVS | clean | not run yet | - |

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

## Tools

The project needs the tools installed on the `chip` machine: Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout's Python module,
Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`/opt/orfs/flow/platforms/asap7`. Sign-off is the machine's `signoff` command;
only its `SIGNOFF PASS` counts as signed off. `make model` needs the Debian
package `rumur`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, function checks of both levels (lock, design, bench, coverage, mutants), the slice flow to global placement with the floorplan check, and `signoff --early` at both levels |
| `make slice` | slice synthesis, floorplan, placement, reports, views for the top, floorplan check |
| `make top` | the same for the top, after the slice |
| `make model` | the Murphi models (outside CI) |

Outputs go to `build/`, which is rebuilt from the committed files.

## Status

Closed: specification, reference model, protocol models, RTL of both levels
at full size, the testbench (eleven runs, all passing), constraints by mode,
the flow through detailed placement at both levels.

Open, with their figures in `signoff/pending` and `runs/`:

* Slice timing at placement is -198.5 ps against the goal of -47 ps (runs P3, P5, P6). Top timing is -154.9 ps on the slice's model, from the slice reset pin (run P6), and its trial global route overflows (1,292).
* Surviving mutants still to be answered by better tests: the due-by-fence mark (`window_timer.sv`), the first-copy signature write and the lone-suspect select (`slice_scoreboard.sv`) at the top's draw, and the credit check at the slice's draw.
* `TAGS` stays at 64. At 48, the lower bound, synthesis gives 29,439 cells,
  still above the planned 25,000, and tags 48 to 63 would need a rule of
  their own. The corrected planned size is about 32,000 cells a slice.
* Clock trees, routing, GDS, hand-off views, scan stitching and the full
  sign-off runs at both levels, and the own checks (scan shift, four-state
  reset simulation, flat timing, SLVT share, summed IR drop).
