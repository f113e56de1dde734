#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold-flavour share of a placed level
# ============================================================================

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)", re.IGNORECASE)


def count(def_path):
    counts = {"SL": 0, "L": 0, "R": 0}
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            if not inside or not line.lstrip().startswith("-"):
                continue
            fields = line.split()
            if len(fields) < 3:
                raise ValueError(f"unparsed component line: {line.strip()}")
            master = fields[2]
            if PHYSICAL.match(master):
                continue
            match = FLAVOUR.search(master)
            if match:
                counts[match.group(1)] += 1
    raise ValueError("no END COMPONENTS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--max-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        counts = count(args.def_path)
    except (OSError, ValueError) as error:
        print(f"VT FAIL {args.level}: {error}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"VT FAIL {args.level}: no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"{args.level}: {total} cells, SLVT {counts['SL']}, LVT {counts['L']}, "
          f"RVT {counts['R']}, SLVT share {share:.1f}% (limit {args.max_pct:.0f}%)")
    if share > args.max_pct:
        print(f"VT FAIL {args.level}")
        return 1
    print(f"VT PASS {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
