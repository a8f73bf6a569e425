"""Layout picture"""

import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]
lef_paths = sys.argv[3:]

# Read the placed design
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_paths
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# Read each master's size from its LEF
sizes = {}
for path in lef_paths:
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif words[:1] == ["SIZE"] and master:
            sizes[master] = (float(words[1]), float(words[3]))

# Draw each instance as its box, macros apart from standard cells
cells = layout.layer(1000, 0)
macros = layout.layer(1001, 0)
for instance in top.each_inst():
    width, height = sizes.get(instance.cell.name, (0, 0))
    box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    top.shapes(macros if width * height > 20 else cells).insert(box)
top.clear_insts()

# Keep the straps of the top supply layer and the pins
keep = {"M6": 1002, "M4.PIN": 1003, "M5.PIN": 1003, "M7": 1002, "M7.PIN": 1003}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in keep:
        top.shapes(layout.layer(keep[name], 0)).insert(top.shapes(index))
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer < 1000:
        layout.delete_layer(index)

# Render with one colour a layer
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
styles = {1000: ("#a8c5e2", 0), 1001: ("#505050", 0), 1002: ("#e3b341", 1), 1003: ("#d02020", 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    color, dither = styles[node.source_layer]
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(png_path, 800, 800)
print(f"layout_image: wrote {png_path}")
