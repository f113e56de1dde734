# ============================================================================
# edge_closeup.py : PNG of a placed window by cell class
# ============================================================================
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--window", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="um")
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
pins = text[text.index("\nPINS"):text.index("END PINS")]

# Cell sizes from the platform's LEFs
sizes = {"channel_slice": (228.096, 49.95)}
lefs = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_DFHV2X.lef",
        "fakeram7_64x256.lef", "fakeregfile_64x64.lef"]
for name in lefs:
    with open(f"{args.platform}/lef/{name}") as handle:
        lef = handle.read()
    for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S | re.M):
        sizes[macro] = (float(width), float(height))

# Classes in drawing order, later ones on top
classes = [
    ("other", 0xc8c8c8, 1),
    ("macro", 0x4080c0, 2),
    ("clock", 0xb040c0, 0),
    ("input buffer", 0x30a030, 0),
    ("hold cell", 0xf09020, 0),
    ("port register", 0x2050d0, 0),
    ("spare", 0xd02020, 0),
    ("eco cell", 0x10b0b0, 0),
    ("pin", 0x000000, 0),
]


def cell_class(name, master):
    if master == "channel_slice" or master.startswith("fake"):
        return "macro"
    if name.startswith("spare_"):
        return "spare"
    if name.startswith(("fatal_time", "eco_patch_", "eco_clock_buffer_")):
        return "eco cell"
    if name.startswith("hold") or "hold_end" in name:
        return "hold cell"
    if name.startswith("input"):
        return "input buffer"
    if name.startswith(("clkbuf", "clock_", "clkload")) or "clock_delay" in name:
        return "clock"
    if master.startswith("SDF") and ("u_west" in name or re.search(r"u_east\.(slice_room|voted_valid)", name)):
        return "port register"
    return "other"


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("closeup")
layers = {label: layout.layer(index + 1, 0) for index, (label, _, _) in enumerate(classes)}
x0, y0, x1, y1 = args.window
window = db.DBox(x0, y0, x1, y1)

counts = {}
for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
    if not box.overlaps(window):
        continue
    label = cell_class(name, master)
    counts[label] = counts.get(label, 0) + 1
    top.shapes(layers[label]).insert(box & window if label == "macro" else box)

for match in re.finditer(r"USE SIGNAL\s+\+ PORT\s+\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", pins):
    lx0, ly0, lx1, ly1, px, py = (int(value) / units for value in match.groups())
    box = db.DBox(px + lx0 - 0.1, py + ly0 - 0.05, px + lx1 + 0.1, py + ly1 + 0.05)
    if box.overlaps(window):
        counts["pin"] = counts.get("pin", 0) + 1
        top.shapes(layers["pin"]).insert(box)

# Render
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "closeup"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for label, color, pattern in classes:
    info = layout.get_info(layers[label])
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(window)
height = int(args.width * (y1 - y0) / (x1 - x0))
view.save_image(args.png, args.width, height)
summary = ", ".join(f"{counts.get(label, 0)} {label}" for label, _, _ in classes)
print(f"wrote {args.png} ({args.width} x {height}): {summary}")
