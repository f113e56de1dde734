#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare cell clusters of a placed level
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

import numpy

LEF_TAGS = ("L", "R", "SL")
TIE = re.compile(r"^TIE(LO|HI)")
CLUSTER = re.compile(r"^(c\d+)_(\d+|tie\d+)$")
TIE_NET = re.compile(r"^(c\d+)_low\d+$")
SOURCE = re.compile(r"^source\s+(.*)$")
SETTING = re.compile(r"^set\s+(\w+)\s+(.*)$")
FILE_NAME = re.compile(r"^[\w./+-]+$")
LITERALS = {"spare_clusters": re.compile(r"^\d+$"), "spare_mix_file": FILE_NAME}


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def platform_lefs():
    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    return [platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in LEF_TAGS]


def read_settings(path, values=None, stack=()):
    values = {} if values is None else values
    if not Path(path).is_file():
        raise Unreadable(f"missing input {path}")
    if Path(path).resolve() in stack:
        raise Unreadable(f"{path} sources itself")
    depth = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = re.sub(r";\s*#.*$", "", line).strip()
        if not line or line.startswith("#"):
            continue
        where = f"{path} line {number}"
        source = SOURCE.match(line)
        setting = SETTING.match(line)
        if source:
            target = source.group(1)
            if depth or not FILE_NAME.match(target):
                raise Unreadable(f"{where}: cannot follow source {target}")
            read_settings(target, values, stack + (Path(path).resolve(),))
        elif setting and setting.group(1) in LITERALS:
            # A set inside a block or of a computed value leaves the value
            # unknown, even after an earlier literal.
            name, value = setting.groups()
            if len(value) > 1 and value[0] + value[-1] in ("{}", '""'):
                value = value[1:-1].strip()
            if depth:
                values[name] = (None, f"set inside a block at {where}")
            elif not LITERALS[name].match(value):
                values[name] = (None, f"not a plain literal at {where}: {setting.group(2)}")
            else:
                values[name] = (value, where)
        depth += line.count("{") - line.count("}")
    return values


def spare_settings(path):
    values = read_settings(path)
    for name in LITERALS:
        if name not in values:
            raise Unreadable(f"{path} sets no {name}")
        value, where = values[name]
        if value is None:
            raise Unreadable(f"{name} {where}")
        print(f"{name} {value} ({where})")
    return int(values["spare_clusters"][0]), values["spare_mix_file"][0]


def read_mix(path):
    mix = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise Unreadable(f"{path} line {number}: not 'MASTER COUNT': {line}")
        mix.append((fields[0], int(fields[1])))
    if not mix:
        raise Unreadable(f"{path} names no master")
    return mix


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                masters[macro] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is None and words[0] == "SIZE" and len(words) >= 4:
                masters[macro]["size"] = (float(words[1]), float(words[3]))
            elif pin is None and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                masters[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION" and len(words) > 1:
                masters[macro]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE" and len(words) > 1:
                masters[macro]["pins"][pin]["use"] = words[1]
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "ports": {}, "nets": {}, "net_of": {}, "rows": []}

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA statement")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())

    # Rows
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        for index in range(count_y):
            start = x / scale
            end = (x + max(count_x, 1) * step_x) / scale
            design["rows"].append((start, end, (y + index * step_y) / scale))
    if not design["rows"]:
        raise Unreadable(f"{path} has no ROW statement")

    # Components
    count, body = section(text, "COMPONENTS", path)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", body):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(design["components"]) != count:
        raise Unreadable(f"{path}: {len(design['components'])} components read, the header gives {count}")

    # Ports
    if re.search(r"^PINS \d+ ;", text, re.M):
        _, body = section(text, "PINS", path)
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
            if match:
                direction = re.search(r"\+ DIRECTION (\w+)", entry)
                design["ports"][match.group(1).replace("\\", "")] = direction.group(1) if direction else None

    # Nets: the connections stand before the first property of each net.
    count, body = section(text, "NETS", path)
    for match in re.finditer(r"^\s*-\s+(\S+)([^+;]*)", body, re.M):
        net = match.group(1).replace("\\", "")
        terms = [(instance.replace("\\", ""), pin.replace("\\", ""))
                 for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        design["nets"][net] = terms
        for term in terms:
            design["net_of"][term] = net
    if len(design["nets"]) != count:
        raise Unreadable(f"{path}: {len(design['nets'])} nets read, the header gives {count}")
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Findings:
    def __init__(self):
        self.checks = {}

    def record(self, check, passed, message):
        self.checks.setdefault(check, []).append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {message}")

    def failed(self):
        return [name for name, results in self.checks.items() if not all(results)]


def short_names(masters):
    short = {master: master.split("_ASAP7")[0] for master in masters}
    return short if len(set(short.values())) == len(short) else {master: master for master in masters}


def print_table(clusters, columns, mix):
    short = short_names(columns)
    width = max([7] + [len(name) + 1 for name in short.values()])
    print(f"{'cluster':<8}" + "".join(f"{short[master]:>{width}}" for master in columns) + f"{'total':>{width}}")
    totals = dict.fromkeys(columns, 0)
    for cluster, counts in clusters.items():
        cells = [counts.get(master, 0) for master in columns]
        for master in columns:
            totals[master] += counts.get(master, 0)
        print(f"{cluster:<8}" + "".join(f"{value:>{width}}" for value in cells) + f"{sum(cells):>{width}}")
    required = dict(mix)
    wanted = [str(required[m]) if m in required else ("1+" if TIE.match(m) else "-") for m in columns]
    print(f"{'mix':<8}" + "".join(f"{value:>{width}}" for value in wanted))
    print(f"{'total':<8}" + "".join(f"{totals[m]:>{width}}" for m in columns) + f"{sum(totals.values()):>{width}}")


def cell_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def group_clusters(design, spares, prefix):
    components = design["components"]
    named = {}
    strays = []
    for name in spares:
        match = CLUSTER.match(name[len(prefix):])
        if match:
            named.setdefault(match.group(1), []).append(name)
        else:
            strays.append(name)

    # Clusters the DEF knows of only by its nets or by a gap in the numbering
    known = set(named)
    for net, terms in design["nets"].items():
        match = TIE_NET.match(net[len(prefix):]) if net.startswith(prefix) else None
        if match:
            known.add(match.group(1))
        for instance, _ in terms:
            match = CLUSTER.match(instance[len(prefix):]) if instance.startswith(prefix) else None
            if match:
                known.add(match.group(1))
    if known:
        digits = max(len(name) - 1 for name in known)
        highest = max(int(name[1:]) for name in known)
        known |= {f"c{index:0{digits}d}" for index in range(highest + 1)}

    counts = {}
    for cluster in sorted(known, key=lambda name: int(name[1:])):
        counts[cluster] = {}
        for name in named.get(cluster, []):
            master = components[name]["master"]
            counts[cluster][master] = counts[cluster].get(master, 0) + 1
    return named, strays, counts


def check_clusters(findings, design, named, strays, counts, mix, prefix):
    spares = sum(len(members) for members in named.values()) + len(strays)
    findings.record("names", not strays,
                    f"names: {spares - len(strays)} of {spares} spares named {prefix}cNN_MM or "
                    f"{prefix}cNN_tieK" + (f", first outside {strays[:3]}" if strays else ""))
    complete = []
    for cluster, found in counts.items():
        members = named.get(cluster, [])
        if not members:
            findings.record("clusters", False, f"cluster {cluster} incomplete: no cells "
                                               "(named by its nets or by the cluster numbering)")
            continue
        short = [f"{master} {found.get(master, 0)} of {count}" for master, count in mix
                 if found.get(master, 0) < count]
        if not any(TIE.match(master) for master in found):
            short.append("no tie cell")
        unplaced = [name for name in members if design["components"][name]["x"] is None]
        if unplaced:
            short.append(f"{len(unplaced)} cells unplaced, first {unplaced[0]}")
        if short:
            findings.record("clusters", False, f"cluster {cluster} incomplete: {', '.join(short)}")
        else:
            complete.append(cluster)
    if "clusters" not in findings.checks:
        findings.record("clusters", True, f"clusters: {len(complete)} of {len(counts)} complete")
    else:
        print(f"     {len(complete)} of {len(counts)} clusters complete")
    return complete


def check_count(findings, complete, expected):
    if len(complete) == expected:
        findings.record("count", True, f"cluster count: {len(complete)} complete clusters, spare_clusters {expected}")
    else:
        findings.record("count", False, f"cluster count: {len(complete)} complete clusters, "
                                        f"but spare_clusters is {expected}")


def worst_row_point(design, masters, cells, every):
    boxes = numpy.array([cell_box(design["components"][name], masters) for name in cells])
    worst = (-1.0, None, None, None)
    points = 0
    rows = sorted(design["rows"], key=lambda row: (row[2], row[0]))
    heights = sorted({row[2] for row in rows})
    sampled = set(heights[::every])
    for start, end, y in rows:
        if y not in sampled:
            continue
        xs = numpy.append(numpy.arange(start, end, 1.0), end)
        points += len(xs)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)
        dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - xs[:, None], xs[:, None] - boxes[None, :, 2]), 0.0)
        distance = numpy.hypot(dx, dy[None, :])
        nearest = distance.min(axis=1)
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), float(xs[index]), y, cells[int(distance[index].argmin())])
    return worst, points


def check_coverage(findings, design, masters, named, complete, limit, every):
    cells = [name for cluster in complete for name in named[cluster]]
    if not cells:
        findings.record("coverage", False, "coverage: no complete cluster, so no row point is covered")
        return
    (span, x, y, cell), points = worst_row_point(design, masters, cells, every)
    passed = span <= limit
    findings.record("coverage", passed,
                    f"coverage: worst row point ({x:.3f}, {y:.3f}) um is {span:.2f} um from the nearest "
                    f"complete-cluster cell {cell} (limit {limit:g} um)")
    print(f"     {points} points, every {'row' if every == 1 else 'second row'} sampled each 1 um "
          f"along x on its lower edge, distance to the cell outline, {len(cells)} cells "
          f"of {len(complete)} complete clusters")


def check_pins(findings, design, masters, spares, prefix):
    components = design["components"]
    nets, net_of, ports = design["nets"], design["net_of"], design["ports"]

    def is_spare_tie(instance):
        return instance.startswith(prefix) and instance in components and TIE.match(components[instance]["master"])

    def direction(instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(ports.get(pin), None)
        master = masters.get(components.get(instance, {}).get("master"))
        if master is None or pin not in master["pins"]:
            return None
        return master["pins"][pin]["direction"]

    def is_clock_load(instance, pin):
        master = masters.get(components.get(instance, {}).get("master"))
        return bool(master and pin in master["pins"] and master["pins"][pin]["use"] == "CLOCK"
                    and master["pins"][pin]["direction"] == "INPUT")

    inputs = clocks = outputs = 0
    clock_nets = {}
    tie_loads = {}
    for name in sorted(spares):
        master_name = components[name]["master"]
        master = masters[master_name]
        tie = bool(TIE.match(master_name))
        for pin, shape in master["pins"].items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            terms = nets.get(net, [])
            others = [term for term in terms if term != (name, pin)]
            if tie and shape["direction"] == "OUTPUT":
                tie_loads[name] = (net, others)
            elif shape["direction"] == "INPUT" and (shape["use"] == "CLOCK" or pin == "CLK"):
                clocks += 1
                if net is None:
                    findings.record("inputs", False, f"clock {name}/{pin} is on no net")
                    continue
                tied = [term for term in others if term[0] in components
                        and TIE.match(components[term[0]]["master"]) and direction(*term) == "OUTPUT"]
                # A net that holds only spare clocks hangs on no tree, so
                # only the other flops' clocks count as loads.
                drivers = [term for term in others if direction(*term) == "OUTPUT"]
                loads = [term for term in others if not term[0].startswith(prefix) and is_clock_load(*term)]
                if tied:
                    findings.record("inputs", False, f"clock {name}/{pin} on net {net}, which tie "
                                                     f"{tied[0][0]} drives")
                elif not drivers and not loads:
                    findings.record("inputs", False, f"clock {name}/{pin} on net {net}, which has no driver "
                                                     "and no clock load but spares")
                else:
                    clock_nets.setdefault(net, [len(drivers), len(loads), 0])[2] += 1
            elif shape["direction"] == "INPUT":
                inputs += 1
                if net is None:
                    findings.record("inputs", False, f"input {name}/{pin} is on no net")
                elif not any(is_spare_tie(term[0]) and direction(*term) == "OUTPUT" for term in others):
                    findings.record("inputs", False, f"input {name}/{pin} on net {net}, which no spare tie drives")
            elif shape["direction"] == "OUTPUT":
                outputs += 1
                if others:
                    first = f"{others[0][0]} {others[0][1]}"
                    findings.record("outputs", False, f"output {name}/{pin} drives net {net} "
                                                      f"({len(others)} other pins, first {first})")

    # Summaries
    if "inputs" not in findings.checks:
        findings.record("inputs", True, f"inputs: {inputs} spare inputs on spare tie nets, "
                                        f"{clocks} spare clocks on clock nets ({len(clock_nets)} nets)")
        for net, (drivers, loads, spare_count) in sorted(clock_nets.items())[:4]:
            print(f"     clock net {net}: {spare_count} spare clocks, driver count {drivers}, "
                  f"{loads} other clock loads")
        if len(clock_nets) > 4:
            print(f"     and {len(clock_nets) - 4} more clock nets")
    if "outputs" not in findings.checks:
        findings.record("outputs", True, f"outputs: {outputs} spare gate and flop outputs drive no net")

    return tie_loads


def check_ties(findings, tie_loads, prefix, fanout):
    most = 0
    for tie, (net, loads) in sorted(tie_loads.items()):
        cluster = tie[len(prefix):].split("_")[0]
        foreign = [term for term in loads if not term[0].startswith(f"{prefix}{cluster}_")]
        most = max(most, len(loads))
        if foreign:
            findings.record("ties", False, f"tie {tie} on net {net} drives {len(foreign)} pins outside its "
                                           f"cluster, first {foreign[0][0]} {foreign[0][1]}")
        if len(loads) > fanout:
            findings.record("ties", False, f"tie {tie} on net {net} drives {len(loads)} pins (limit {fanout})")
    if "ties" not in findings.checks:
        findings.record("ties", True, f"ties: {len(tie_loads)} spare ties, each drives only its own cluster, "
                                      f"at most {most} pins (limit {fanout})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="the level's settings.tcl")
    parser.add_argument("--max-distance", type=float, default=25.0, help="um")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, in place of the platform's")
    parser.add_argument("--tie-fanout", type=int, default=12)
    parser.add_argument("--every-second-row", action="store_true")
    args = parser.parse_args()

    lefs = args.lef or platform_lefs()
    print(f"spares of {args.def_path}, settings {args.settings}, prefix {args.prefix}")
    try:
        expected, mix_path = spare_settings(args.settings)
        for path in [args.def_path, mix_path] + lefs:
            if not Path(path).is_file():
                raise Unreadable(f"missing input {path}")
        mix = read_mix(mix_path)
        masters = read_lef(lefs)
        design = read_def(args.def_path)
        spares = sorted(name for name in design["components"] if name.startswith(args.prefix))
        if not spares:
            raise Unreadable(f"no component named {args.prefix}*")
        unknown = sorted({design["components"][name]["master"] for name in spares} - masters.keys())
        unknown += sorted({master for master, _ in mix} - masters.keys())
        if unknown:
            raise Unreadable(f"no LEF macro for {' '.join(sorted(set(unknown)))}")
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"FAIL check not run: {error}")
        print("summary: check not run")
        return 2

    # Counts
    die = design["die"]
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(design['rows'])} rows, "
          f"{len(design['components'])} components, {len(design['nets'])} nets")
    named, strays, counts = group_clusters(design, spares, args.prefix)
    found = sorted({design["components"][name]["master"] for name in spares})
    columns = [master for master, _ in mix] + [m for m in found if TIE.match(m)]
    columns += [m for m in found if m not in columns]
    print()
    print_table(counts, columns, mix)
    print()
    print(f"     {len(spares)} spares in {len(named)} clusters, mix of {sum(c for _, c in mix)} cells and the ties")

    findings = Findings()
    complete = check_clusters(findings, design, named, strays, counts, mix, args.prefix)
    check_count(findings, complete, expected)
    check_coverage(findings, design, masters, named, complete, args.max_distance,
                   2 if args.every_second_row else 1)
    tie_loads = check_pins(findings, design, masters, spares, args.prefix)
    check_ties(findings, tie_loads, args.prefix, args.tie_fanout)

    failed = findings.failed()
    print(f"summary: {len(findings.checks) - len(failed)} of {len(findings.checks)} checks passed"
          + (f", failed: {' '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
