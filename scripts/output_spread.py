#!/usr/bin/env python3
# ============================================================================
# output_spread.py : does the top's early derate cover the slice's outputs?
# ============================================================================
# The slice's timing model has one clock-to-output table per output, from
# its latest path, and the top times hold against that table. For each
# corner, this script reads the latest and the earliest arrival at every
# slice output, taken as the model is written and with no output load
# (scripts/output_spread.tcl), and finds the largest share of the latest
# arrival by which the earliest one falls short. The top's SDC derates the
# slices' early cell delays; the check passes when that derate is at most
# the global early derate times one less that share, in every SDC and
# corner given. Any file, port or line that cannot be read fails the check.

import argparse
import re
import sys

GLOBAL_EARLY = re.compile(r"^set_timing_derate -early ([0-9.]+) -cell_delay\s*$", re.M)
SLICE_EARLY = re.compile(r"^\s*set_timing_derate -early ([0-9.]+) -cell_delay \$slice_models\s*$", re.M)


def arrivals(path):
    """Latest and earliest arrival per output port, in ps."""
    found = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields and fields[0] == "unconstrained":
                raise ValueError(f"{path}:{number}: output {fields[1]} has no timed path")
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            late, early = float(fields[1]), float(fields[2])
            if late <= 0.0 or early > late:
                raise ValueError(f"{path}:{number}: arrivals out of order: {line.rstrip()}")
            found[fields[0]] = (late, early)
    if not found:
        raise ValueError(f"{path}: no outputs")
    return found


def derates(path):
    """Global and slice early cell derates of one SDC."""
    with open(path) as handle:
        text = handle.read()
    found_global = GLOBAL_EARLY.findall(text)
    found_slice = SLICE_EARLY.findall(text)
    if len(found_global) != 1 or len(found_slice) != 1:
        raise ValueError(f"{path}: expected one global and one slice early cell derate, "
                         f"found {len(found_global)} and {len(found_slice)}")
    return float(found_global[0]), float(found_slice[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--corner", action="append", required=True, help="name:report")
    args = parser.parse_args()
    failed = False
    try:
        sdcs = {path: derates(path) for path in args.sdc}
        for corner in args.corner:
            name, report = corner.split(":")
            found = arrivals(report)
            share, port = max(((late - early) / late, port) for port, (late, early) in found.items())
            late, early = found[port]
            for sdc, (global_early, slice_early) in sdcs.items():
                needed = global_early * (1.0 - share)
                verdict = "PASS" if slice_early <= needed else "FAIL"
                failed |= verdict == "FAIL"
                print(f"{verdict} {name} {sdc}: {len(found)} outputs; widest {port}, earliest "
                      f"{early:.1f} ps against latest {late:.1f} ps ({100 * share:.2f}%); "
                      f"slice early derate {slice_early} against at most {needed:.3f}")
    except (OSError, ValueError) as error:
        print(f"FAIL output spread: {error}")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
