#!/usr/bin/env python3
# ============================================================================
# power_parts.py : a sign-off run's power, split by where each part comes from
# ============================================================================
# Reads a sign-off run's folder (report.json and power/instances.tsv) and the
# level's limits (the [power] macro_mw values, which the statement of work
# gives per memory instance) and splits the run's power_mw into:
#   - standard cells: power_mw less macro_power_mw;
#   - each memory type: its Liberty model's own power, summed over its
#     instances from instances.tsv, and the specified power added to each
#     instance (count times macro_mw);
#   - hardened blocks (a top's slices): the rest of macro_power_mw, which the
#     command takes from the block's own sign-off run.
# The parts must add up to power_mw within 0.01 mW; the script fails when
# they don't, or when a file or figure is missing.

import argparse
import csv
import json
import sys
import tomllib

TOLERANCE_MW = 0.01


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--limits", required=True, help="the level's limits toml")
    parser.add_argument("--name", required=True, help="label for the output")
    args = parser.parse_args()

    try:
        with open(f"{args.run}/report.json") as handle:
            figures = json.load(handle)["figures"]
        power = float(figures["power_mw"])
        macro = float(figures["macro_power_mw"])
        with open(args.limits, "rb") as handle:
            specified = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        liberty = {}
        counts = {}
        blocks = {}
        with open(f"{args.run}/power/instances.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                cell = row["cell"]
                if cell in specified:
                    liberty[cell] = liberty.get(cell, 0.0) + 1e3 * float(row["total_w"])
                    counts[cell] = counts.get(cell, 0) + 1
                elif float(row["total_w"]) == 0.0 and not cell.endswith("_ASAP7_75t_R") \
                        and not cell.endswith("_ASAP7_75t_L") and not cell.endswith("_ASAP7_75t_SL"):
                    blocks[cell] = blocks.get(cell, 0) + 1
    except (OSError, KeyError, ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"POWER PARTS FAIL {args.name}: {error}")
        return 1

    missing = [cell for cell in specified if cell not in counts]
    standard = power - macro
    memory_total = 0.0
    lines = []
    for cell in sorted(counts):
        added = counts[cell] * float(specified[cell])
        memory_total += liberty[cell] + added
        lines.append(f"  {cell:<20} {counts[cell]:3d} instances: Liberty {liberty[cell]:8.2f} mW "
                     f"({liberty[cell] / counts[cell]:.3f} each), specified {added:7.2f} mW "
                     f"({float(specified[cell]):.1f} each)")
    block_power = macro - memory_total
    print(f"{args.name}: power {power:.2f} mW (sign-off run {args.run})")
    print(f"  standard cells       {standard:8.2f} mW")
    for line in lines:
        print(line)
    if blocks:
        names = ", ".join(f"{count} x {cell}" for cell, count in sorted(blocks.items()))
        print(f"  hardened blocks      {block_power:8.2f} mW ({names}, from their own sign-off run)")
    total = standard + memory_total + (block_power if blocks else 0.0)
    if missing:
        print(f"POWER PARTS FAIL {args.name}: no instance of {', '.join(missing)}")
        return 1
    if abs(total - power) > TOLERANCE_MW:
        print(f"POWER PARTS FAIL {args.name}: the parts add up to {total:.3f} mW, not {power:.3f} mW")
        return 1
    print(f"POWER PARTS PASS {args.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
