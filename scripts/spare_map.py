# ============================================================================
# spare_map.py : PNG of a level's spare clusters over its macros
# ============================================================================
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=480)
parser.add_argument("--prefix", default="spare_")
parser.add_argument("--marker", type=float, default=2.5, help="half size of a cluster's marker in um")
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

# Macro outlines from the placed DEF, sizes from the LEFs' MACRO SIZE lines
sizes = {}
for path in ["/opt/orfs/flow/platforms/asap7/lef/fakeram7_64x256.lef",
             "/opt/orfs/flow/platforms/asap7/lef/fakeregfile_64x64.lef"]:
    with open(path) as handle:
        lef = handle.read()
    for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S | re.M):
        sizes[name] = (float(width), float(height))
sizes["channel_slice"] = (228.096, 49.95)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
outline = layout.layer(1, 0)
macros = layout.layer(2, 0)
spares = layout.layer(3, 0)
top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

clusters = {}
for match in re.finditer(r"- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    x, y = int(x) / units, int(y) / units
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macros).insert(db.DBox(x, y, x + width, y + height))
    elif name.startswith(args.prefix):
        cluster = name.split("_")[1]
        clusters.setdefault(cluster, []).append((x, y))
for points in clusters.values():
    cx = sum(point[0] for point in points) / len(points)
    cy = sum(point[1] for point in points) / len(points)
    top.shapes(spares).insert(db.DBox(cx - args.marker, cy - args.marker, cx + args.marker, cy + args.marker))

# Render
view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "map"
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for layer, color, pattern in ((outline, 0x404040, 1), (macros, 0x4080c0, 2), (spares, 0xd02020, 0)):
    info = layout.get_info(layer)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
height = int(args.width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image(args.png, args.width, height)
print(f"wrote {args.png} ({args.width} x {height}), {len(clusters)} clusters")
