# Layout picture from a DEF

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
width, height = int(sys.argv[3]), int(sys.argv[4])

# LEF files, and for a top the partitions' own DEFs as CELL=DEF, whose
# macros are drawn into the partition cells
lef_paths = [argument for argument in sys.argv[5:] if "=" not in argument]
inside = dict(argument.split("=", 1) for argument in sys.argv[5:] if "=" in argument)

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

# Draw the macros of each partition into its cell
layout = view.active_cellview().layout()
macro_layer = layout.layer(db.LayerInfo(200, 0, "MACROS"))
macro_sizes = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
for cell_name, partition_def in inside.items():
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"FAIL layout picture: no cell {cell_name} in {def_path}")
    count = 0
    with open(partition_def) as file:
        for line in file:
            words = line.split()
            if len(words) > 8 and words[0] == "-" and words[2] in macro_sizes:
                x, y = float(words[6]) / 1000, float(words[7]) / 1000
                macro_width, macro_height = macro_sizes[words[2]]
                cell.shapes(macro_layer).insert(db.DBox(x, y, x + macro_width, y + macro_height))
                count += 1
    print(f"drew {count} macros into {cell_name} from {partition_def}")
view.add_missing_layers()

# Show cell outlines, macro and partition bodies and signal pins, and leave
# out the rails, straps and mesh
styles = {
    "OUTLINE": (0x808080, 0xd8d8d8),
    "M4.OBS": (0x2050c0, 0xa0b8f0),
    "M4.PIN": (0xd02020, 0xd02020),
    "M5.PIN": (0xd02020, 0xd02020),
    "MACROS": (0x103080, 0x4060c0),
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
