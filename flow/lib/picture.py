import sys

import klayout.db as db
import klayout.lay as lay

# A small picture of a placed or routed DEF: python picture.py DEF PNG LEF...
def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 640, 560)
