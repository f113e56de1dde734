#!/usr/bin/env python3
# ============================================================================
# check_revision_b.py : revision B against A, and an ECO's scan against B
# ============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

from check_floorplan import Checker, read_settings

EDGES = ("west", "east", "south", "north")
BUFFER = re.compile(r"^(BUF|HB\d)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SPARE_PREFIX = "spare_"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def pin_box(point, orient, rect):
    x, y = point
    (x0, y0), (x1, y1) = rect
    if orient == "N":
        corners = ((x0, y0), (x1, y1))
    elif orient == "S":
        corners = ((-x0, -y0), (-x1, -y1))
    elif orient == "E":
        corners = ((-y0, x0), (-y1, x1))
    elif orient == "W":
        corners = ((y0, -x0), (y1, -x1))
    elif orient == "FN":
        corners = ((-x0, y0), (-x1, y1))
    elif orient == "FS":
        corners = ((x0, -y0), (x1, -y1))
    elif orient == "FE":
        corners = ((y0, x0), (y1, x1))
    else:
        corners = ((-y0, -x0), (-y1, -x1))
    xs = [x + dx for dx, _ in corners]
    ys = [y + dy for _, dy in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, block_masters):
    text = Path(path).read_text()
    design = {"pins": {}, "blocks": {}, "masters": {}, "ports": {}, "nets": None, "net_of": {}}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        design["masters"][match.group(1)] = match.group(2)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        if master in block_masters:
            design["blocks"][name.replace("\\", "")] = (master, int(x), int(y), orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
        if not name:
            continue
        design["ports"][name.group(1)] = name.group(2)
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        pin = {"layer": None, "box": None}
        if layer and place:
            values = [int(value) for value in layer.groups()[1:]]
            pin["layer"] = layer.group(1)
            pin["box"] = pin_box((int(place.group(1)), int(place.group(2))), place.group(3),
                                 ((values[0], values[1]), (values[2], values[3])))
        design["pins"][name.group(1).replace("\\", "")] = pin

    # Connections only: they stand before the first property of each net.
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        design["nets"] = {}
        for entry in re.finditer(r"^\s*-\s+(\S+)([^+;]*)", section.group(1), re.M):
            net = entry.group(1)
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.group(2))
            design["nets"][net] = terms
            for term in terms:
                design["net_of"][term] = net
    return design


def read_lef_size(path, master):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}", text, re.M | re.S)
    if not macro:
        return None
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(1))
    return (float(size.group(1)), float(size.group(2)))


def edge_of(box, die):
    if box[0] == die[0]:
        return "west"
    if box[2] == die[2]:
        return "east"
    if box[1] == die[1]:
        return "south"
    if box[3] == die[3]:
        return "north"
    return "inside"


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_outline(check, design_a, design_b, fraction):
    units = design_a["units"]
    a, b = design_a["die"], design_b["die"]
    width_a, height_a = a[2] - a[0], a[3] - a[1]
    width_b, height_b = b[2] - b[0], b[3] - b[1]
    target = fraction * height_a
    print(f"outline: A {width_a / units:.3f} x {height_a / units:.3f} um, "
          f"B {width_b / units:.3f} x {height_b / units:.3f} um, height ratio {height_b / height_a:.5f}, "
          f"area {width_b * height_b / units ** 2:.1f} um2 ({width_b * height_b / (width_a * height_a):.5f} of A)")
    check.expect(a[:3] == b[:3], f"die {b} does not keep revision A's west, south and east edges {a}")
    check.expect(target - 1 <= height_b <= target,
                 f"die height {height_b / units:.3f} um is not {fraction} of {height_a / units:.3f} um")


def check_pins(check, design_a, design_b):
    pins_a, pins_b = design_a["pins"], design_b["pins"]
    check.expect(pins_a.keys() == pins_b.keys(),
                 f"pin sets differ: {sorted(pins_a.keys() ^ pins_b.keys())[:5]}")
    counts = dict.fromkeys(EDGES + ("inside",), 0)
    north = []
    for name, pin_a in sorted(pins_a.items()):
        pin_b = pins_b.get(name)
        if pin_a["box"] is None or pin_b is None or pin_b["box"] is None:
            check.expect(False, f"pin {name} is not placed in both revisions")
            continue
        edge = edge_of(pin_a["box"], design_a["die"])
        counts[edge] += 1
        if edge == "north":
            north.append(name)
            on_edge = pin_b["box"][3] == design_b["die"][3]
            same_x = (pin_b["box"][0], pin_b["box"][2]) == (pin_a["box"][0], pin_a["box"][2])
            same_shape = pin_b["box"][3] - pin_b["box"][1] == pin_a["box"][3] - pin_a["box"][1]
            check.expect(on_edge and same_x and same_shape and pin_b["layer"] == pin_a["layer"],
                         f"north pin {name} at {pin_b['box']} on {pin_b['layer']}, not at x "
                         f"{pin_a['box'][0]} to {pin_a['box'][2]} on {pin_a['layer']} at the revised north edge")
        else:
            check.expect(pin_b["box"] == pin_a["box"] and pin_b["layer"] == pin_a["layer"],
                         f"{edge} pin {name} moved from {pin_a['box']} on {pin_a['layer']} "
                         f"to {pin_b['box']} on {pin_b['layer']}")
    check.expect(counts["inside"] == 0, f"{counts['inside']} revision A pins on no edge")

    order_a = sorted(north, key=lambda name: pins_a[name]["box"][0])
    order_b = sorted((name for name in north if pins_b.get(name, {}).get("box")),
                     key=lambda name: pins_b[name]["box"][0])
    check.expect(order_a == order_b, f"north pin order {order_b}, not {order_a}")
    print("pins: " + ", ".join(f"{counts[edge]} {edge}" for edge in EDGES))
    print(f"north pins, west to east: {' '.join(order_b)}")


def check_slices(check, design_a, design_b, slice_size, channel_max):
    units = design_b["units"]
    blocks_a, blocks_b = design_a["blocks"], design_b["blocks"]
    check.expect(len(blocks_b) == 4, f"{len(blocks_b)} slices, not 4")
    check.expect(blocks_a.keys() == blocks_b.keys(), f"slice names {sorted(blocks_b)}, not {sorted(blocks_a)}")
    width, height = (round(value * units) for value in slice_size)
    die = design_b["die"]
    for name, (master, x, y, orient) in blocks_b.items():
        check.expect(orient == "N", f"{name} is {orient}, not N")
        check.expect(die[0] <= x and x + width <= die[2] and die[1] <= y and y + height <= die[3],
                     f"{name} lies outside the revised die")
    stack = sorted(blocks_b.items(), key=lambda item: -item[1][2])
    channels = []
    for (upper, placed_upper), (lower, placed_lower) in zip(stack, stack[1:]):
        gap = placed_upper[2] - (placed_lower[2] + height)
        channels.append(gap / units)
        check.expect(0 <= gap <= channel_max * units,
                     f"channel of {gap / units:.3f} um between {upper} and {lower}, limit {channel_max} um")
    print("channels: " + ", ".join(f"{gap:.3f}" for gap in channels) + f" um (limit {channel_max} um)")


def same_layout(db, reference, cell):
    """Shapes, instances and cells below the two cells compared; a layer that
    only one of the two layouts has counts only where the compared cell holds
    shapes on it (the top's layout also has the layers above the slice)."""
    differences = []
    diff = db.LayoutDiff()

    def layer_only(layout, top):
        def found(info):
            index = layout.find_layer(info)
            if index is not None and not top.begin_shapes_rec(index).at_end():
                differences.append(f"layer {info} only on one side")
        return found

    diff.on_layer_in_a_only = layer_only(reference.layout(), reference)
    diff.on_layer_in_b_only = layer_only(cell.layout(), cell)
    for event in ("on_cell_in_a_only", "on_cell_in_b_only", "on_instance_in_a_only", "on_instance_in_b_only",
                  "on_polygon_in_a_only", "on_polygon_in_b_only", "on_box_in_a_only", "on_box_in_b_only",
                  "on_path_in_a_only", "on_path_in_b_only", "on_edge_in_a_only", "on_edge_in_b_only",
                  "on_text_in_a_only", "on_text_in_b_only", "on_cell_name_differs", "on_bbox_differs",
                  "on_per_layer_bbox_differs", "on_dbu_differs"):
        setattr(diff, event, lambda *args, event=event: differences.append(event))
    diff.compare(reference, cell, db.LayoutDiff.SmartCellMapping)
    return not differences


def check_slice_layout(check, slice_lef, slice_gds, top_gds, master):
    import klayout.db as db

    size = read_lef_size(slice_lef, master)
    check.expect(size is not None, f"{slice_lef} has no macro {master}")
    block = db.Layout()
    block.read(str(slice_gds))
    tops = block.top_cells()
    check.expect(len(tops) == 1 and tops[0].name == master, f"{slice_gds} does not have {master} as its top cell")
    if size is None or len(tops) != 1:
        return None
    box = tops[0].dbbox()
    check.expect(abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3,
                 f"{slice_lef} gives {size[0]} x {size[1]} um, {slice_gds} spans {box.width()} x {box.height()} um")
    print(f"slice abstract {sha1(slice_lef)[:12]}, layout {sha1(slice_gds)[:12]}, {size[0]} x {size[1]} um")

    reference = tops[0]
    instances = sum(instance.size() for instance in reference.each_inst())
    for path in top_gds:
        layout = db.Layout()
        layout.read(str(path))
        cell = layout.cell(master)
        check.expect(cell is not None, f"{path} has no cell {master}")
        if cell is None:
            continue
        found = sum(instance.size() for instance in cell.each_inst())
        same = same_layout(db, reference, cell)
        check.expect(same, f"{master} in {path} differs from {slice_gds} "
                           f"({found} of {instances} instances)")
        print(f"slice layout in {path}: {'identical' if same else 'different'}")
    if not top_gds:
        print("note: no top GDS given, so the slice cell in the tops' layouts is not compared")
    return size


def scan_targets(design, net, ports, block_masters):
    found, todo, seen = [], [net], set()
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design["nets"].get(net, ()):
            master = design["masters"].get(instance, "")
            if instance == "PIN":
                if pin.startswith(ports[1] + "["):
                    found.append(("port", pin))
            elif pin == "SI":
                found.append(("flop", instance))
            elif master in block_masters and pin.startswith(ports[0] + "["):
                found.append(("block", instance, pin))
            elif BUFFER.match(master) and pin == "A" and (instance, "Y") in design["net_of"]:
                todo.append(design["net_of"][(instance, "Y")])
    return found


def scan_chains(design, ports, block_masters):
    chains = {}
    for port in sorted(name for name in design["ports"] if name.startswith(ports[0] + "[")):
        order = []
        net = design["ports"][port]
        while net is not None and len(order) <= len(design["masters"]):
            found = scan_targets(design, net, ports, block_masters)
            if len(found) != 1:
                order.append(f"<{len(found)} scan inputs>")
                break
            kind, instance = found[0][:2]
            if kind == "port":
                order.append(instance)
                break
            if kind == "flop":
                order.append(instance)
                net = design["net_of"].get((instance, "QN"))
            else:
                pin = found[0][2]
                order.append(f"{instance}/{pin}")
                net = design["net_of"].get((instance, ports[1] + pin[len(ports[0]):]))
            if net is None:
                order.append("<open>")
        chains[port] = [name.replace("\\", "") for name in order]
    return chains


def check_eco_scan(check, design_b, design_eco, ports, block_masters, added, added_chain):
    for name, design in (("revision B", design_b), ("the ECO", design_eco)):
        check.expect(design["nets"] is not None, f"{name}'s DEF has no NETS section")
    if design_b["nets"] is None or design_eco["nets"] is None:
        return
    chains_b = scan_chains(design_b, ports, block_masters)
    chains_eco = scan_chains(design_eco, ports, block_masters)
    check_spare_links(check, chains_b, "revision B")
    check_spare_links(check, chains_eco, "the ECO")
    check.expect(len(chains_b) > 0, "revision B has no scan input port")
    check.expect(chains_b.keys() == chains_eco.keys(),
                 f"ECO scan chain inputs {sorted(chains_eco)}, not revision B's {sorted(chains_b)}")
    if added_chain:
        check.expect(added_chain in chains_b, f"revision B has no scan chain {added_chain}")

    # Chain of the added flops
    holders = {port: [step for step, link in enumerate(order) if link in added]
               for port, order in chains_eco.items()}
    gained = sorted(port for port, steps in holders.items() if steps)
    stitched = {link for port in gained for link in chains_eco[port] if link in added}
    check.expect(len(gained) <= 1, f"added flops not on one scan chain: {' '.join(gained)}")
    if added_chain and gained:
        check.expect(gained == [added_chain], f"added flops on scan chain {' '.join(gained)}, not on {added_chain}")
    check.expect(stitched == added, f"added flops on no scan chain: {len(added - stitched)}, first "
                                    f"{sorted(added - stitched)[:1]}")

    for port, order_b in chains_b.items():
        order_eco = chains_eco.get(port, [])
        steps = holders.get(port, [])
        if not steps:
            step = first_difference(order_b, order_eco)
            check.expect(order_b == order_eco,
                         f"scan chain {port} takes no added flop but differs from revision B at link {step}: "
                         f"{link_at(order_eco, step)}, not {link_at(order_b, step)}")
            continue
        first, last = steps[0], steps[-1]
        run = last - first + 1 == len(steps)
        check.expect(run, f"added flops not one run on scan chain {port}: {len(steps)} spread over links "
                          f"{first} to {last}")
        kept = [link for link in order_eco if link not in added]
        step = first_difference(order_b, kept)
        check.expect(kept == order_b,
                     f"scan chain {port} without its added flops differs from revision B at link {step}: "
                     f"{link_at(kept, step)}, not {link_at(order_b, step)}")
        if run:
            before = order_eco[first - 1] if first else port
            print(f"scan chain {port}: {len(steps)} added flops at links {first} to {last} of {len(order_eco)}, "
                  f"after {before} and before {order_eco[last + 1]}")
    flops = sum(1 for order in chains_b.values() for link in order[:-1] if "/" not in link)
    segments = sum(1 for order in chains_b.values() for link in order if "/" in link)
    print(f"scan chains: {len(chains_b)} chains, {flops} flops and {segments} block segments in revision B")


def registers(design):
    return {name for name, master in design["masters"].items()
            if REGISTER.match(master) and not name.startswith(SPARE_PREFIX)}


def spare_cells(design):
    return {name.replace("\\", ""): master for name, master in design["masters"].items()
            if name.startswith(SPARE_PREFIX)}


def check_spare_cells(check, design_base, design, base, revised):
    spares_base, spares = spare_cells(design_base), spare_cells(design)
    missing = sorted(spares_base.keys() - spares.keys())
    added = sorted(spares.keys() - spares_base.keys())
    retyped = sorted(name for name in spares_base.keys() & spares.keys() if spares_base[name] != spares[name])
    check.expect(not missing, f"spares of {base} missing from {revised}: {len(missing)}, first {missing[:1]}")
    check.expect(not added, f"spares added in {revised}: {len(added)}, first {added[:1]}")
    first = f", first {retyped[0]} {spares_base[retyped[0]]} to {spares[retyped[0]]}" if retyped else ""
    check.expect(not retyped, f"spares retyped in {revised}: {len(retyped)}{first}")
    flops = sum(1 for master in spares.values() if REGISTER.match(master))
    print(f"spares: {len(spares_base)} in {base}, {len(spares)} in {revised} ({flops} spare flops, "
          f"not counted as registers)")


def check_spare_links(check, chains, revision):
    for port, order in chains.items():
        linked = [link for link in order if link.startswith(SPARE_PREFIX)]
        check.expect(not linked, f"spare flops on scan chain {port} of {revision}: {len(linked)}, first {linked[:1]}")


def check_eco_registers(check, design_b, design_eco, pattern, count):
    registers_b = registers(design_b)
    registers_eco = registers(design_eco)
    missing = sorted(name.replace("\\", "") for name in registers_b - registers_eco)
    new = {name.replace("\\", ""): design_eco["masters"][name] for name in registers_eco - registers_b}
    added = {name for name in new if pattern.fullmatch(name)}
    outside = sorted(set(new) - added)
    check.expect(not missing, f"revision B registers missing from the ECO: {len(missing)}, first {missing[:1]}")
    check.expect(not outside, f"registers added outside the allowed pattern: {len(outside)}, first {outside[:1]}")
    check.expect(len(added) == count, f"added register count {len(added)}, not {count}: {pattern.pattern}")
    masters = sorted({new[name] for name in added})
    print(f"registers: {len(registers_b)} in B, {len(registers_eco)} in the ECO, {len(added)} added"
          + (f" ({' '.join(masters)})" if masters else ""))
    return added


def first_difference(expected, found):
    return next((k for k, (a, b) in enumerate(zip(expected, found)) if a != b), min(len(expected), len(found)))


def link_at(order, step):
    return order[step] if step < len(order) else "end"


def check_scan(check, design_a, design_b, ports, block_masters):
    for name, design in (("A", design_a), ("B", design_b)):
        check.expect(design["nets"] is not None, f"revision {name}'s DEF has no NETS section")
    if design_a["nets"] is None or design_b["nets"] is None:
        return
    chains_a = scan_chains(design_a, ports, block_masters)
    chains_b = scan_chains(design_b, ports, block_masters)
    check_spare_links(check, chains_a, "revision A")
    check_spare_links(check, chains_b, "revision B")
    check.expect(len(chains_a) > 0, "revision A has no scan input port")
    check.expect(chains_a.keys() == chains_b.keys(), f"scan chain inputs {sorted(chains_b)}, not {sorted(chains_a)}")
    for port, order_a in chains_a.items():
        order_b = chains_b.get(port, [])
        step = first_difference(order_a, order_b)
        check.expect(order_a == order_b,
                     f"scan chain {port} differs from revision A at link {step}: "
                     f"{link_at(order_b, step)}, not {link_at(order_a, step)}")
    flops = sum(1 for order in chains_a.values() for link in order[:-1] if "/" not in link)
    segments = sum(1 for order in chains_a.values() for link in order if "/" in link)
    print(f"scan chains: {len(chains_a)} chains, {flops} flops and {segments} block segments in revision A")

    registers_a = registers(design_a)
    registers_b = registers(design_b)
    check.expect(registers_a == registers_b,
                 f"register names differ: {len(registers_a - registers_b)} only in A, "
                 f"{len(registers_b - registers_a)} only in B, first "
                 f"{sorted(registers_a ^ registers_b)[:1]}")
    print(f"registers: {len(registers_a)} in A, {len(registers_b)} in B")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision-a", required=True, help="DEF of revision A with placed pins")
    parser.add_argument("--revision-b", required=True, help="DEF of a revision B stage, or of the ECO")
    parser.add_argument("--eco-base", help="DEF of revision B: the scan chains and registers of --revision-b "
                                           "are checked against it instead of revision A")
    parser.add_argument("--added", help="regular expression for the whole name of every register the ECO may "
                                        "add, without the DEF's escapes")
    parser.add_argument("--added-count", type=int, default=32, help="registers the ECO adds")
    parser.add_argument("--added-chain", help="scan input port of the chain that takes the added registers")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-gds", required=True)
    parser.add_argument("--top-gds", action="append", default=[])
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    if args.eco_base and not args.added:
        parser.error("--eco-base needs --added")
    if args.added and not args.eco_base:
        parser.error("--added needs --eco-base")

    root = Path(args.root)
    settings = read_settings(root / "flow" / "hollowware" / "settings.tcl")
    master = settings["level_blocks"][0]
    fraction = 1.0 - settings["north_strip_fraction"]
    inputs = [args.revision_a, args.revision_b, args.slice_lef, args.slice_gds] + args.top_gds
    if args.eco_base:
        inputs.append(args.eco_base)
    for path in inputs:
        if not Path(path).is_file():
            print(f"FAIL missing input {path}")
            return 1

    check = Checker()
    slice_size = check_slice_layout(check, args.slice_lef, args.slice_gds, args.top_gds, master)
    design_a = read_def(args.revision_a, {master})
    design_b = read_def(args.revision_b, {master})
    check.expect(design_a["units"] == design_b["units"], "the DEFs use different units")
    check_outline(check, design_a, design_b, fraction)
    check_pins(check, design_a, design_b)
    ports = (settings["scan_in_port"], settings["scan_out_port"])
    if args.eco_base:
        base = read_def(args.eco_base, {master})
        added = check_eco_registers(check, base, design_b, re.compile(args.added), args.added_count)
        check_spare_cells(check, base, design_b, "revision B", "the ECO")
        check_eco_scan(check, base, design_b, ports, {master}, added, args.added_chain)
    else:
        check_scan(check, design_a, design_b, ports, {master})
        check_spare_cells(check, design_a, design_b, "revision A", "revision B")
    if slice_size:
        check_slices(check, design_a, design_b, slice_size, settings["slice_channel_max"])

    for message in check.failures:
        print(f"FAIL {message}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
