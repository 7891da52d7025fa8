# Layout picture from a DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])
lef_paths = sys.argv[5:]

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

# Show cell outlines, macro and partition bodies and signal pins, and leave
# out the rails, straps and mesh
styles = {
    "OUTLINE": (0x808080, 0xd8d8d8),
    "M4.OBS": (0x2050c0, 0xa0b8f0),
    "M4.PIN": (0xd02020, 0xd02020),
    "M5.PIN": (0xd02020, 0xd02020),
}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    name = properties.source.split()[0]
    properties.visible = name in styles
    if name in styles:
        properties.frame_color, properties.fill_color = styles[name]
        properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png_path, width, height)
print(f"wrote {png_path}")
