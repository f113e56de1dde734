#!/usr/bin/env python3
# ============================================================================
# stage_figures.py : stage figures of a build, and their comparison
# ============================================================================
import argparse
import hashlib
import os
import re
import sys

LEVELS = ["channel_slice", "hollowware", "hollowware_b", "hollowware_b_eco"]

# Logs in the order the stages run; the tree stage's corner lines and the
# ECO stages' rounds come with their logs.
STAGE_LOGS = [
    "2_floorplan", "3_1_global_place", "3_2_repair_design", "3_3_detail_place", "3_3_place_mirror", "4_cts", "4_cts_mirror",
    "5_1_global_route", "5_2_detail_route",
    "5_3_eco_1", "5_3_eco_2", "5_3_eco_3", "5_3_eco_reroute",
    "7_3_patch", "7_5_repair_func", "7_5_repair_shift", "6_final",
]
FIGURE_LINE = re.compile(r"^(stage summary: .*|\[INFO FLW-0062\] .*|\[INFO FLW-0144\] .*|\[INFO FLW-0096\] .*"
                         r"|\[INFO DPL-0020\] .*|\[INFO RSZ-00(32|34|38|39|40)\] .*)$")


class SetupError(Exception):
    pass


def level_figures(build, level):
    level_dir = os.path.join(build, level)
    logs = os.path.join(level_dir, "logs")
    if not os.path.isdir(logs):
        raise SetupError(f"{logs}: no logs")
    lines = []
    found = 0
    for stage in STAGE_LOGS:
        path = os.path.join(logs, stage + ".log")
        if not os.path.isfile(path):
            continue
        found += 1
        with open(path, errors="replace") as handle:
            for line in handle:
                line = line.rstrip("\n")
                if FIGURE_LINE.match(line):
                    lines.append(f"{level} {stage}: {' '.join(line.split())}")
    if not found:
        raise SetupError(f"{logs}: no stage log")
    final_def = os.path.join(level_dir, "final.def")
    if not os.path.isfile(final_def):
        raise SetupError(f"{final_def}: missing")
    digest = hashlib.sha1()
    with open(final_def, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    lines.append(f"{level} final.def sha1 {digest.hexdigest()}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Stage figures of a build, and their comparison")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", help="figures of an earlier run, which must be equal")
    args = parser.parse_args()

    lines = [f"# Stage figures of {', '.join(LEVELS)}, written by scripts/stage_figures.py"]
    for level in LEVELS:
        lines += level_figures(args.build, level)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(lines) - 1} figures written to {args.out}")
    if not args.compare:
        return 0

    if not os.path.isfile(args.compare):
        raise SetupError(f"{args.compare}: missing")
    with open(args.compare) as handle:
        reference = [line.rstrip("\n") for line in handle if not line.startswith("#")]
    current = lines[1:]
    differences = 0
    for number in range(max(len(reference), len(current))):
        old = reference[number] if number < len(reference) else "<none>"
        new = current[number] if number < len(current) else "<none>"
        if old != new:
            differences += 1
            if differences <= 20:
                print(f"DIFFER line {number + 1}\n  reference: {old}\n  this run:  {new}")
    if differences:
        print(f"FAIL {differences} of {len(current)} stage figures differ from {args.compare}")
        return 1
    print(f"PASS {len(current)} stage figures equal {args.compare}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except SetupError as error:
        print(f"stage_figures.py: {error}", file=sys.stderr)
        sys.exit(2)
