#!/usr/bin/env python3
# ============================================================================
# check_chain_bound.py : scan chain lengths against the bound
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE = "channel_slice"
TOP = "hollowware"
BOUND = 3000

# ASAP7 flip-flops and Yosys's own flop cells, with their clock pins. Latches
# (DHL, DLL, $_DLATCH_) and clock gates are not scan flops.
FLOP_CELLS = [
    (re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$"), "CLK"),
    (re.compile(r"^\\?\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_[PN01]+_$"), "C"),
]

# Cells a clock passes through, as the stitch traces them: output, input
PASS_CELLS = [
    (re.compile(r"^ICG"), "GCLK", "CLK"),
    (re.compile(r"^BUF"), "Y", "A"),
    (re.compile(r"^HB\w*x"), "Y", "A"),
]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class SetupError(Exception):
    pass


class NotNet(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The settings are sourced by tclsh from the project root, as the flow
# sources them, and the scan variables are written out one item a line.
SETTINGS_DUMP = r"""
source $::env(CHAIN_SETTINGS)
foreach name {design_name scan_chain_count scan_domains scan_block_chains} {
  if {![info exists $name]} {
    puts stderr "$name is not set"
    exit 3
  }
}
puts "@design\t$design_name"
puts "@count\t$scan_chain_count"
dict for {domain chains} $scan_domains {
  puts "@domain\t$domain\t[join $chains \t]"
}
dict for {instance chains} $scan_block_chains {
  puts "@block\t$instance\t[join $chains \t]"
}
if {[info exists scan_block_runs]} {
  puts "@runs\t[join $scan_block_runs \t]"
}
"""


def read_settings(path, level, level_dir):
    if not os.path.isfile(path):
        raise SetupError(f"{path}: no settings file")
    environment = dict(os.environ, CHAIN_SETTINGS=os.path.abspath(path), LEVEL=level,
                       LEVEL_DIR=os.path.abspath(level_dir))
    # The script goes in a file: tclsh reading its standard input carries on
    # past an error in the settings.
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", prefix="chain_settings_") as script:
        script.write(SETTINGS_DUMP)
        script.flush()
        try:
            result = subprocess.run(["tclsh", script.name], capture_output=True, text=True,
                                    cwd=ROOT, env=environment, timeout=60)
        except FileNotFoundError:
            raise SetupError("tclsh is not installed")
    if result.returncode:
        raise SetupError(f"{path}: tclsh failed: {result.stderr.strip()}")

    settings = {"design": None, "count": None, "domains": [], "blocks": [], "runs": None}
    try:
        for line in result.stdout.splitlines():
            words = line.split("\t")
            key, values = words[0], [word for word in words[1:] if word]
            if key == "@design":
                settings["design"] = values[0]
            elif key == "@count":
                settings["count"] = int(values[0])
            elif key == "@domain":
                settings["domains"].append((values[0], [int(value) for value in values[1:]]))
            elif key == "@block":
                settings["blocks"].append((values[0], [int(value) for value in values[1:]]))
            elif key == "@runs":
                if len(values) != 2:
                    raise SetupError(f"{path}: scan_block_runs is '{' '.join(values)}', "
                                     "but the stitch reads one domain and one length")
                settings["runs"] = (values[0], int(values[1]))
    except (IndexError, ValueError):
        raise SetupError(f"{path}: unreadable scan settings: {line.strip()}")
    return settings


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\"(?:[^\"\\]|\\.)*\"|\S")
SKIPPED = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)
PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")
DECLARATIONS = {"wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "logic"}
IGNORED = {"parameter", "localparam", "defparam", "genvar", "timeunit", "timeprecision"}
BEHAVIOURAL = {"always", "initial", "function", "task", "generate", "specify", "always_ff", "always_comb"}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.logic = set()


def identifier(token):
    if token.startswith("\\") and PLAIN.match(token[1:]):
        return token[1:]
    return token


def display(name):
    return name[1:] if name.startswith("\\") else name


class Parser:
    def __init__(self, path):
        with open(path) as handle:
            text = SKIPPED.sub(" ", handle.read())
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise SetupError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise SetupError(f"{self.path}: expected '{expected}', found '{token}' "
                             f"near '{' '.join(self.tokens[max(0, self.position - 4):self.position + 4])}'")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_balanced(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise SetupError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                modules[module.name] = module
        return modules

    def module(self):
        module = Module(identifier(self.take()))
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.ports(module, token, ansi=True)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.ports(module, token)
            elif token in DECLARATIONS:
                self.wires(module)
            elif token == "assign":
                self.assign(module)
            elif token in IGNORED:
                self.skip_to(";")
            elif token in BEHAVIOURAL:
                raise SetupError(f"{self.path}: module {module.name} holds behavioural code ({token}), "
                                 "whose flops cannot be counted")
            elif token == ";":
                continue
            else:
                self.instance(module, token)

    def ports(self, module, direction, ansi=False):
        while self.peek() in DECLARATIONS or self.peek() == "signed":
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = identifier(self.take())
            if width:
                module.ranges[name] = width
            if direction == "input":
                module.inputs.add(name)
            if self.peek() == "," and not (ansi and self.peek(1) in ("input", "output", "inout")):
                self.take(",")
                continue
            break
        if ansi:
            if self.peek() == ",":
                self.take(",")
        else:
            self.take(";")

    def wires(self, module):
        if self.peek() == "signed":
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = identifier(self.take())
            if width:
                module.ranges[name] = width
            if self.peek() == "=":
                self.take("=")
                self.connect(module, self.expression(module, tolerant=True), name)
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def connect(self, module, right, name):
        left = self.expand(module, name, None)
        if right is None:
            module.logic.update(left)
            return
        for target, source in zip(reversed(left), reversed(right)):
            module.aliases[target] = source

    def assign(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module, tolerant=True)
            if right is None:
                module.logic.update(left)
            else:
                for target, source in zip(reversed(left), reversed(right)):
                    module.aliases[target] = source
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expand(self, module, name, selection):
        if selection is None:
            if name not in module.ranges:
                return [(name, None)]
            msb, lsb = module.ranges[name]
        else:
            msb, lsb = selection
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def expression(self, module, tolerant=False):
        """Bits of a net expression, most significant first; None for logic."""
        start = self.position
        try:
            bits = self.net_bits(module)
            if self.peek() not in (",", ";", "}", ")", "="):
                raise NotNet(self.peek())
            return bits
        except NotNet as error:
            if not tolerant:
                raise SetupError(f"{self.path}: unparsed expression at '{error}'")
        self.position = start
        depth = 0
        while depth or self.peek() not in (",", ";", ")", "}"):
            token = self.take()
            if token in ("(", "{", "["):
                depth += 1
            elif token in (")", "}", "]"):
                depth -= 1
        return None

    def net_bits(self, module):
        token = self.take()
        if token == "{":
            if (self.peek() or "").isdigit() and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.net_list(module)
                self.take("}")
                return inner * count
            return self.net_list(module)
        if "'" in token or token.isdigit():
            width = int(token.split("'")[0]) if token.split("'")[0] else 32
            return [("'constant", None)] * width
        if token.startswith("\\") or PLAIN.match(token):
            name = identifier(token)
            if self.peek() == "[":
                return self.expand(module, name, self.range())
            return self.expand(module, name, None)
        raise NotNet(token)

    def net_list(self, module):
        """The parts of a concatenation up to its closing brace."""
        bits = []
        while True:
            bits += self.net_bits(module)
            token = self.take()
            if token == "}":
                return bits
            if token != ",":
                raise NotNet(token)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_balanced()
        while True:
            name = identifier(self.take())
            if self.peek() == "[":
                raise SetupError(f"{self.path}: instance array {display(name)} is not supported")
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    raise SetupError(f"{self.path}: {display(name)} connects its pins by position")
                self.take(".")
                pin = identifier(self.take())
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module, tolerant=True) or []
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((cell, name, pins))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return


def read_module(path, name):
    if not os.path.isfile(path):
        raise SetupError(f"{path}: no netlist")
    modules = Parser(path).modules()
    if name not in modules:
        raise SetupError(f"{path}: no module {name}")
    return modules[name], set(modules)


def bit_name(bit):
    name, index = bit
    return display(name) if index is None else f"{display(name)}[{index}]"


class ClockTracer:
    """Follows a clock net back through buffers and clock gates to an input port."""

    def __init__(self, module):
        self.module = module
        self.passes = {}
        self.drivers = {}
        for cell, name, pins in module.instances:
            for pattern, output, source in PASS_CELLS:
                if pattern.match(cell) and len(pins.get(output, [])) == 1 and len(pins.get(source, [])) == 1:
                    self.passes[pins[output][0]] = pins[source][0]
                    break
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    for bit in bits:
                        self.drivers.setdefault(bit, f"{display(name)} ({cell})")
        self.roots = {}

    def root(self, bit):
        """Port name, or None and the reason the trace stopped."""
        if bit in self.roots:
            return self.roots[bit]
        start = bit
        answer = (None, f"net {bit_name(bit)} has no driver")
        for _ in range(64):
            name = bit[0]
            if name == "'constant":
                answer = (None, "the clock is tied to a constant")
                break
            if name in self.module.inputs:
                answer = (bit_name(bit), None)
                break
            if bit in self.module.aliases:
                bit = self.module.aliases[bit]
            elif bit in self.passes:
                bit = self.passes[bit]
            elif bit in self.module.logic:
                answer = (None, f"net {bit_name(bit)} is driven by logic")
                break
            elif bit in self.drivers:
                answer = (None, f"net {bit_name(bit)} is driven by {self.drivers[bit]}")
                break
            else:
                answer = (None, f"net {bit_name(bit)} has no driver")
                break
        else:
            answer = (None, f"net {bit_name(start)} passes more than 64 cells")
        self.roots[start] = answer
        return answer


def clock_pin(cell):
    for pattern, pin in FLOP_CELLS:
        if pattern.match(cell):
            return pin
    return None


def count_flops(module):
    """Flops by clock port, and the flops whose clock does not reach a port."""
    tracer = ClockTracer(module)
    counts = Counter()
    unresolved = []
    for cell, name, pins in module.instances:
        pin = clock_pin(cell)
        if pin is None:
            continue
        bits = pins.get(pin, [])
        if len(bits) != 1:
            unresolved.append(f"{display(name)} (pin {pin} unconnected)")
            continue
        root, reason = tracer.root(bits[0])
        if root is None:
            unresolved.append(f"{display(name)} ({reason})")
        else:
            counts[root] += 1
    return counts, unresolved, tracer


# ----------------------------------------------------------------------------
# Chains from the settings
# ----------------------------------------------------------------------------
def split(count, chains):
    """Chain lengths as the stitch splits a domain: the remainder to the first chains."""
    parts = len(chains)
    return {chain: count // parts + (position < count % parts) for position, chain in enumerate(chains)}


def own_chains(level, settings, counts, failures, taken=None):
    lengths = {}
    for domain, chains in settings["domains"]:
        count = counts.get(domain, 0) - (taken or {}).get(domain, 0)
        if count <= 0:
            failures.append(f"{level}: no scan flop left in domain {domain}")
            continue
        for chain, length in split(count, chains).items():
            if length == 0:
                failures.append(f"{level}: chain {chain} of {domain} is empty")
            lengths[chain] = (domain, length)
    for root in sorted(counts):
        if root not in dict(settings["domains"]):
            failures.append(f"{level}: {counts[root]} flops clocked from {root}, which is no scan domain")
    return lengths


def netlist_chains(arguments, failures):
    top_settings = read_settings(arguments.settings, TOP, os.path.dirname(arguments.top_netlist))
    slice_settings = read_settings(arguments.slice_settings, SLICE, os.path.dirname(arguments.slice_netlist))
    if slice_settings["blocks"] or slice_settings["runs"]:
        raise SetupError(f"{arguments.slice_settings}: the slice has block chains or runs")

    # Flops by domain
    slice_module, _ = read_module(arguments.slice_netlist, slice_settings["design"])
    top_module, top_modules = read_module(arguments.top_netlist, top_settings["design"])
    slice_counts, slice_unresolved, _ = count_flops(slice_module)
    top_counts, top_unresolved, top_tracer = count_flops(top_module)
    for level, unresolved in ((SLICE, slice_unresolved), (TOP, top_unresolved)):
        if unresolved:
            failures.append(f"{level}: the clock of {len(unresolved)} flops reaches no input port, "
                            f"first {unresolved[0]}")
    for level, counts in ((SLICE, slice_counts), (TOP, top_counts)):
        domains = ", ".join(f"{root} {count}" for root, count in sorted(counts.items()))
        print(f"{level}: flops by clock: {domains or 'none'}")

    # Slice instances and their clocks
    slice_name = slice_settings["design"]
    instances = {name: pins for cell, name, pins in top_module.instances if cell == slice_name}
    nested = sorted({cell for cell, name, pins in top_module.instances if cell in top_modules})
    if nested:
        raise SetupError(f"{arguments.top_netlist}: hierarchy not flattened ({nested[0]} is defined in it)")
    listed = [instance for instance, chains in top_settings["blocks"]]
    for name in sorted(set(instances) - set(listed)):
        failures.append(f"{display(name)} ({slice_name}) holds no block chain, so its flops are on no chain")
    block_clock = {}
    for instance in listed:
        if instance not in instances:
            failures.append(f"block {instance} is not an instance of {slice_name} in {arguments.top_netlist}")
            continue
        for domain, chains in slice_settings["domains"]:
            bits = instances[instance].get(domain, [])
            root, reason = top_tracer.root(bits[0]) if len(bits) == 1 else (None, f"pin {domain} unconnected")
            if root is None:
                failures.append(f"{instance}/{domain}: clock reaches no top input port ({reason})")
            block_clock[(instance, domain)] = root or "?"

    slice_lengths = own_chains(SLICE, slice_settings, slice_counts, failures)
    return chain_table(top_settings, top_counts, slice_lengths, block_clock, failures)


def chain_table(settings, counts, slice_lengths, block_clock, failures):
    """Every top chain as (clock, [(member, length)]), block chains with their runs."""
    table = {}
    owners = {}
    for instance, chains in settings["blocks"]:
        for local, chain in enumerate(chains):
            owners[chain] = (instance, local)

    taken = Counter()
    runs = {}
    if settings["runs"]:
        domain, length = settings["runs"]
        pool = counts.get(domain, 0)
        for chain in sorted(owners):
            if pool <= length:
                failures.append(f"{domain} has {pool} flops left, too few for the run of chain {chain} ({length})")
                break
            pool -= length
            taken[domain] += length
            runs[chain] = (domain, length)

    for chain, (instance, local) in owners.items():
        if local not in slice_lengths:
            failures.append(f"chain {chain}: the slice has no chain {local}")
            continue
        slice_domain, slice_length = slice_lengths[local]
        clocks = [block_clock.get((instance, slice_domain), slice_domain)]
        members = [(f"{instance}:{local}", slice_length)]
        if chain in runs:
            clocks.append(runs[chain][0])
            members.append((f"run {runs[chain][0]}", runs[chain][1]))
        table.setdefault(chain, []).append((clocks, members))

    for chain, (domain, length) in own_chains(TOP, settings, counts, failures, taken).items():
        table.setdefault(chain, []).append(([domain], [(f"own {domain}", length)]))
    return finish_table(table, settings["count"], failures)


def finish_table(table, count, failures):
    chains = {}
    for chain in sorted(table):
        if len(table[chain]) > 1:
            failures.append(f"chain {chain} is given twice in the settings")
        clocks, members = table[chain][0]
        chains[chain] = (clocks, members)
    if count is not None:
        for chain in range(count):
            if chain not in chains:
                failures.append(f"chain {chain} has no flops and no block")
        for chain in chains:
            if chain >= count:
                failures.append(f"chain {chain} is beyond scan_chain_count ({count})")
    return chains


# ----------------------------------------------------------------------------
# Chain reports
# ----------------------------------------------------------------------------
HEADER = re.compile(r"^chain\s+domain\s+length\s+wire_um\s+scan_in\s+scan_out\s+(block\s+)?first / last$")
FLOP_ROW = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+([\d.]+)\s+(\S+)\s+(\S+)\s+(?:(\S+)\s+)?(\S+) / (\S+)$")
BLOCK_ROW = re.compile(r"^(\d+)\s+block\s+-\s+-\s+(\S+)\s+(\S+)\s+(?:([^\s:]+):(\d+)\s+-|(\S+) chain (\d+))$")


def read_report(path, failures):
    """Rows {chain: (domain, length, block, first, last)} and lists {chain: [flops]}."""
    if not os.path.isfile(path):
        raise SetupError(f"{path}: no chain report")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 2 or not lines[0].startswith("#"):
        raise SetupError(f"{path}: no title line")
    header = HEADER.match(lines[1])
    if not header:
        raise SetupError(f"{path}:2: unexpected header")
    rows, lists = {}, {}
    section = None
    for number, line in enumerate(lines[2:], 3):
        if not line.strip():
            section = None
            continue
        match = re.match(r"^chain (\d+)$", line)
        if match:
            section = int(match.group(1))
            if section in lists:
                failures.append(f"{path}:{number}: a second list of chain {section}")
            lists[section] = []
            continue
        if section is not None:
            if len(line.split()) != 1:
                raise SetupError(f"{path}:{number}: unparsed line")
            lists[section].append(line.strip())
            continue
        match = FLOP_ROW.match(line)
        if match and bool(match.group(7)) == bool(header.group(1)):
            chain, domain, length = int(match.group(1)), match.group(2), int(match.group(3))
            block = None
            if match.group(7) and match.group(7) != "-":
                owner = re.match(r"^([^\s:]+):(\d+)$", match.group(7))
                if not owner:
                    raise SetupError(f"{path}:{number}: unparsed block {match.group(7)}")
                block = (owner.group(1), int(owner.group(2)))
            row = (domain, length, block, match.group(8), match.group(9))
        else:
            match = BLOCK_ROW.match(line)
            if not match:
                raise SetupError(f"{path}:{number}: unparsed line")
            chain = int(match.group(1))
            if match.group(4):
                block = (match.group(4), int(match.group(5)))
            else:
                block = (match.group(6), int(match.group(7)))
            row = (None, 0, block, None, None)
        if chain in rows:
            failures.append(f"{path}:{number}: a second row for chain {chain}")
        rows[chain] = row
    return rows, lists


def check_lists(path, rows, lists, failures):
    """Each row's length against the names its list gives, and no flop twice."""
    seen = Counter()
    for chain, (domain, length, block, first, last) in sorted(rows.items()):
        flops = lists.get(chain)
        if domain is None:
            if flops is not None:
                failures.append(f"{path}: chain {chain} is a block chain without a run but lists {len(flops)} flops")
            continue
        if flops is None:
            failures.append(f"{path}: chain {chain} has {length} flops in its row and no list")
            continue
        if len(flops) != length:
            failures.append(f"{path}: chain {chain} has {length} flops in its row and {len(flops)} in its list")
        if flops and (flops[0] != first or flops[-1] != last):
            failures.append(f"{path}: chain {chain} first or last flop disagrees with its list")
        seen.update(flops)
    for chain in sorted(set(lists) - set(rows)):
        failures.append(f"{path}: chain {chain} is listed but has no row")
    twice = sorted(flop for flop, count in seen.items() if count > 1)
    if twice:
        failures.append(f"{path}: {len(twice)} flops listed more than once, first {twice[0]}")
    count = len(rows)
    if sorted(rows) != list(range(count)):
        failures.append(f"{path}: chains are not numbered 0 to {count - 1}")


def report_chains(arguments, failures):
    slice_rows, slice_lists = read_report(arguments.slice_report, failures)
    check_lists(arguments.slice_report, slice_rows, slice_lists, failures)
    slice_lengths = {}
    for chain, (domain, length, block, first, last) in slice_rows.items():
        if domain is None or block is not None:
            failures.append(f"{arguments.slice_report}: chain {chain} runs through a block")
            continue
        slice_lengths[chain] = (domain, length)

    rows, lists = read_report(arguments.report, failures)
    check_lists(arguments.report, rows, lists, failures)
    table = {}
    for chain, (domain, length, block, first, last) in rows.items():
        if block is None:
            table[chain] = [([domain], [(f"own {domain}", length)])]
            continue
        instance, local = block
        if local not in slice_lengths:
            failures.append(f"{arguments.report}: chain {chain}: the slice report has no chain {local}")
            continue
        slice_domain, slice_length = slice_lengths[local]
        clocks = [slice_domain]
        members = [(f"{instance}:{local}", slice_length)]
        if domain is not None:
            clocks.append(domain)
            members.append((f"run {domain}", length))
        table[chain] = [(clocks, members)]
    return finish_table(table, None, failures)


# ----------------------------------------------------------------------------
# Bound
# ----------------------------------------------------------------------------
def extra_flops(value):
    match = re.fullmatch(r"(\d+):(\d+)", value)
    if not match:
        raise argparse.ArgumentTypeError(f"'{value}' is not CHAIN:COUNT")
    return int(match.group(1)), int(match.group(2))


def judge(chains, extras, bound, failures):
    for chain, count in extras:
        if chain not in chains:
            raise SetupError(f"--extra names chain {chain}, which the level does not have")
        chains[chain][1].append(("extra", count))

    print(f"{'chain':<6} {'clock':<10} {'length':>7}  members")
    longest = None
    for chain, (clocks, members) in sorted(chains.items()):
        length = sum(count for member, count in members)
        clock = "+".join(dict.fromkeys(clocks))
        print(f"{chain:<6} {clock:<10} {length:>7}  " + " + ".join(f"{member} {count}" for member, count in members))
        if len(set(clocks)) > 1:
            failures.append(f"chain {chain} shifts on more than one clock ({clock})")
        if length > bound:
            failures.append(f"chain {chain} holds {length} flops, above the bound of {bound}")
        if longest is None or length > longest[1]:
            longest = (chain, length)

    for message in failures:
        print(f"FAIL {message}")
    if failures:
        print(f"CHAIN BOUND FAIL: longest {longest[1]} (chain {longest[0]}), bound {bound}, {len(failures)} failed")
        return 1
    print(f"CHAIN BOUND PASS: {len(chains)} chains, longest {longest[1]} (chain {longest[0]}), bound {bound}")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan chain lengths against the bound")
    modes = parser.add_subparsers(dest="mode", required=True)
    netlist = modes.add_parser("netlist", help="chains the settings give from synthesized netlists")
    netlist.add_argument("--top-netlist", required=True)
    netlist.add_argument("--slice-netlist", required=True)
    netlist.add_argument("--settings", default=os.path.join(ROOT, "flow", TOP, "settings.tcl"))
    netlist.add_argument("--slice-settings", default=os.path.join(ROOT, "flow", SLICE, "settings.tcl"))
    report = modes.add_parser("report", help="chains of a placed chain report")
    report.add_argument("--report", required=True)
    report.add_argument("--slice-report", required=True)
    for mode in (netlist, report):
        mode.add_argument("--bound", type=int, default=BOUND)
        mode.add_argument("--extra", type=extra_flops, action="append", default=[],
                          metavar="CHAIN:COUNT", help="flops that an ECO adds to a chain")
    arguments = parser.parse_args()

    failures = []
    if arguments.mode == "netlist":
        chains = netlist_chains(arguments, failures)
    else:
        chains = report_chains(arguments, failures)
    return judge(chains, arguments.extra, arguments.bound, failures)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SetupError as error:
        print(f"check_chain_bound.py: {error}", file=sys.stderr)
        sys.exit(2)
