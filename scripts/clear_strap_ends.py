"""M7 crossings of the tiles clear of the strap ends"""

import sys

import odb
from flow_db import Session, fail
from wire_shapes import supply_boxes, wire_boxes, write_views

LAYERS = ("M6", "M7", "V6")
MAX_TRACKS = 16
BUCKET_NM = 2000
OPCODE_MASK = 0x1F
RECT_OPCODE = 14
REACH_NM = 1500

OPCODES = {getattr(odb.dbWireDecoder, name): name for name in
           ("PATH", "JUNCTION", "SHORT", "VWIRE", "POINT", "POINT_EXT", "VIA", "TECH_VIA", "RECT",
            "ITERM", "BTERM", "RULE", "END_DECODE")}


def patches(wire):
    """Return the offsets of the wire's patch rectangles in order"""
    # The decoder's getRect takes output arguments that Python cannot pass,
    # so the offsets are read from the wire's own operands.
    result = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            result.append(tuple(wire.getData(index + offset) for offset in range(4)))
    return result


def decode(wire):
    """Return the wire's steps as a list of (opcode, values)"""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    steps = []
    rects = None
    while True:
        opcode = OPCODES[decoder.next()]
        if opcode == "END_DECODE":
            return steps
        if opcode == "PATH":
            steps.append((opcode, (decoder.getLayer(), decoder.getWireType())))
        elif opcode == "POINT":
            steps.append((opcode, tuple(decoder.getPoint())))
        elif opcode == "POINT_EXT":
            steps.append((opcode, tuple(decoder.getPoint_ext())))
        elif opcode == "TECH_VIA":
            steps.append((opcode, decoder.getTechVia()))
        elif opcode == "VIA":
            steps.append((opcode, decoder.getVia()))
        elif opcode == "RECT":
            if rects is None:
                rects = patches(wire)
            steps.append((opcode, rects.pop(0)))
        elif opcode == "ITERM":
            steps.append((opcode, decoder.getITerm()))
        elif opcode == "BTERM":
            steps.append((opcode, decoder.getBTerm()))
        else:
            return None


def encode(net, steps):
    odb.dbWire.destroy(net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    for opcode, values in steps:
        if opcode == "PATH":
            encoder.newPath(*values)
        elif opcode == "POINT":
            encoder.addPoint(*values)
        elif opcode == "POINT_EXT":
            encoder.addPoint(*values, 0)
        elif opcode == "TECH_VIA":
            encoder.addTechVia(values)
        elif opcode == "VIA":
            encoder.addVia(values)
        elif opcode == "RECT":
            encoder.addRect(*values)
        elif opcode == "ITERM":
            encoder.addITerm(values)
        elif opcode == "BTERM":
            encoder.addBTerm(values)
    encoder.end()


def shapes(steps):
    """Yield the layer name and box of every segment, via and patch of the steps"""
    layer = None
    width = 0
    last = None
    for opcode, values in steps:
        if opcode == "PATH":
            layer = values[0]
            width = layer.getWidth()
            last = None
        elif opcode in ("POINT", "POINT_EXT"):
            x, y = values[0], values[1]
            extension = values[2] if opcode == "POINT_EXT" else width // 2
            if last is not None:
                (x0, y0), (x1, y1) = sorted([last, (x, y)])
                yield layer.getName(), (x0 - width // 2 if x0 == x1 else x0 - extension,
                                        y0 - width // 2 if y0 == y1 else y0 - extension,
                                        x1 + width // 2 if x0 == x1 else x1 + extension,
                                        y1 + width // 2 if y0 == y1 else y1 + extension)
            last = (x, y)
        elif opcode in ("TECH_VIA", "VIA") and last is not None:
            for box in values.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None:
                    yield box_layer.getName(), (last[0] + box.xMin(), last[1] + box.yMin(),
                                                last[0] + box.xMax(), last[1] + box.yMax())
            # A path that goes on after a via runs on the via's other layer
            bottom_layer = values.getBottomLayer()
            layer = values.getTopLayer() if layer == bottom_layer else bottom_layer
            width = layer.getWidth()
        elif opcode == "RECT" and last is not None:
            yield layer.getName(), (last[0] + values[0], last[1] + values[1],
                                    last[0] + values[2], last[1] + values[3])


def touches(box, other, spacing):
    return other[2] > box[0] - spacing and other[0] < box[2] + spacing \
        and other[3] > box[1] - spacing and other[1] < box[3] + spacing


def wide(box):
    return min(box[2] - box[0], box[3] - box[1]) > 32


def manhattan(steps):
    last = None
    for opcode, values in steps:
        if opcode == "PATH":
            last = None
        elif opcode in ("POINT", "POINT_EXT"):
            if last is not None and last[0] != values[0] and last[1] != values[1]:
                return False
            last = (values[0], values[1])
    return True


def units(steps):
    """Split the steps into paths, each a list of steps that begins with PATH"""
    result = []
    for step in steps:
        if step[0] == "PATH":
            result.append([step])
        elif result:
            result[-1].append(step)
    return result


def points(unit):
    return [(values[0], values[1]) for opcode, values in unit if opcode in ("POINT", "POINT_EXT")]


def find_crossing(unit_list, tile):
    """Return the ends and the inner paths of an M7 crossing of the tile, or None"""
    x_min, y_min, x_max, y_max = tile.xMin(), tile.yMin(), tile.xMax(), tile.yMax()
    segments = []
    for index, unit in enumerate(unit_list):
        ends = points(unit)
        if unit[0][1][0].getName() == "M7" and len(ends) == 2 and ends[0][0] == ends[1][0] \
                and x_min < ends[0][0] < x_max:
            bottom, top = sorted(end[1] for end in ends)
            if top > y_min and bottom < y_max:
                segments.append((bottom, top, ends[0][0], index))
    if not segments:
        return None
    segments.sort()
    if segments[0][0] >= y_min or segments[-1][1] <= y_max:
        return None
    for lower, upper in zip(segments, segments[1:]):
        if upper[0] != lower[1]:
            return None
    first, last = segments[0], segments[-1]
    inner = {segment[3] for segment in segments}
    inner_points = {(segment[2], segment[1]) for segment in segments[:-1]}
    inner_points |= {(segment[2], segment[0]) for segment in segments[1:]}
    for index, unit in enumerate(unit_list):
        if index in inner:
            continue
        unit_points = points(unit)
        if unit_points and all(point in inner_points or y_min < point[1] < y_max for point in unit_points) \
                and any(point in inner_points for point in unit_points):
            if unit[0][1][0].getName() not in ("M6", "M7"):
                return None
            inner.add(index)
    return (first[2], first[0]), (last[2], last[1]), inner


def moved(unit_list, crossing, new_x):
    """Return the steps with the crossing on one M7 wire at new_x, or None"""
    bottom_end, top_end, inner = crossing
    result = []
    for index, unit in enumerate(unit_list):
        if index in inner:
            continue
        layer = unit[0][1][0]
        for opcode, values in unit:
            if opcode in ("POINT", "POINT_EXT") and (values[0], values[1]) in (bottom_end, top_end):
                if layer.getName() not in ("M6", "M7"):
                    return None
                values = (new_x,) + tuple(values[1:])
            result.append((opcode, values))
    m7 = block.getDataBase().getTech().findLayer("M7")
    result.extend([("PATH", (m7, "ROUTED")), ("POINT", (new_x, bottom_end[1])), ("POINT", (new_x, top_end[1]))])
    return result


session = Session(sys.argv[1])
block = session.block
tiles = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "rdc_tile"]
if not tiles:
    fail("no rdc_tile instance in the database")

# Collect the M6, M7 and V6 shapes of every net and the M7 crossings of the tiles
layers = set(LAYERS)
others = []
crossings = []
for net in block.getNets():
    for swire in net.getSWires():
        for item in swire.getWires():
            for layer, box in supply_boxes(item):
                if layer in layers:
                    others.append((net.getName(), layer, box, True))
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    steps = decode(wire)
    if steps is None:
        for layer, box in wire_boxes(wire):
            if layer in layers:
                others.append((net.getName(), layer, box, False))
        continue
    for layer, box in shapes(steps):
        if layer in layers:
            others.append((net.getName(), layer, box, False))
    if not any(opcode == "PATH" and values[0].getName() == "M7" for opcode, values in steps):
        continue
    unit_list = units(steps)
    crossed = [tile for tile in tiles if find_crossing(unit_list, tile) is not None]
    if crossed:
        crossings.append((net, steps, crossed))
count = sum(len(crossed) for net, steps, crossed in crossings)
print(f"straps: {len(others)} M6, M7 and V6 shapes, {count} M7 crossings of a tile")

# Index the shapes by 2 um columns
buckets = {}
for entry in others:
    for column in range(entry[2][0] // BUCKET_NM, entry[2][2] // BUCKET_NM + 1):
        buckets.setdefault(column, []).append(entry)


def nearby_shapes(x):
    first, last = (x - REACH_NM) // BUCKET_NM, (x + REACH_NM) // BUCKET_NM
    return [entry for column in range(first, last + 1) for entry in buckets.get(column, [])]


def clash(name, new_shapes, nearby, supply_only=False):
    """Return the first other net whose shape breaks spacing to one of new_shapes"""
    for layer, box in new_shapes:
        for other, other_layer, other_box, supply in nearby:
            if other == name or other_layer != layer or (supply_only and not supply):
                continue
            if layer == "V6":
                spacing = 34
            else:
                spacing = 72 if wide(box) or wide(other_box) else 40
            if touches(box, other_box, spacing):
                return other
    return None


# Move each crossing that meets a supply shape onto one clear M7 track
# The strip's and the channel's M7 straps stop at the tile edges, and the
# router can run a crossing over the tile on a strap's track, so its end vias
# land on the strap. The crossing becomes one M7 wire on the nearest clear
# track, and the M6 jogs at its ends stretch to reach it.
pitch = session.layer("M7").getPitch()
fixed = 0
left = []


def move_crossing(name, steps, crossing, unit_list):
    """Return the new x and steps of a crossing that meets a supply shape, or None"""
    bottom_end, top_end, inner = crossing
    x = bottom_end[0]
    nearby = nearby_shapes(x)
    crossing_shapes = [shape for index in sorted(inner) for shape in shapes(unit_list[index])
                       if shape[0] in layers]
    supply_clash = clash(name, crossing_shapes, nearby, supply_only=True)
    if supply_clash is None:
        return None
    own = [shape for shape in shapes(steps) if shape[0] in layers]
    for step in range(1, MAX_TRACKS + 1):
        for new_x in (x - step * pitch, x + step * pitch):
            candidate = moved(unit_list, crossing, new_x)
            if candidate is None or not manhattan(candidate):
                continue
            changed = [shape for shape in shapes(candidate) if shape[0] in layers and shape not in own]
            if clash(name, changed, nearby) is None:
                return x, new_x, candidate, supply_clash
    left.append((name, x, supply_clash))
    return None


for net, steps, crossed in crossings:
    name = net.getName()
    changed = False
    for tile in crossed:
        unit_list = units(steps)
        crossing = find_crossing(unit_list, tile)
        if crossing is None:
            continue
        result = move_crossing(name, steps, crossing, unit_list)
        if result is None:
            continue
        x, new_x, steps, supply_clash = result
        changed = True
        fixed += 1
        print(f"straps: {name} crossing moved from x = {session.to_microns(x):.3f} to "
              f"{session.to_microns(new_x):.3f} um, clear of {supply_clash}")
    if not changed:
        continue
    encode(net, steps)
    for column, entries in buckets.items():
        buckets[column] = [entry for entry in entries if entry[0] != name]
    for layer, box in shapes(steps):
        if layer in layers:
            for column in range(box[0] // BUCKET_NM, box[2] // BUCKET_NM + 1):
                buckets.setdefault(column, []).append((name, layer, box, False))

print(f"straps: {fixed} crossings moved, {len(left)} left on a strap")
for name, x, other in left:
    print(f"straps: {name} crossing at x = {session.to_microns(x):.3f} um left on {other}, "
          f"no clear track within {MAX_TRACKS} tracks")

# Write the database, the DEF and the parasitics again
if fixed:
    write_views(session, sys.argv[2])
