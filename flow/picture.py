# Render a placed or routed DEF to a PNG with KLayout (klayout -zz -r flow/picture.py)
import os

import pya

def_file = os.environ["PICTURE_DEF"]
png_file = os.environ["PICTURE_PNG"]
lef_files = os.environ["PICTURE_LEFS"].split()
width = int(os.environ.get("PICTURE_WIDTH", "1200"))

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lef_files
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
outline = view.active_cellview().cell.dbbox()
height = int(width * outline.height() / max(outline.width(), 1))
view.save_image(png_file, width, height)
