#!/usr/bin/env python3
# ============================================================================
# flat_summary.py : table and verdict of the flat timing runs
# ============================================================================

import re
import sys

FIELDS = ["setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps"]


def read(path):
    values = {}
    with open(path) as handle:
        header = handle.readline()
        match = re.match(r"flat timing: corner (\S+), mode (\S+)", header)
        if not match:
            raise ValueError(f"{path}: no header line")
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[0] in FIELDS:
                values[fields[0]] = float(fields[1])
    missing = [name for name in FIELDS if name not in values]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return match.group(1), match.group(2), values


def main(paths):
    if not paths:
        print("FLAT FAIL: no reports")
        return 1
    failed = False
    print(f"{'corner':8} {'mode':6} " + " ".join(f"{name:>13}" for name in FIELDS))
    for path in paths:
        try:
            corner, mode, values = read(path)
        except (OSError, ValueError) as error:
            print(f"FLAT FAIL: {error}")
            return 1
        print(f"{corner:8} {mode:6} " + " ".join(f"{values[name]:13.1f}" for name in FIELDS))
        if values["setup_wns_ps"] < 0 or values["hold_wns_ps"] < 0:
            failed = True
    print("FLAT FAIL" if failed else "FLAT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
