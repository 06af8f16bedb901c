"""Renders a placed or routed DEF into a small PNG for the README (run with KLayout's Python)."""
import argparse
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=720)
parser.add_argument("--lef", action="append", default=[], help="abstract of a hardened block")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
srams = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [
    os.path.join(platform, "sg13g2_tech.lef"),
    os.path.join(platform, "sg13g2_stdcell.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_64x64_c2_bm_bist.lef"),
    os.path.join(srams, "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
] + [os.path.abspath(path) for path in args.lef]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# keep the die's proportions
box = view.active_cellview().cell.dbbox()
height = int(args.width * box.height() / box.width())
view.save_image(args.png_file, args.width, height)
