#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset simulation of the netlists in Icarus
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELL_DIR = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The platform ships behavioural models of the RVT cells only. The other
# flavours have the same function, so the models are renamed into the run
# folder for each flavour that the netlists use.
def cell_models(out):
    models = []
    for name in CELL_FILES:
        source = CELL_DIR / name
        if not source.exists():
            fail(f"cell model {source} is missing")
        text = source.read_text()
        for flavour in FLAVOURS:
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = out / f"{flavour}_{name}"
            target.write_text(renamed)
            models.append(target)
    return models


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of hollowware")
    parser.add_argument("--slice", required=True, help="netlist of channel_slice")
    parser.add_argument("--out", required=True)
    parser.add_argument("--skip-reset", action="store_true",
                        help="leave both resets high, a bad case that must fail")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.top, args.slice):
        if not pathlib.Path(path).exists():
            fail(f"netlist {path} is missing")

    sources = [ROOT / "tb/xcheck_tb.v", args.top, args.slice,
               ROOT / "tb/macro/fakeregfile_64x64.v",
               ROOT / "tb/macro/fakeram7_64x256.v"]
    sources += cell_models(out)
    image = out / "xcheck.vvp"
    build = subprocess.run(
        ["iverilog", "-g2012", "-o", str(image), "-s", "xcheck_tb"] + [str(s) for s in sources],
        capture_output=True, text=True, timeout=args.timeout)
    (out / "iverilog.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        fail(f"iverilog exited {build.returncode}")

    command = ["vvp", "-n", str(image)]
    if args.skip_reset:
        command.append("+skip_reset")
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    (out / "vvp.log").write_text(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith("XCHECK")]
    for line in lines:
        print(line)
    if run.returncode != 0:
        fail(f"vvp exited {run.returncode}")
    if not lines or lines[-1] != "XCHECK PASS":
        fail("the simulation did not end in XCHECK PASS")


if __name__ == "__main__":
    main()
