#!/usr/bin/env python3
# ============================================================================
# check_flop_names.py : each flop of a netlist is named after an RTL register
# ============================================================================
# Reads the registers of the elaborated design (reports/rtl_registers.json,
# written by flow/synth.tcl before synthesis: the flattened design with only
# its register and memory cells) and the synthesised netlist. Every flop of
# the netlist, its name less the cell suffix that synthesis appends ('$_DFF_P_'
# and the like), must be a register bit of the RTL as the design declares it:
#   - a bit of a register: NAME[INDEX], by the declared index range, or NAME
#     for a one-bit register; NAME may be any name that the RTL gives the
#     register's output (an assignment or a port joins them);
#   - a bit of an unpacked array (a memory): NAME[ENTRY][BIT], by entry as the
#     RTL indexes it.
# No two flops may carry the same name. The check fails on anything it cannot
# read: a missing file, a module that isn't there, a netlist without flops.

import argparse
import json
import re
import sys

# ASAP7 flops and latches, and Yosys's own flop and latch cells (a netlist
# written before technology mapping).
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|\\\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|ALDFF|DFFSR|DLATCH)\w*)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
REGISTER_TYPES = re.compile(r"^\$(\w*ff\w*|\w*dlatch\w*)$")
MEMORY_TYPES = ("$mem", "$mem_v2")


def parameter(value):
    """A Yosys JSON parameter: an integer, or a string of binary digits."""
    if isinstance(value, int):
        return value
    if isinstance(value, str) and value and set(value) <= {"0", "1"}:
        return int(value, 2)
    raise ValueError(f"unparsed parameter value {value!r}")


def declared_bits(json_path, top):
    with open(json_path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if top not in modules:
        raise ValueError(f"module {top} not in {json_path}")
    module = modules[top]

    # Buffers (assignments between names) join the names of one signal.
    parent = {}

    def root(bit):
        while parent.get(bit, bit) != bit:
            bit = parent[bit]
        return bit

    for cell in module.get("cells", {}).values():
        if cell["type"] != "$buf":
            continue
        inputs = cell["connections"]["A"]
        outputs = cell["connections"]["Y"]
        if len(inputs) != len(outputs):
            raise ValueError("a buffer whose input and output differ in width")
        for a, y in zip(inputs, outputs):
            if isinstance(a, str) or isinstance(y, str):
                continue
            ra, ry = root(a), root(y)
            if ra != ry:
                parent[ry] = ra

    names_of_bit = {}
    for name, net in module.get("netnames", {}).items():
        if name.startswith("$"):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if len(bits) == 1:
                label = name
            else:
                index = offset + (len(bits) - 1 - position if upto else position)
                label = f"{name}[{index}]"
            names_of_bit.setdefault(root(bit), []).append(label)

    registers = set()
    memories = 0
    flops = 0
    for cell_name, cell in module.get("cells", {}).items():
        kind = cell["type"]
        if kind in MEMORY_TYPES:
            params = cell["parameters"]
            memid = params["MEMID"]
            if memid.startswith("\\"):
                memid = memid[1:]
            size = parameter(params["SIZE"])
            width = parameter(params["WIDTH"])
            first = parameter(params["OFFSET"])
            for entry in range(first, first + size):
                for bit in range(width):
                    registers.add(f"{memid}[{entry}][{bit}]")
            memories += 1
        elif REGISTER_TYPES.match(kind):
            outputs = cell["connections"].get("Q")
            if outputs is None:
                raise ValueError(f"register cell {cell_name} ({kind}) has no Q")
            for bit in outputs:
                if isinstance(bit, str):
                    continue
                registers.update(names_of_bit.get(root(bit), []))
                flops += 1
        elif kind != "$buf":
            raise ValueError(f"unexpected cell {cell_name} of type {kind}")
    return registers, flops, memories


def netlist_flops(netlist_path):
    flops = []
    with open(netlist_path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell, name = match.groups()
            if not SEQUENTIAL.match(cell):
                continue
            if name.startswith("\\"):
                name = name[1:]
            flops.append((cell, name))
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--registers", required=True, help="rtl_registers.json")
    parser.add_argument("--netlist", required=True, help="synthesised netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--list", type=int, default=20,
                        help="names to print for each kind of miss")
    args = parser.parse_args()

    try:
        registers, rtl_flops, memories = declared_bits(args.registers, args.top)
        flops = netlist_flops(args.netlist)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FLOP NAMES FAIL {args.top}: {error}")
        return 1
    if not flops:
        print(f"FLOP NAMES FAIL {args.top}: no flops in {args.netlist}")
        return 1
    if not registers:
        print(f"FLOP NAMES FAIL {args.top}: no register bits in {args.registers}")
        return 1

    unknown = []
    seen = {}
    for cell, name in flops:
        base = name.split("$", 1)[0]
        if base not in registers:
            unknown.append(name)
        seen.setdefault(base, []).append(name)
    doubled = sorted(base for base, names in seen.items() if len(names) > 1)

    print(f"{args.top}: {len(flops)} flops in the netlist; the RTL has "
          f"{rtl_flops} register bits and {memories} arrays, "
          f"{len(registers)} names of register bits in all")
    for label, names in (("not an RTL register bit", unknown),
                         ("named twice", doubled)):
        if names:
            print(f"  {len(names)} {label}:")
            for name in sorted(names)[:args.list]:
                print(f"    {name}")
            if len(names) > args.list:
                print(f"    ... {len(names) - args.list} more")
    if unknown or doubled:
        print(f"FLOP NAMES FAIL {args.top}")
        return 1
    print(f"FLOP NAMES PASS {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
