#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a placed netlist
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBERTY_FILES = [
    "asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz",
    "asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
    "asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
]
CLOCK_GATE_MODEL = "tb/cells/ICGx1_ASAP7_75t_R.v"
MACRO_MODELS = ["tb/macro/fakeram7_64x256.v", "tb/macro/fakeregfile_64x64.v"]
SLICE = "channel_slice"
# Module of each level's netlist: revision B and its ECO keep the top's design name.
MODULES = {SLICE: SLICE, "hollowware": "hollowware", "hollowware_b": "hollowware", "hollowware_b_eco": "hollowware"}
PERIOD_NS = 10


class SetupError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
# Reports from release 1.3 carry a block column: '-' on an own chain, or
# INSTANCE:CHAIN on a block chain, whose row then gives the run of the
# level's flops behind the block's chain. Older reports name the block at
# the end of its row and have no runs.
OWN_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+(\S+)\s+(\S+)\s+(?:(\S+)\s+)?(\S+) / (\S+)$")
BLOCK_ROW = re.compile(r"^(\d+)\s+block\s+-\s+-\s+(\S+)\s+(\S+)\s+(?:([^\s:]+):(\d+)\s+-|(\S+) chain (\d+))$")
HEADER = re.compile(r"^chain\s+domain\s+length\s+wire_um\s+scan_in\s+scan_out\s+(block\s+)?first / last$")


def read_chains(path):
    """Chains of one level: {chain: {domain, length, flops}} for the level's own flops
    (own chains and runs) and {chain: (instance, chain)} for the block chains."""
    if not os.path.isfile(path):
        raise SetupError(f"{path}: no chain report")
    own, blocks = {}, {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    section = None
    block_column = False
    for number, line in enumerate(lines, 1):
        if number == 1 and line.startswith("#"):
            continue
        if number == 2:
            header = HEADER.match(line)
            if not header:
                raise SetupError(f"{path}:{number}: unexpected header")
            block_column = bool(header.group(1))
            continue
        if not line.strip():
            section = None
            continue
        match = re.match(r"^chain (\d+)$", line)
        if match:
            section = int(match.group(1))
            if section not in own or own[section]["flops"]:
                raise SetupError(f"{path}:{number}: flop list of an unknown or repeated chain")
            continue
        if section is not None:
            if " " in line:
                raise SetupError(f"{path}:{number}: unparsed line")
            own[section]["flops"].append(line)
            continue
        match = OWN_ROW.match(line)
        if match and (match.group(7) is not None) == block_column:
            chain = int(match.group(1))
            own[chain] = {"domain": match.group(2), "length": int(match.group(3)),
                          "first": match.group(8), "last": match.group(9), "flops": []}
            if match.group(7) not in (None, "-"):
                owner = re.match(r"^([^\s:]+):(\d+)$", match.group(7))
                if not owner:
                    raise SetupError(f"{path}:{number}: unparsed block {match.group(7)}")
                blocks[chain] = (owner.group(1), int(owner.group(2)))
            continue
        match = BLOCK_ROW.match(line)
        if match:
            if match.group(4):
                blocks[int(match.group(1))] = (match.group(4), int(match.group(5)))
            else:
                blocks[int(match.group(1))] = (match.group(6), int(match.group(7)))
            continue
        raise SetupError(f"{path}:{number}: unparsed line")
    for chain, entry in own.items():
        flops = entry["flops"]
        if len(flops) != entry["length"] or not flops:
            raise SetupError(f"{path}: chain {chain} lists {len(flops)} flops, not {entry['length']}")
        if flops[0] != entry["first"] or flops[-1] != entry["last"]:
            raise SetupError(f"{path}: chain {chain} first or last flop disagrees with its list")
    numbers = sorted(set(own) | set(blocks))
    if numbers != list(range(len(numbers))):
        raise SetupError(f"{path}: chains are not numbered 0 to {len(numbers) - 1}")
    return own, blocks


def verilog_name(name):
    """An OpenDB instance name as a Verilog identifier."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", plain):
        return plain
    return "\\" + plain + " "


# ----------------------------------------------------------------------------
# Netlists and models
# ----------------------------------------------------------------------------
def write_netlist(odb, netlist, work, threads):
    if os.path.isfile(netlist) and os.path.getmtime(netlist) > os.path.getmtime(odb):
        return
    script = os.path.join(work, os.path.basename(netlist) + ".tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {odb}\n"
                     "set physical_masters {}\n"
                     "foreach lib [[ord::get_db] getLibs] {\n"
                     "  foreach master [$lib getMasters] {\n"
                     "    set type [$master getType]\n"
                     "    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {\n"
                     "      lappend physical_masters [$master getName]\n"
                     "    }\n"
                     "  }\n"
                     "}\n"
                     f"write_verilog -remove_cells $physical_masters {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                            capture_output=True, text=True)
    if result.returncode or not os.path.isfile(netlist):
        raise SetupError(f"write_verilog of {odb} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")


def cell_models(netlists, path, work):
    """Zero-delay models of every cell the netlists use, from the Liberty functions.

    Yosys turns each cell's output functions and ff group into assigns and
    a nonblocking flop, so every cell keeps its logic function and a flop
    behind a clock gate samples its neighbour's old state. The RVT function
    serves every threshold flavour. The Liberty describes the clock gate by
    a state table, which read_liberty skips, so the project's behavioural
    clock-gate model stands in for it.
    """
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", handle.read(), re.M))

    liberty_verilog = os.path.join(work, "liberty_cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {os.path.join(LIBERTY_DIR, name)}" for name in LIBERTY_FILES)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {liberty_verilog}"],
                            capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode or not os.path.isfile(liberty_verilog):
        raise SetupError(f"yosys read_liberty failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    with open(liberty_verilog) as handle:
        text = handle.read()
    with open(os.path.join(ROOT, CLOCK_GATE_MODEL)) as handle:
        text += "\n" + handle.read()
    modules = {}
    for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
        modules.setdefault(match.group(1), match.group(0))

    missing = sorted(cell for cell in used if re.sub(r"_ASAP7_75t_\w+$", "", cell) not in modules)
    if missing:
        raise SetupError(f"no cell model for {len(missing)} cells, first {missing[0]}")
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/scan_shift.py from the Liberty files in {LIBERTY_DIR}\n")
        handle.write("`timescale 1ns/10ps\n\n")
        for cell in sorted(used):
            base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
            handle.write(modules[base].replace(f"{base}_ASAP7_75t_R", cell, 1) + "\n\n")


def module_ports(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module {re.escape(module)}\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise SetupError(f"{netlist}: no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# swap A B   exchanges the names of two flops, so the chain no longer runs in
#            the reported order
# cut A      ties the scan input of flop A to its own output
def mutate(netlist, case, path):
    with open(netlist) as handle:
        text = handle.read()
    with open(case) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    edits = 0
    for words in lines:
        if not words:
            continue
        if words[0] == "swap" and len(words) == 3:
            first, second = (verilog_name(word) for word in words[1:])
            for name in (first, second):
                if text.count(f" {name} (") != 1:
                    raise SetupError(f"{case}: {name.strip()} is not one instance of the netlist")
            text = text.replace(f" {first} (", " @swap@ (").replace(f" {second} (", f" {first} (")
            text = text.replace(" @swap@ (", f" {second} (")
        elif words[0] == "cut" and len(words) == 2:
            name = verilog_name(words[1])
            match = re.search(rf" {re.escape(name)} \((.*?)\);", text, re.S)
            if not match:
                raise SetupError(f"{case}: {name.strip()} is not an instance of the netlist")
            pins = match.group(1)
            output = re.search(r"\.QN\(([^()]*?)\)", pins)
            if not output or ".SI(" not in pins:
                raise SetupError(f"{case}: {name.strip()} is not a scan flop")
            pins = re.sub(r"\.SI\([^()]*?\)", f".SI({output.group(1)})", pins)
            text = text[:match.start(1)] + pins + text[match.end(1):]
        else:
            raise SetupError(f"{case}: unparsed line {' '.join(words)}")
        edits += 1
    if not edits:
        raise SetupError(f"{case}: no edit")
    with open(path, "w") as handle:
        handle.write(text)


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------
# Three passes of the longest chain: a walking one in each byte, then two
# random passes. Every scan_out is checked against the bit applied exactly
# its chain length earlier, inverted once a flop. From the end of the first
# pass every flop's state is compared in chain order before every edge, so a
# chain that runs out of the reported order fails as well as a broken one.
def plan(chains, seed):
    longest = max(len(flops) for flops in chains.values())
    cycles = 3 * longest
    generator = random.Random(seed)
    streams = {}
    for chain in sorted(chains):
        walking = [int((edge % 64) // 8 == edge % 8) for edge in range(longest)]
        streams[chain] = walking + [generator.randint(0, 1) for _ in range(cycles - longest)]
    return longest, cycles, streams


def expected_outputs(chains, streams, cycles):
    """Value and mask of every scan_out before each clock edge."""
    values, masks = [], []
    for edge in range(cycles):
        value = mask = 0
        for chain, flops in chains.items():
            length = len(flops)
            if edge >= length:
                value |= (streams[chain][edge - length] ^ (length & 1)) << chain
                mask |= 1 << chain
        values.append(value)
        masks.append(mask)
    return values, masks


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
# The testbench keeps a model of each chain: flop k takes the inverse of
# flop k - 1 at every edge, flop 0 the inverse of scan_in.
def testbench(path, module, ports, clocks, chains, paths, longest, cycles, work):
    count = len(chains)
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns/10ps", "",
             "module scan_shift_tb;", ""]
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
        elif name in clocks:
            lines.append(f"  reg {name} = 1'b0;")
        elif name in ("scan_enable", "scan_mode"):
            lines.append(f"  reg {name} = 1'b1;")
        elif name == "scan_in":
            lines.append(f"  reg [{width - 1}:0] {name} = {width}'d0;")
        else:
            lines.append(f"  wire [{width - 1}:0] {name} = {width}'d0;")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {module} dut (", ",\n".join(connections), "  );", ""]
    lines += [f"  reg [{count - 1}:0] stream [0:{cycles - 1}];",
              f"  reg [{count - 1}:0] out_value [0:{cycles - 1}];",
              f"  reg [{count - 1}:0] out_mask [0:{cycles - 1}];",
              f"  integer out_errors [0:{count - 1}];",
              f"  integer state_errors [0:{count - 1}];",
              f"  integer state_checks [0:{count - 1}];",
              "  integer edge_count, k, c;", ""]
    for chain in sorted(chains):
        length = len(chains[chain])
        lines += [f"  reg [{length - 1}:0] state{chain};",
                  f"  reg [{length - 1}:0] model{chain};",
                  f"  reg [{length - 1}:0] known{chain} = {length}'d0;"]
    # States are sampled in a task: a continuous assign of the whole chain
    # would be evaluated again at every flop's edge.
    lines += ["", "  task check_states;", "    begin"]
    for chain in sorted(chains):
        length = len(chains[chain])
        # One reference a line: Verilator stops at 40,000 tokens on a line
        # (the top's chain 8 of run P24).
        refs = ",\n          ".join(f"dut.{paths[chain][k]}.QN" for k in reversed(range(length)))
        lines += [f"      state{chain} = {{{refs}}};",
                  f"      if (&known{chain}) begin",
                  f"        state_checks[{chain}] = state_checks[{chain}] + 1;",
                  f"        if ((state{chain} ^ model{chain}) !== {length}'d0) begin",
                  f"          state_errors[{chain}] = state_errors[{chain}] + 1;",
                  f"          if (state_errors[{chain}] <= 3)",
                  f"            for (k = 0; k < {length}; k = k + 1)",
                  f"              if (state{chain}[k] !== model{chain}[k])",
                  f"                $display(\"state mismatch chain {chain} edge %0d flop %0d: %b, expected %b\",",
                  f"                         edge_count, k, state{chain}[k], model{chain}[k]);",
                  "        end",
                  "      end"]
    lines += ["    end", "  endtask", "", "  task advance_models;", "    begin"]
    for chain in sorted(chains):
        length = len(chains[chain])
        if length == 1:
            lines += [f"      model{chain} = ~scan_in[{chain}];", f"      known{chain} = 1'b1;"]
        else:
            lines += [f"      model{chain} = ~{{model{chain}[{length - 2}:0], scan_in[{chain}]}};",
                      f"      known{chain} = {{known{chain}[{length - 2}:0], 1'b1}};"]
    lines += ["    end", "  endtask", "", "  initial begin",
              f"    $readmemb(\"{work}/stream.mem\", stream);",
              f"    $readmemb(\"{work}/out_value.mem\", out_value);",
              f"    $readmemb(\"{work}/out_mask.mem\", out_mask);",
              f"    for (c = 0; c < {count}; c = c + 1) begin",
              "      out_errors[c] = 0;", "      state_errors[c] = 0;", "      state_checks[c] = 0;", "    end",
              f"    for (edge_count = 0; edge_count < {cycles}; edge_count = edge_count + 1) begin",
              "      if (edge_count % 1000 == 0) begin",
              "        $display(\"edge %0d\", edge_count);",
              "        $fflush;",
              "      end",
              "      scan_in = stream[edge_count];",
              f"      #({PERIOD_NS // 2 - 1});",
              f"      for (c = 0; c < {count}; c = c + 1)",
              "        if (out_mask[edge_count][c] && scan_out[c] !== out_value[edge_count][c]) begin",
              "          if (out_errors[c] < 5)",
              "            $display(\"scan_out mismatch chain %0d after %0d edges: %b, expected %b\",",
              "                     c, edge_count, scan_out[c], out_value[edge_count][c]);",
              "          out_errors[c] = out_errors[c] + 1;",
              "        end",
              "      check_states;",
              "      #1;"]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines += ["      advance_models;", f"      #({PERIOD_NS // 2});"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end",
              f"    for (c = 0; c < {count}; c = c + 1)",
              "      $display(\"chain %0d out_errors %0d state_errors %0d state_checks %0d\",",
              "               c, out_errors[c], state_errors[c], state_checks[c]);",
              "    $display(\"shift done\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_memories(work, chains, streams, values, masks, cycles):
    count = len(chains)
    with open(os.path.join(work, "stream.mem"), "w") as handle:
        for edge in range(cycles):
            word = sum(streams[chain][edge] << chain for chain in chains)
            handle.write(format(word, f"0{count}b") + "\n")
    for name, words in (("out_value", values), ("out_mask", masks)):
        with open(os.path.join(work, name + ".mem"), "w") as handle:
            handle.writelines(format(word, f"0{count}b") + "\n" for word in words)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", required=True, choices=sorted(MODULES))
    parser.add_argument("--build", default="build")
    parser.add_argument("--source", default="3_3_detail_place")
    parser.add_argument("--work")
    parser.add_argument("--mutate", help="bad case applied to a copy of the level's netlist")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    args = parser.parse_args()

    level_dir = os.path.join(args.build, args.level)
    module = MODULES[args.level]
    work = os.path.abspath(args.work or os.path.join(level_dir, "scan_sim"))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    # Chains in order, each as hierarchical flop paths from the level's top
    own, blocks = read_chains(os.path.join(level_dir, "reports", "scan_chains.txt"))
    chains = {chain: entry["flops"] for chain, entry in own.items()}
    paths = {chain: [verilog_name(flop) for flop in flops] for chain, flops in chains.items()}
    domains = {entry["domain"] for entry in own.values()}
    netlists = [os.path.join(work, args.level + ".v")]
    write_netlist(os.path.join(level_dir, args.source + ".odb"), netlists[0], work, args.threads)
    if blocks:
        slice_dir = os.path.join(args.build, SLICE)
        slice_own, slice_blocks = read_chains(os.path.join(slice_dir, "reports", "scan_chains.txt"))
        if slice_blocks:
            raise SetupError("the slice's report names block chains")
        slice_netlist = os.path.join(work, SLICE + ".v")
        write_netlist(os.path.join(slice_dir, args.source + ".odb"), slice_netlist, work, args.threads)
        netlists.append(slice_netlist)
        for chain, (instance, local) in blocks.items():
            if local not in slice_own:
                raise SetupError(f"chain {chain}: {instance} has no chain {local}")
            # A run of the level's own flops follows the block's chain.
            block_flops = slice_own[local]["flops"]
            chains[chain] = block_flops + chains.get(chain, [])
            paths[chain] = [f"{instance}.{verilog_name(flop)}" for flop in block_flops] + paths.get(chain, [])
            domains.add(slice_own[local]["domain"])

    design = netlists[0]
    if args.mutate:
        design = os.path.join(work, args.level + ".mutated.v")
        mutate(netlists[0], args.mutate, design)
        print(f"bad case {args.mutate} applied to {design}")

    ports = module_ports(netlists[0], module)
    for name in ("scan_enable", "scan_mode", "scan_in", "scan_out"):
        if name not in ports:
            raise SetupError(f"{module} has no port {name}")
    if ports["scan_in"][1] != len(chains) or ports["scan_out"][1] != len(chains):
        raise SetupError(f"{len(chains)} chains against {ports['scan_in'][1]} scan inputs")
    clocks = sorted(domains)
    for clock in clocks:
        if ports.get(clock, ("",))[0] != "input":
            raise SetupError(f"clock domain {clock} is not an input port of {module}")

    # Testbench and memories
    longest, cycles, streams = plan(chains, args.seed)
    values, masks = expected_outputs(chains, streams, cycles)
    write_memories(work, chains, streams, values, masks, cycles)
    models = os.path.join(work, "cells.v")
    cell_models(netlists, models, work)
    bench = os.path.join(work, "scan_shift_tb.v")
    testbench(bench, module, ports, clocks, chains, paths, longest, cycles, work)

    # Simulation
    sources = [bench, design] + netlists[1:] + [models] + [os.path.join(ROOT, name) for name in MACRO_MODELS]
    compile_log = os.path.join(work, "compile.log")
    # Verilator is two-state. Flops start from values drawn from the seed, so
    # a shift that relies on an unset state fails on some seed rather than
    # passing on zeros.
    if args.simulator == "verilator":
        objects = os.path.join(work, "obj")
        build = ["verilator", "--binary", "--timing", "-O3", "--top-module", "scan_shift_tb",
                 "--timescale", "1ns/10ps", "--x-initial", "unique", "--output-split", "20000",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Mdir", objects, "-j", str(args.threads)]
        run = [os.path.join(objects, "Vscan_shift_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
    else:
        binary = os.path.join(work, "scan_shift.vvp")
        build = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb"]
        run = ["vvp", "-n", binary]
    with open(compile_log, "w") as handle:
        result = subprocess.run(build + sources, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SetupError(f"{build[0]} failed, see {compile_log}")
    compiled = time.time()

    simulation_log = os.path.join(work, "simulation.log")
    with open(simulation_log, "w") as handle:
        try:
            subprocess.run(run, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise SetupError(f"simulation timed out after {args.timeout} s")
    with open(simulation_log) as handle:
        output = handle.read()
    finished = time.time()

    # Results by chain
    counts = {}
    for line in output.splitlines():
        match = re.match(r"^chain (\d+) out_errors (\d+) state_errors (\d+) state_checks (\d+)$", line)
        if match:
            counts[int(match.group(1))] = tuple(int(group) for group in match.groups()[1:])
        elif "mismatch" in line:
            match = re.search(r"chain (\d+) edge \d+ flop (\d+)", line)
            if match:
                line += f" ({chains[int(match.group(1))][int(match.group(2))]})"
            print(line)
    if "shift done" not in output or sorted(counts) != sorted(chains):
        raise SetupError(f"simulation ended early, see {work}/simulation.log")
    failed = 0
    for chain in sorted(chains):
        out_errors, state_errors, state_checks = counts[chain]
        length = len(chains[chain])
        if state_checks != cycles - length:
            raise SetupError(f"chain {chain}: {state_checks} state checks, not {cycles - length}")
        verdict = "PASS" if out_errors == 0 and state_errors == 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"SCAN {verdict} chain {chain} length {length} scan_out errors {out_errors} "
              f"state errors {state_errors} in {state_checks} edges")
    print(f"{len(chains)} chains, {cycles} shift cycles at {PERIOD_NS} ns; "
          f"setup and compile {compiled - started:.0f} s, simulation {finished - compiled:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SetupError as error:
        print(f"scan_shift.py: {error}", file=sys.stderr)
        sys.exit(2)
