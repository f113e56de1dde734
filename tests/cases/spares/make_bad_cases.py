#!/usr/bin/env python3
# ============================================================================
# make_bad_cases.py : bad copies of a good spare-cell DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def drop_cluster(lines, prefix, cluster):
    kept = []
    inside = dropping = False
    removed = 0
    header = None
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
            header = len(kept)
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            if not dropping and line.lstrip().startswith("- "):
                dropping = line.split()[1].startswith(f"{prefix}{cluster}_")
                removed += dropping
            if dropping:
                dropping = not line.rstrip().endswith(";")
                continue
        kept.append(line)
    if header is None or not removed:
        raise SystemExit(f"no component of cluster {cluster} found")
    count = int(kept[header].split()[1])
    kept[header] = f"COMPONENTS {count - removed} ;\n"
    return kept, removed


def connect_output(lines, prefix, spare, pin):
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.match(r"^(\s*-\s+)(\S+)(\s.*)$", line, re.S)
            if match and not match.group(2).startswith(prefix) and "( PIN " not in line \
                    and re.search(r"\(\s*\S+\s+\S+\s*\)", match.group(3)):
                lines[index] = f"{match.group(1)}{match.group(2)} ( {spare} {pin} ){match.group(3)}"
                return match.group(2)
    raise SystemExit("no signal net to connect")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="folder of the bad copies")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--cluster", default="c05", help="cluster whose components are removed")
    parser.add_argument("--spare", default="spare_c02_00", help="spare whose output joins a signal net")
    parser.add_argument("--pin", default="Y")
    args = parser.parse_args()

    lines = Path(args.def_path).read_text().splitlines(keepends=True)
    if not any(line.lstrip().startswith(f"- {args.spare} ") for line in lines):
        raise SystemExit(f"{args.def_path} has no component {args.spare}")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    missing, removed = drop_cluster(lines, args.prefix, args.cluster)
    (out / "spares_missing_cluster.def").write_text("".join(missing))
    print(f"spares_missing_cluster.def: {removed} components of cluster {args.cluster} removed")

    connected = list(lines)
    net = connect_output(connected, args.prefix, args.spare, args.pin)
    (out / "spares_connected_output.def").write_text("".join(connected))
    print(f"spares_connected_output.def: {args.spare}/{args.pin} added to net {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
