"""Layout picture"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

# The clock structure names its buffers and nets clock_* (a net of the routed
# repair may end in _net), and the column multiplexers drive the tile clocks.
# The region trees below it start with clknet_ and are left out.
TRUNK = r"clock_.*|u_clock_mux_\w+\.clock"

parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a PNG picture.")
parser.add_argument("def_path")
parser.add_argument("png_path")
parser.add_argument("lef_paths", nargs="+")
parser.add_argument("--regions", metavar="FILE", help="outline the placement regions listed by scripts/region_boxes.py")
parser.add_argument("--clock", action="store_true", help=f"draw the routed wires of the clock trunk ({TRUNK})")
parser.add_argument("--clock-nets", metavar="PATTERN", help="draw the routed wires of the nets whose whole name matches")
arguments = parser.parse_args()

# Read the placed design
# Regular wires go to layers of their own (M6.ROUTE), so that the strap
# layers hold the special routing alone.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = arguments.lef_paths
options.lefdef_config.routing_suffix = ".ROUTE"
options.lefdef_config.routing_datatype = 40
layout = db.Layout()
layout.read(arguments.def_path, options)
top = layout.top_cell()

# Read each master's size from its LEF
sizes = {}
for path in arguments.lef_paths:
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

# Copy the wires of the chosen clock nets
# The DEF reader gives every wire its net's name as property 1.
pattern = arguments.clock_nets or (TRUNK if arguments.clock else None)
if pattern:
    clock = layout.layer(1005, 0)
    chosen = {}
    wires = 0
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".ROUTE"):
            continue
        for shape in top.shapes(index).each():
            if shape.prop_id not in chosen:
                chosen[shape.prop_id] = re.fullmatch(pattern, str(shape.property(1))) is not None
            if chosen[shape.prop_id]:
                top.shapes(clock).insert(shape)
                wires += 1
    if not wires:
        raise SystemExit(f"layout_image: FAIL no routed net matches {pattern}")
    print(f"layout_image: {wires} wires of {sum(chosen.values())} nets matching {pattern}")

# Keep the straps of the top supply layer and the pins
keep = {"M6": 1002, "M4.PIN": 1003, "M5.PIN": 1003, "M7": 1002, "M7.PIN": 1003}
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    if name in keep:
        top.shapes(layout.layer(keep[name], 0)).insert(top.shapes(index))
for index in list(layout.layer_indexes()):
    if layout.get_info(index).layer < 1000:
        layout.delete_layer(index)

# Outline the placement regions, one merged outline and label a unit
if arguments.regions:
    outlines = layout.layer(1004, 0)
    labels = layout.layer(1006, 0)
    boxes = {}
    for line in open(arguments.regions):
        words = line.split()
        if words:
            boxes.setdefault(words[0], []).append(db.DBox(*map(float, words[1:5])))
    for unit, unit_boxes in boxes.items():
        merged = db.Region([box.to_itype(layout.dbu) for box in unit_boxes]).merged()
        top.shapes(outlines).insert(merged)
        largest = max(unit_boxes, key=lambda box: box.area())
        label = db.DText(unit, largest.center().x, largest.center().y)
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(labels).insert(label)
    print(f"layout_image: {sum(map(len, boxes.values()))} region boxes of {len(boxes)} units")

# Render with one colour a layer
# Outlines and clock wires get wider frames, since a clock wire is narrower
# than a pixel of the whole cluster.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
styles = {1000: ("#a8c5e2", 0, 1), 1001: ("#505050", 0, 1), 1002: ("#e3b341", 1, 1), 1003: ("#d02020", 0, 1),
          1004: ("#107030", 1, 2), 1005: ("#e000e0", 0, 3), 1006: ("#000000", 1, 1)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    color, dither, width = styles[node.source_layer]
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = dither
    node.width = width
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(arguments.png_path, 800, 800)
print(f"layout_image: wrote {arguments.png_path}")
