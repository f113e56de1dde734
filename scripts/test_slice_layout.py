# ============================================================================
# test_slice_layout.py : bad cases of check_revision_b.py's slice layout
# comparison
# ============================================================================
# The slice's own GDS must compare equal to itself, and a copy with one box
# added inside the slice cell, on a layer that it has or on a new one, must
# not. Exit status 1 if a bad case passes or the good case fails.
import argparse
import sys

import klayout.db as db

from check_revision_b import same_layout

parser = argparse.ArgumentParser()
parser.add_argument("--slice-gds", required=True)
args = parser.parse_args()


def read():
    layout = db.Layout()
    layout.read(args.slice_gds)
    return layout, layout.top_cells()[0]


reference_layout, reference = read()
failed = 0
good_layout, good = read()
if not same_layout(db, reference, good):
    print("slice layout compare: the slice differs from itself")
    failed = 1
for name, layer in (("one box added on M3", (30, 0)), ("one box added on a new layer", (200, 0))):
    layout, cell = read()
    cell.shapes(layout.layer(*layer)).insert(db.Box(0, 0, 400, 400))
    if same_layout(db, reference, cell):
        print(f"slice layout compare passed its bad case: {name}")
        failed = 1
    else:
        print(f"slice layout compare failed its bad case, {name}, as it must")
sys.exit(failed)
