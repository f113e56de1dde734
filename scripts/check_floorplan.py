#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SPARE_PREFIX = "spare_"


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        else:
            try:
                value = float(value)
            except ValueError:
                pass
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "rows": [], "special_layers": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [float(value) / design["units"] for value in die.groups()]

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in match.groups())
        design["rows"].append((x, y, x + count * step, y))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "placed": bool(place),
            "x": float(place.group(2)) / design["units"] if place else None,
            "y": float(place.group(3)) / design["units"] if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][match.group(1).replace("\\", "")] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": set(re.findall(r"\+ LAYER (\S+)", entry)),
            "x": float(place.group(2)) / design["units"] if place else None,
            "y": float(place.group(3)) / design["units"] if place else None,
        }

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d|Pad) ", section.group(1)))

    design["si_nets"] = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            terminals = re.findall(r"\( (\S+) (\w+) \)", entry)
            for instance, pin in terminals:
                if pin == "SI":
                    design["si_nets"][instance.replace("\\", "")] = terminals
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_index(name):
    return LAYERS.index(name)


def check_common(check, design, settings, sizes, limits):
    core = (
        min(row[0] for row in design["rows"]),
        min(row[1] for row in design["rows"]),
        max(row[2] for row in design["rows"]) / design["units"],
        (max(row[1] for row in design["rows"]) / design["units"]) + 0.27,
    )
    core = (core[0] / design["units"], core[1] / design["units"], core[2], core[3])
    components = design["components"]

    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    check.expect(not unknown, f"masters without a LEF size: {unknown[:5]}")
    unplaced = [name for name, c in components.items() if not c["placed"]]
    check.expect(not unplaced, f"{len(unplaced)} unplaced components, first {unplaced[:1]}")
    if unknown or unplaced:
        return None

    # Macros
    macros = {name: c for name, c in components.items() if c["master"] in settings["macro_masters"]}
    halo = settings["macro_halo"]
    for name, macro in macros.items():
        box = box_of(macro, sizes)
        check.expect(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6
                     and core[1] - 1e-6 <= box[1] and box[3] <= core[3] + 1e-6,
                     f"macro {name} lies outside the core")
        for other, macro_other in macros.items():
            if other < name:
                check.expect(not overlaps(box, box_of(macro_other, sizes)), f"macro {name} overlaps {other}")

    # Keep-outs
    kept = [
        (name, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
        for name, b in ((name, box_of(m, sizes)) for name, m in macros.items())
    ]
    intruders = []
    for name, component in components.items():
        if name in macros:
            continue
        box = box_of(component, sizes)
        for macro, zone in kept:
            if overlaps(box, zone) and not component["master"].startswith("TAPCELL"):
                intruders.append((name, macro))
    if settings["legalized"]:
        check.expect(not intruders, f"{len(intruders)} cells inside a macro keep-out, first {intruders[:1]}")
    else:
        print(f"note: keep-outs not judged before legalisation ({len(intruders)} cells in them)")

    # Routing layers
    top_layer = settings["max_routing_layer"]
    routing = limits.get("routing", {})
    if "top_layer" in routing:
        check.expect(routing["top_layer"] == top_layer,
                     f"flow routes to {top_layer}, the limits allow {routing['top_layer']}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            check.expect(pin["layers"] == {settings["supply_pin_layer"]},
                         f"supply pin {name} on {sorted(pin['layers'])}, not {settings['supply_pin_layer']}")
        else:
            high = [layer for layer in pin["layers"] if layer_index(layer) > layer_index(top_layer)]
            check.expect(not high, f"pin {name} on {high}, above {top_layer}")
    supply_top = routing.get("top_supply_layer", settings["supply_pin_layer"])
    high = [layer for layer in design["special_layers"] if layer_index(layer) > layer_index(supply_top)]
    check.expect(not high, f"power grid on {sorted(high)}, above {supply_top}")

    # Scan
    spares = {name for name, c in components.items()
              if name.startswith(SPARE_PREFIX) and re.match(r"DFF[HL]QN|SDF", c["master"])}
    plain = [name for name, c in components.items() if re.match(r"DFF[HL]QN", c["master"]) and name not in spares]
    check.expect(not plain, f"{len(plain)} flops without scan, first {plain[:1]}")
    scan = [name for name, c in components.items() if c["master"].startswith("SDF") and name not in spares]
    if settings.get("scan_stitched", 0.0):
        loose = [name for name in scan if len(design["si_nets"].get(name, [])) <= 2
                 and any(t[1] == "QN" and t[0] == name for t in design["si_nets"].get(name, []))]
        check.expect(not loose, f"{len(loose)} scan flops still feed themselves, first {loose[:1]}")
    print(f"scan flops: {len(scan)}")

    # Spare flops stay off the chains, with SI on a spare tie's net.
    chained = [name for name in sorted(spares) if components[name]["master"].startswith("SDF") and not any(
        instance.startswith(SPARE_PREFIX) and re.match(r"TIE(LO|HI)", components.get(instance, {}).get("master", ""))
        for instance, _ in design["si_nets"].get(name, []))]
    check.expect(not chained, f"{len(chained)} spare flops on a scan chain (SI not on a spare tie net), "
                              f"first {chained[:1]}")
    print(f"spare flops: {len(spares)} named {SPARE_PREFIX}*, not counted as scan flops, "
          + (f"{len(chained)} of them on a chain" if chained else "spares on no chain"))
    return core


def pin_side(pin, die, tolerance=0.5):
    x0, y0, x1, y1 = die
    if abs(pin["x"] - x0) < tolerance:
        return "west"
    if abs(pin["x"] - x1) < tolerance:
        return "east"
    if abs(pin["y"] - y0) < tolerance:
        return "south"
    if abs(pin["y"] - y1) < tolerance:
        return "north"
    return "inside"


def check_pins(check, design, rules):
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            check.expect(False, f"pin {name} is not placed")
            continue
        for patterns, side, layers in rules:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                found = pin_side(pin, design["die"])
                check.expect(found == side, f"pin {name} on the {found} edge, not {side}")
                check.expect(pin["layers"] <= set(layers), f"pin {name} on {sorted(pin['layers'])}, not {layers}")
                break
        else:
            check.expect(False, f"pin {name} has no edge rule")


def check_slice(check, design, settings, sizes, core):
    components = design["components"]
    area = 0.0
    for component in components.values():
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    low, high = settings["utilization_window"]
    print(f"utilization: {utilization:.3f} (target {settings['core_utilization']:.2f}, window {low}-{high})")
    check.expect(float(low) <= utilization <= float(high),
                 f"utilization {utilization:.3f} outside {low}-{high}")

    # Plane stores: three banks each, A mirrored with pins east, B with pins west
    stores = {}
    for plane, pattern, orient in (("a", settings["store_a_pattern"][0], "FN"),
                                   ("b", settings["store_b_pattern"][0], "N")):
        banks = [name for name in components if fnmatch.fnmatchcase(name, pattern)]
        check.expect(len(banks) == 3, f"store {plane}: {len(banks)} banks, not 3")
        for name in banks:
            found = components[name]["orient"]
            check.expect(found == orient, f"{name} is {ORIENT.get(found, found)}, not {ORIENT[orient]}")
        stores[plane] = sorted(banks, key=lambda name: components[name]["x"])
    if all(len(banks) == 3 for banks in stores.values()):
        last_a = max(box_of(components[n], sizes)[2] for n in stores["a"])
        first_b = min(box_of(components[n], sizes)[0] for n in stores["b"])
        check.expect(last_a < first_b, "plane A's store is not west of plane B's")

        # Each pin edge faces rows at least min_row_channel wide; rows beside
        # a macro are either absent or at least min_tap_row long.
        boxes = sorted(box_of(components[n], sizes) + (components[n]["orient"],)
                       for n in stores["a"] + stores["b"])
        edges = [core[0]] + [value for box in boxes for value in (box[0], box[2])] + [core[2]]
        gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
        for gap in gaps:
            check.expect(gap < 1e-3 or gap >= settings["min_tap_row"] - 1e-3,
                         f"row segment of {gap:.2f} um beside a macro, under {settings['min_tap_row']} um")
        for index, box in enumerate(boxes):
            facing = gaps[index + 1] if box[4] == "FN" else gaps[index]
            check.expect(facing >= settings["min_row_channel"],
                         f"a pin edge faces {facing:.2f} um of rows, under {settings['min_row_channel']} um")

    check_pins(check, design, [
        (["plane_a_*", "plane_b_*"], "west", settings["pin_layers_west"]),
        (["voted_*"], "east", settings["pin_layers_west"]),
        (["core_clk", "core_rst_n", "fence_*", "window*", "event_*", "log_*", "scan_*"],
         "south", settings["pin_layers_south"]),
    ])


def check_top(check, design, settings, sizes, core):
    components = design["components"]
    die = design["die"]
    height = die[3] - die[1]
    width = die[2] - die[0]
    aspect = height / width
    print(f"outline: {width:.2f} x {height:.2f} um, aspect {aspect:.3f}")
    check.expect(abs(aspect - settings["top_aspect"]) < 0.01, f"aspect {aspect:.3f}, not {settings['top_aspect']}")

    strip = die[3] - settings["north_strip_fraction"] * height
    slices = sorted((name for name in components if fnmatch.fnmatchcase(name, settings["slice_pattern"][0])
                     and components[name]["master"] == "channel_slice"),
                    key=lambda name: -components[name]["y"])
    check.expect(len(slices) == 4, f"{len(slices)} slices, not 4")
    for name, component in components.items():
        box = box_of(component, sizes)
        if box[3] > strip + 1e-3:
            check.expect(False, f"{name} reaches into the north strip")
    for upper, lower in zip(slices, slices[1:]):
        gap = box_of(components[upper], sizes)[1] - box_of(components[lower], sizes)[3]
        check.expect(gap <= settings["slice_channel_max"], f"channel {gap:.2f} um between {upper} and {lower}")
    for name in slices:
        check.expect(components[name]["orient"] == "N", f"{name} is not R0")

    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["y"] is None:
            continue
        if pin["y"] > strip and not (name.startswith("fence_") or name.startswith("fault_")):
            check.expect(False, f"pin {name} lies in the north strip")
        match = re.match(r"(plane_[ab]_flit|voted_flit)\[(\d+)\]|(plane_[ab]_\w+|voted_\w+)\[(\d+)\]", name)
        if match and len(slices) == 4:
            channel = int(match.group(2)) // 176 if match.group(2) else int(match.group(4))
            box = box_of(components[slices[channel]], sizes)
            check.expect(box[1] - 1e-3 <= pin["y"] <= box[3] + 1e-3, f"pin {name} not in front of {slices[channel]}")

    check_pins(check, design, [
        (["plane_a_*", "plane_b_*"], "west", settings["pin_layers_west"]),
        (["voted_*"], "east", settings["pin_layers_west"]),
        (["fence_*", "fault_*"], "north", settings["pin_layers_south"]),
        (["reg_*", "core_clk", "core_rst_n", "scan_*"], "south", settings["pin_layers_south"]),
    ])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["channel_slice", "hollowware"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("--unlegalized", action="store_true", help="global placement: keep-outs are not judged")
    args = parser.parse_args()

    root = Path(args.root)
    settings = read_settings(root / "flow" / args.level / "settings.tcl")
    limits = tomllib.loads((root / "signoff" / f"{args.level}.limits.toml").read_text())
    lefs = [PLATFORM / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R")]
    lefs += [PLATFORM / "lef" / f"{name}.lef" for name in settings["level_macros"]]
    settings["macro_masters"] = list(settings["level_macros"])
    settings["legalized"] = not args.unlegalized
    blocks = settings.get("level_blocks", [])
    for name, folder in zip(blocks[0::2], blocks[1::2]):
        lefs.append(root / folder / f"{name}.lef")
        settings["macro_masters"].append(name)

    design = read_def(args.def_path)
    sizes = read_lef_sizes(lefs)
    check = Checker()
    core = check_common(check, design, settings, sizes, limits)
    if core:
        if args.level == "channel_slice":
            check_slice(check, design, settings, sizes, core)
        else:
            check_top(check, design, settings, sizes, core)

    for message in check.failures:
        print(f"FAIL {message}")
    print(f"{check.passes} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
