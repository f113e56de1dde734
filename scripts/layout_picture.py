# ============================================================================
# layout_picture.py : render a placed or routed DEF to a small PNG
# ============================================================================
import argparse
import glob

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

# LEFs
platform = "/opt/orfs/flow/platforms/asap7/lef"
lefs = [f"{platform}/asap7_tech_1x_201209.lef"]
lefs += sorted(glob.glob(f"{platform}/asap7sc7p5t_28_*_1x_220121a.lef"))
lefs += [f"{platform}/fakeregfile_64x64.lef", f"{platform}/fakeram7_64x256.lef"]
lefs += args.lef

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1

# Render
view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
box = view.cellview(0).layout().top_cell().dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
view.save_image(args.png, args.width, height)
print(f"wrote {args.png} ({args.width} x {height})")
