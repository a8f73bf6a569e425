"""Placement regions of the shared logic"""

import collections
import re
import sys

import odb
from flow_db import Session, fail

source, target = sys.argv[1:3]
session = Session(source)
block = session.block
core = block.getCoreArea()
site = session.to_dbu(0.054)
row = session.to_dbu(0.27)

# Find the tile columns and the strip below the lower row
tiles = [inst for inst in block.getInsts() if inst.getMaster().getName() == session.setting("tile_master")]
if not tiles:
    fail("no tile instances found")
columns = sorted({(inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in tiles})
halo = session.to_dbu(session.numbers("macro_row_halo")[1])
strip_bottom = core.yMin()
strip_top = min(inst.getBBox().yMin() for inst in tiles) - halo
print(f"place_regions: {len(columns)} tile columns over a strip from {session.to_microns(strip_bottom):.2f} "
      f"to {session.to_microns(strip_top):.2f} um")


def snap_x(x):
    return core.xMin() + round((x - core.xMin()) / site) * site


def setting_dict(name):
    keys = session.design.evalTclString(f"dict keys ${{::{name}}}").split()
    return {key: session.design.evalTclString(f"dict get ${{::{name}}} {key}") for key in keys}


# Split the strip at the middle of each channel
edges = [core.xMin()]
for (left_min, left_max), (right_min, right_max) in zip(columns, columns[1:]):
    edges.append(snap_x((left_max + right_min) // 2))
edges.append(core.xMax())

# Build the cell graph
# Clock cells of the RTL are left to the clock tree stage, and nets wider
# than the fanout limit (resets, scan enable, broadcast settings) would
# join unrelated units, so the search does not follow them.
excluded = re.compile(session.setting("region_exclude"))
sequential = re.compile(session.setting("region_register_masters"))
fanout_limit = int(session.number("region_fanout_limit"))
cells = []
position = {}
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if inst.getMaster().isBlock() or inst.isFixed() or excluded.match(name):
        continue
    position[inst.getId()] = len(cells)
    cells.append(inst)
names = [inst.getName().replace("\\", "") for inst in cells]
register = [bool(sequential.match(inst.getMaster().getName())) for inst in cells]
fanin = [[] for _ in cells]
fanout = [[] for _ in cells]
readers_of = [[] for _ in cells]
nets = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        index = position.get(iterm.getInst().getId())
        if index is None:
            continue
        if iterm.isOutputSignal():
            driver = index
        elif iterm.isInputSignal():
            loads.append(index)
    if driver is not None:
        readers_of[driver] = loads
    members = loads + ([driver] if driver is not None else [])
    if len(members) < 2 or net.getITermCount() + net.getBTermCount() > fanout_limit:
        continue
    nets.append(members)
    if driver is not None:
        fanout[driver].extend(loads)
        for load in loads:
            fanin[load].append(driver)
print(f"place_regions: {len(cells)} cells and {len(nets)} nets of at most {fanout_limit} pins")

# Label the registers of each unit by their names
# The netlist is flat, so a unit's output registers carry the names of the
# top-level nets they drive, and the settings list those names too.
patterns = []
for unit, unit_patterns in setting_dict("region_units").items():
    for pattern in unit_patterns.split():
        patterns.append((unit, re.compile(pattern)))
column_unit = next(unit for unit, _ in patterns if "COLUMN" in unit)
stream_units = [column_unit.replace("COLUMN", str(column)) for column in range(len(columns))]
label = [None] * len(cells)
for index, name in enumerate(names):
    for unit, pattern in patterns:
        match = pattern.match(name)
        if match:
            label[index] = unit.replace("COLUMN", match.group(1)) if match.groups() else unit
            break


# Return the units of the first labelled cells in a register's output cone
# The cone is followed through nets of any width, since a shared register
# reaches its readers through a buffer tree.
def readers(index):
    votes = collections.Counter()
    seen = {index}
    frontier = [index]
    while frontier and not votes:
        step = []
        for cell in frontier:
            for load in readers_of[cell]:
                if load in seen:
                    continue
                seen.add(load)
                if label[load] is not None:
                    votes[label[load]] += 1
                elif not register[load]:
                    step.append(load)
        frontier = step
    return votes


# Hand shared registers named after one stream port to the memory core
# Flattening names a register after one of the nets it drives, so the
# coalescer's gather answer register, which every port reads, carries the
# name of port 0's input.
default_unit = session.setting("region_default_unit")
shared = [index for index, unit in enumerate(label) if unit in stream_units and register[index]
          and any(other != unit and other in stream_units for other in readers(index))]
for index in shared:
    label[index] = default_unit
named = [unit is not None for unit in label]
print(f"place_regions: {sum(named)} cells labelled by name, {len(shared)} of them shared by the stream ports")



# Return the unit with most votes, or the default unit on a tie
# Logic that several ports share (arbiters, write data selection) belongs
# to the memory core.
def plurality(votes):
    ranked = votes.most_common(2)
    if len(ranked) > 1 and ranked[0][1] == ranked[1][1]:
        return default_unit
    return ranked[0][0]


# Give each unnamed register the unit of the registers that read it
changed = True
while changed:
    changed = False
    for index in range(len(cells)):
        if label[index] is not None or not register[index]:
            continue
        votes = readers(index)
        if votes:
            label[index] = plurality(votes)
            changed = True
print(f"place_regions: {sum(1 for index, unit in enumerate(label) if unit and register[index] and not named[index])} "
      f"unnamed registers labelled by their readers")

# Put the registers that drive one tile column's pins under that column
# The cone is followed through logic (the output inverters) to the tiles.
tile_pattern = re.compile(session.setting("tile_name_pattern"))
under_tiles = 0
for index in range(len(cells)):
    if label[index] is not None or not register[index]:
        continue
    reached = set()
    seen = {index}
    frontier = [index]
    while frontier:
        step = []
        for cell in frontier:
            for iterm in cells[cell].getITerms():
                net = iterm.getNet()
                if not iterm.isOutputSignal() or net is None:
                    continue
                if net.getBTerms():
                    reached.add("port")
                for load in net.getITerms():
                    other = position.get(load.getInst().getId())
                    if other is None:
                        match = tile_pattern.fullmatch(load.getInst().getName())
                        reached.add(match.group(2) if match else "other")
                    elif other == index:
                        continue
                    elif register[other]:
                        reached.add("register")
                    elif other not in seen:
                        seen.add(other)
                        step.append(other)
        frontier = step
    if len(reached) == 1 and reached <= {str(column) for column in range(len(columns))}:
        label[index] = stream_units[int(reached.pop())]
        under_tiles += 1
print(f"place_regions: {under_tiles} unnamed registers that drive one tile column labelled with its stream port")


# Spread the units level by level through the graph
# A cell reached by several units in one step takes the plurality of them.
def spread(neighbours, passable):
    frontier = [index for index, unit in enumerate(label) if unit is not None]
    added = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if label[other] is None and passable(other):
                    votes[other][label[cell]] += 1
        frontier = list(votes)
        for other in frontier:
            label[other] = plurality(votes[other])
        added += len(frontier)
    return added


# Give logic the unit of the registers that drive it
# Logic after a register mostly selects or combines that unit's data, and
# following it from the driving side keeps wide selections (the gather
# answer taken from the coalescer's 4,096-bit line store) with the data
# they reduce. Taken from the reading side instead, the split nets doubled.
driven = spread(fanout, lambda other: not register[other])
print(f"place_regions: {driven} cells labelled by the registers that drive them")
rest = spread(fanout, lambda other: True) + spread(fanin, lambda other: True)
print(f"place_regions: {rest} more cells labelled through their nets")
left = [index for index, unit in enumerate(label) if unit is None]
for index in left:
    label[index] = default_unit
print(f"place_regions: {len(left)} cells left to the {default_unit} unit")

# Move logic cells to the unit that cuts fewest nets
# A cell moves where more of its nets would lie within one unit than are
# split by the move, counting each net once per unit it touches.
nets_of = [[] for _ in cells]
units_on = []
for number, members in enumerate(nets):
    units_on.append(collections.Counter(label[member] for member in members))
    for member in members:
        nets_of[member].append(number)


def cost():
    return sum(len(counter) - 1 for counter in units_on)


before = cost()
moved = 0
for attempt in range(8):
    moves = 0
    for index in range(len(cells)):
        if named[index] or register[index] or not nets_of[index]:
            continue
        here = label[index]
        alone = sum(1 for number in nets_of[index] if units_on[number][here] == 1)
        present = collections.Counter()
        for number in nets_of[index]:
            for unit in units_on[number]:
                if unit != here:
                    present[unit] += 1
        best, best_gain = None, 0
        for unit, count in present.items():
            gain = alone - (len(nets_of[index]) - count)
            if gain > best_gain:
                best, best_gain = unit, gain
        if best is None:
            continue
        for number in nets_of[index]:
            units_on[number][here] -= 1
            if not units_on[number][here]:
                del units_on[number][here]
            units_on[number][best] += 1
        label[index] = best
        moves += 1
    moved += moves
    if not moves:
        break
print(f"place_regions: {moved} logic cells moved, nets split between units {before} to {cost()}")

# Sum the padded cell area of each unit
# The global placer counts each cell with its padding, so the regions are
# sized on that area at the strip's own fill, leaving the rest of the
# target density for routability inflation.
padding = 2 * int(session.number("cell_padding")) * site * row
area = collections.Counter()
members = collections.defaultdict(list)
for index, unit in enumerate(label):
    master = cells[index].getMaster()
    area[unit] += master.getWidth() * master.getHeight() + padding
    members[unit].append(cells[index])
band_units = [unit for unit in area if unit not in stream_units]
for unit in stream_units + band_units:
    if not area[unit]:
        fail(f"no cells found for {unit}")
width = core.xMax() - core.xMin()
height = strip_top - strip_bottom
fill = sum(area.values()) / (width * height)
print(f"place_regions: {session.to_microns(session.to_microns(sum(area.values()))):.0f} um2 of padded cells "
      f"fill the strip to {100 * fill:.1f}%")

# Derive the boxes
# The memory core, the AXI4-Lite side and the loader share a band along the
# south edge, whose height holds their share of the cells. Each of the
# other units stands at the edge beside the memory core's pins, on the side
# of its own pins, in a box no taller than it is wide. The memory core takes
# the rest of the band, and each stream port its tile column above the band.
band_top = strip_bottom + round(sum(area[unit] for unit in band_units) / fill / width / row) * row
# A unit with a fill factor below 1 gets a box that much emptier than the
# strip's fill, and the memory core takes the rest of the band, a little fuller.
unit_fill = {unit: float(factor) for unit, factor in setting_dict("region_unit_fill").items()}
for unit in unit_fill:
    if unit not in band_units or unit == default_unit:
        fail(f"region_unit_fill names {unit}, which is not a band unit beside the memory core")
pins = {}
for unit, pattern in setting_dict("region_pins").items():
    spans = [box for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())
             for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not spans:
        fail(f"no pins found for {unit}")
    pins[unit] = (min(box.xMin() for box in spans), max(box.xMax() for box in spans))
for unit in band_units:
    if unit not in pins:
        fail(f"no pins are set for {unit}")
main = default_unit
boxes = {unit: [] for unit in area}
west, east = pins[main]
for unit in sorted(band_units, key=lambda unit: abs(sum(pins[unit]) - sum(pins[main]))):
    if unit == main:
        continue
    need = area[unit] / fill / unit_fill.get(unit, 1.0)
    top = min(band_top, strip_bottom + int(need ** 0.5 / row + 1) * row)
    span = int(need / (top - strip_bottom) / site + 1) * site
    if sum(pins[unit]) < sum(pins[main]):
        box = (snap_x(west) - span, strip_bottom, snap_x(west), top)
        west = box[0]
    else:
        box = (snap_x(east), strip_bottom, snap_x(east) + span, top)
        east = box[2]
    boxes[unit].append(box)
free = core.xMin()
for x_min, _, x_max, top in sorted(box for unit in band_units if unit != main for box in boxes[unit]):
    if x_min > free:
        boxes[main].append((free, strip_bottom, x_min, band_top))
    if top < band_top:
        boxes[main].append((x_min, top, x_max, band_top))
    free = x_max
if free < core.xMax():
    boxes[main].append((free, strip_bottom, core.xMax(), band_top))
for column, unit in enumerate(stream_units):
    boxes[unit].append((edges[column], band_top, edges[column + 1], strip_top))

# Check that every region has room for inflation
fill_limit = session.number("region_fill_limit")
for unit, unit_boxes in boxes.items():
    box_area = sum((x_max - x_min) * (y_max - y_min) for x_min, y_min, x_max, y_max in unit_boxes)
    if any(x_min < core.xMin() or x_max > core.xMax() for x_min, _, x_max, _ in unit_boxes):
        fail(f"the {unit} region leaves the core")
    if not box_area or area[unit] / box_area > fill_limit:
        fail(f"the {unit} region is too full")

# Lift the soft blockages over the channels and margins
# The global placer counts every blockage in the core against each
# region's free area, so small regions read a negative density and the
# placer diverges (GPL-0304). The regions now keep the strip's logic in
# the strip, and the legalizer never read the soft blockages.
lifted = 0
for blockage in list(block.getBlockages()):
    if blockage.isSoft():
        odb.dbBlockage_destroy(blockage)
        lifted += 1
print(f"place_regions: {lifted} soft blockages lifted")

# Create the regions, each with a group of its members
# The global placer places a group's cells in its region only.
for group in list(block.getGroups()):
    odb.dbGroup_destroy(group)
for region in list(block.getRegions()):
    odb.dbRegion_destroy(region)
for unit in sorted(boxes):
    region = odb.dbRegion_create(block, f"region_{unit}")
    region.setRegionType("INCLUSIVE")
    for box in boxes[unit]:
        odb.dbBox_create(region, *box)
    group = odb.dbGroup_create(region, f"group_{unit}")
    for inst in members[unit]:
        region.addInst(inst)
        group.addInst(inst)
    box_area = sum((x_max - x_min) * (y_max - y_min) for x_min, y_min, x_max, y_max in boxes[unit])
    outline = ", ".join(f"({session.to_microns(x_min):.1f} {session.to_microns(y_min):.1f} "
                        f"{session.to_microns(x_max):.1f} {session.to_microns(y_max):.1f})"
                        for x_min, y_min, x_max, y_max in boxes[unit])
    print(f"place_regions: {unit:8s} {len(members[unit]):6d} cells, "
          f"{session.to_microns(session.to_microns(area[unit])):7.1f} um2 padded, "
          f"{100.0 * area[unit] / box_area:4.1f}% of {outline} um")

session.write(target)
