#!/usr/bin/env python3
# ============================================================================
# make_bad_cases.py : bad copies of a good spare-cell DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import check_spares  # noqa: E402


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


def drop_whole_cluster(lines, prefix, cluster):
    kept, removed = drop_cluster(lines, prefix, cluster)
    member = re.compile(rf"\(\s*{re.escape(prefix + cluster)}_\S+\s+\S+\s*\)[ \t]*")
    result = []
    inside = dropping = False
    nets = pins = 0
    header = None
    for line in kept:
        if line.startswith("NETS "):
            inside = True
            header = len(result)
        elif line.startswith("END NETS"):
            inside = False
        elif inside:
            if not dropping and line.lstrip().startswith("- "):
                dropping = line.split()[1].startswith(f"{prefix}{cluster}_")
                nets += dropping
            if dropping:
                dropping = not line.rstrip().endswith(";")
                continue
            line, count = member.subn("", line)
            pins += count
            if count and not line.strip():
                continue
        result.append(line)
    count = int(result[header].split()[1])
    result[header] = f"NETS {count - nets} ;\n"

    # Renumber the clusters above, so that no gap in the numbering shows
    # the missing cluster.
    removed_index = int(cluster[1:])
    digits = len(cluster) - 1
    name = re.compile(rf"(?<![\w\\/]){re.escape(prefix)}c(\d{{{digits}}})_")

    def renumber(match):
        index = int(match.group(1))
        index -= index > removed_index
        return f"{prefix}c{index:0{digits}d}_"

    return [name.sub(renumber, line) for line in result], removed, nets, pins


def cluster_to_drop(def_path, prefix, limit, lefs):
    masters = check_spares.read_lef(lefs)
    design = check_spares.read_def(def_path)
    spares = sorted(name for name in design["components"] if name.startswith(prefix))
    named, _, _ = check_spares.group_clusters(design, spares, prefix)
    best = None
    for cluster in sorted(named, key=lambda name: int(name[1:])):
        cells = [name for other, members in named.items() if other != cluster for name in members]
        (span, _, _, _), _ = check_spares.worst_row_point(design, masters, cells, 1)
        if span <= limit and (best is None or span < best[1]):
            best = (cluster, span)
    return best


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
    parser.add_argument("--max-distance", type=float, default=25.0, help="coverage limit in um")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, in place of the platform's")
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

    # One fewer cluster
    best = cluster_to_drop(args.def_path, args.prefix, args.max_distance, args.lef or check_spares.platform_lefs())
    if best is None:
        raise SystemExit(f"every cluster of {args.def_path} leaves a row point more than "
                         f"{args.max_distance:g} um from the others")
    cluster, span = best
    fewer, removed, nets, pins = drop_whole_cluster(lines, args.prefix, cluster)
    (out / "spares_one_fewer.def").write_text("".join(fewer))
    print(f"spares_one_fewer.def: cluster {cluster} removed ({removed} components, {nets} nets, "
          f"{pins} pins of other nets), the clusters above renumbered, worst row point {span:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
