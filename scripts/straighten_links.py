"""Straight links between the tile rows"""

import sys

import odb
from flow_db import Session, fail
from wire_shapes import supply_boxes, wire_boxes, write_views

WIDE_SPACING_NM = 72


def pin_box(iterm):
    boxes = [box for layer, box in iterm.getGeometries() if layer.getName() == "M5"]
    if len(boxes) != 1:
        return None
    return boxes[0]


def row_link(net, tile_rows):
    """Return the lower and upper tile pins of a link between the rows, or None"""
    iterms = list(net.getITerms())
    if len(iterms) != 2 or len(list(net.getBTerms())) != 0:
        return None
    ends = {}
    for iterm in iterms:
        inst = iterm.getInst()
        if inst.getName() not in tile_rows:
            return None
        ends[tile_rows[inst.getName()]] = iterm
    if set(ends) != {0, 1}:
        return None
    lower, upper = ends[0], ends[1]
    if not lower.getMTerm().getName().startswith("north_"):
        return None
    if not upper.getMTerm().getName().startswith("south_"):
        return None
    lower_box, upper_box = pin_box(lower), pin_box(upper)
    if lower_box is None or upper_box is None:
        return None
    if lower_box.xCenter() != upper_box.xCenter() or lower_box.yMax() >= upper_box.yMin():
        return None
    return lower, upper, lower_box, upper_box


def is_straight(wire, x):
    for layer, (x_min, y_min, x_max, y_max) in wire_boxes(wire):
        if layer != "M5" or x_min > x or x_max < x:
            return False
    return True


def too_close(x, bottom, top, box):
    """Whether an M5 box breaks the spacing to a minimum-width wire on x"""
    x_min, y_min, x_max, y_max = box
    spacing = WIDE_SPACING_NM if min(x_max - x_min, y_max - y_min) > min_width else min_spacing
    reach = min_width // 2 + spacing
    return x_max > x - reach and x_min < x + reach and y_max > bottom and y_min < top


session = Session(sys.argv[1])
block = session.block
m5 = session.layer("M5")
min_width = m5.getWidth()
min_spacing = m5.getSpacing()

# Find the tiles of each row
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == "rdc_tile"]
if not tiles:
    fail("no rdc_tile instance in the database")
row_heights = sorted({inst.getLocation()[1] for inst in tiles})
if len(row_heights) != 2:
    fail(f"expected two rows of tiles, found {len(row_heights)}")
tile_rows = {inst.getName(): row_heights.index(inst.getLocation()[1]) for inst in tiles}
lower_top = min(inst.getBBox().yMax() for inst in tiles if tile_rows[inst.getName()] == 0)
upper_bottom = min(inst.getBBox().yMin() for inst in tiles if tile_rows[inst.getName()] == 1)
print(f"straighten_links: channel between the rows at y = "
      f"{session.to_microns(lower_top):.3f} to {session.to_microns(upper_bottom):.3f} um")


def in_channel(box):
    return box[3] > lower_top and box[1] < upper_bottom


# Collect the links between the rows and the M5 shapes in the channel
links = []
signal_shapes = []
for net in block.getNets():
    link = row_link(net, tile_rows)
    if link is not None:
        links.append((net, link))
    wire = net.getWire()
    if wire is not None and not net.isSpecial():
        for layer, box in wire_boxes(wire):
            if layer == "M5" and in_channel(box):
                signal_shapes.append((net.getName(), box))
supply_items = []
for net in block.getNets():
    for swire in net.getSWires():
        for item in swire.getWires():
            for layer, box in supply_boxes(item):
                if in_channel(box):
                    supply_items.append((net.getName(), item, layer, box))
print(f"straighten_links: {len(links)} links between the rows, {len(signal_shapes)} signal and "
      f"{len(supply_items)} supply shapes in the channel")
if not links:
    fail("no link between the rows found")

bent = []
for net, (lower, upper, lower_box, upper_box) in links:
    wire = net.getWire()
    if wire is None or not is_straight(wire, lower_box.xCenter()):
        bent.append((net, lower, upper, lower_box, upper_box))

# Cut the supply straps that sit on a bent link's track
# The strip's M5 straps cross the channel between the rows every 5.4 um, and
# where one lies within the wide-metal spacing of a link's track the router
# bends the link into the lower tile's M6 straps. The cut takes the strap's
# piece in the channel with its via stack, and the channel rails stay fed by
# the straps on either side.
straps = set()
for net, lower, upper, lower_box, upper_box in bent:
    x = lower_box.xCenter()
    for name, item, layer, box in supply_items:
        if layer == "M5" and not item.isVia() and too_close(x, lower_box.yMax(), upper_box.yMin(), box):
            if box[1] >= lower_top and box[3] <= upper_bottom:
                straps.add((name, box))
cut = set()
rail_vias = {id(item) for name, item, layer, box in supply_items if item.isVia() and layer == "M1"}
for name, item, layer, box in supply_items:
    if id(item) in rail_vias:
        continue
    for strap_name, strap in straps:
        if name == strap_name and strap[0] <= box[0] and box[2] <= strap[2] \
                and strap[1] <= box[1] and box[3] <= strap[3]:
            cut.add(item)
for item in cut:
    odb.dbSBox.destroy(item)
supply_shapes = [(name, box) for name, item, layer, box in supply_items if layer == "M5" and item not in cut]
for name, strap in sorted(straps, key=lambda entry: entry[1]):
    print(f"straighten_links: {name} strap cut at x = {session.to_microns(strap[0]):.3f} to "
          f"{session.to_microns(strap[2]):.3f} um, y = {session.to_microns(strap[1]):.3f} to "
          f"{session.to_microns(strap[3]):.3f} um")
print(f"straighten_links: {len(straps)} straps cut, {len(cut)} supply shapes taken out with them")


# Replace each bent link by one M5 wire where its track is free
# A bent link's own shapes stop counting once it is straight, so the links
# are tried again until a pass straightens none.
def track_user(name, x, bottom, top, moved):
    for other, box in signal_shapes + supply_shapes:
        if other != name and other not in moved and too_close(x, bottom, top, box):
            return other
    return None


def straighten(net, lower, upper, x, bottom, top):
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(m5, "ROUTED")
    encoder.addPoint(x, bottom)
    encoder.addITerm(lower)
    encoder.addPoint(x, top)
    encoder.addITerm(upper)
    encoder.end()
    print(f"straighten_links: {net.getName()} on M5 at x = {session.to_microns(x):.3f} um")


moved = set()
progress = True
while progress:
    progress = False
    blocked = []
    for net, lower, upper, lower_box, upper_box in bent:
        if net.getName() in moved:
            continue
        x = lower_box.xCenter()
        user = track_user(net.getName(), x, lower_box.yMax(), upper_box.yMin(), moved)
        if user is None:
            straighten(net, lower, upper, x, lower_box.yCenter(), upper_box.yCenter())
            moved.add(net.getName())
            progress = True
        else:
            blocked.append((net.getName(), user))

print(f"straighten_links: {len(links) - len(bent)} links already straight, {len(moved)} straightened, "
      f"{len(blocked)} left bent")
for name, user in blocked:
    print(f"straighten_links: {name} left bent, its track is taken by {user}")

# Write the database, the DEF and the parasitics again
if moved or cut:
    write_views(session, sys.argv[2])
