# Layout picture from a DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path = sys.argv[1]
png_path = sys.argv[2]
lef_paths = sys.argv[3:]

# Read the LEF views with the DEF
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [os.path.abspath(path) for path in lef_paths]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

print(f"reading {def_path} with {len(lef_paths)} LEF files")
view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Write a small picture, 5:1 like the strip
view.save_image(png_path, 1000, 220)
print(f"wrote {png_path}")
