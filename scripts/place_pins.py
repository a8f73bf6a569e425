"""Port placement"""

import re
import sys

import odb
from flow_db import Session, fail

source, target = sys.argv[1:3]
session = Session(source)
block = session.block
die = block.getDieArea()
tech = session.db.getTech()

pitch = session.to_dbu(session.number("pin_pitch"))
pin_depth = session.to_dbu(session.number("pin_depth"))
edge_layers = session.dict_setting("edge_layers")
placed = set()


# Return the port names in index order, bus bits by bit
def ports(pattern):
    regex = re.compile(pattern)
    found = [bterm for bterm in block.getBTerms() if regex.fullmatch(bterm.getName())]

    def key(bterm):
        name = bterm.getName()
        match = re.match(r"(.*)\[(\d+)\]$", name)
        return (match.group(1), int(match.group(2))) if match else (name, -1)

    return sorted(found, key=key)


# Return the track position nearest a point along an edge
def on_track(layer, edge, position):
    grid = block.findTrackGrid(layer)
    if edge in ("west", "east"):
        origins = grid.getGridY()
    else:
        origins = grid.getGridX()
    return min(origins, key=lambda origin: abs(origin - position))


# Place one port on an edge, centred at a position along it
def place(bterm, edge, position):
    layer = tech.findLayer(edge_layers[edge])
    half = layer.getWidth() // 2
    position = on_track(layer, edge, position)
    if bterm.getBPins():
        fail(f"{bterm.getName()} is placed twice")
    pin = odb.dbBPin_create(bterm)
    if edge == "west":
        box = (die.xMin(), position - half, die.xMin() + pin_depth, position + half)
    elif edge == "east":
        box = (die.xMax() - pin_depth, position - half, die.xMax(), position + half)
    elif edge == "south":
        box = (position - half, die.yMin(), position + half, die.yMin() + pin_depth)
    else:
        box = (position - half, die.yMax() - pin_depth, position + half, die.yMax())
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")
    placed.add(bterm.getName())
    return position


# Place a list of ports on an edge, from a start point onward
def place_row(bterms, edge, start, step):
    position = start
    for bterm in bterms:
        place(bterm, edge, position)
        position += step
    return position


# Pair each switch port input with the output that meets its peer
# Slot k of a port holds the same signal as slot k of the opposite port, with
# the directions swapped, so links between tiles cross the channels straight.
def link_slots(prefix, inputs_first):
    slots = []
    for bterm in ports(rf"{prefix}_\w+_in(\[\d+\])?"):
        partner = block.findBTerm(re.sub(r"_in(\[\d+\])?$", r"_out\1", bterm.getName()))
        if partner is None:
            fail(f"{bterm.getName()} has no output partner")
        slots.extend([bterm, partner] if inputs_first else [partner, bterm])
    return slots


# Place the tile's ports
def place_tile_pins():
    die_width = die.xMax() - die.xMin()
    die_height = die.yMax() - die.yMin()

    # Place the switch ports at the middle of their edges
    for edge, opposite, inputs_first in (("west", "east", True), ("south", "north", True)):
        for side, first in ((edge, inputs_first), (opposite, not inputs_first)):
            prefix = session.dict_setting("link_prefixes")[side]
            slots = link_slots(prefix, first)
            span = (len(slots) - 1) * pitch
            middle = die.yMin() + die_height // 2 if side in ("west", "east") else die.xMin() + die_width // 2
            place_row(slots, side, middle - span // 2, pitch)
            print(f"place_pins: {len(slots)} {prefix} pins on the {side} edge, "
                  f"{session.to_microns(middle - span // 2):.3f} to {session.to_microns(middle + span // 2):.3f} um")

    # Place the clock, reset, configuration and scan enable beside the south port
    south_slots = len(link_slots(session.dict_setting("link_prefixes")["south"], True))
    start = die.xMin() + die_width // 2 + (south_slots - 1) * pitch // 2 + session.to_dbu(session.number("group_gap"))
    south_group = []
    for pattern in session.words("south_ports"):
        south_group.extend(ports(pattern))
    end = place_row(south_group, "south", start, pitch)
    print(f"place_pins: {len(south_group)} control pins on the south edge, "
          f"{session.to_microns(start):.3f} to {session.to_microns(end - pitch):.3f} um")

    # Place scan inputs on the west edge and scan outputs on the east edge at equal heights
    # They go just below the switch ports, since the upper SRAM pair closes the edge above them.
    west_slots = len(link_slots(session.dict_setting("link_prefixes")["west"], True))
    start = die.yMin() + die_height // 2 - (west_slots - 1) * pitch // 2 - session.to_dbu(session.number("group_gap"))
    for edge, pattern in (("west", session.setting("scan_input_ports")), ("east", session.setting("scan_output_ports"))):
        group = ports(pattern)
        place_row(group, edge, start, -pitch)
        print(f"place_pins: {len(group)} scan pins on the {edge} edge from {session.to_microns(start):.3f} um")


# Place the cluster's ports
def place_cluster_pins():
    pattern = re.compile(session.setting("tile_name_pattern"))
    tiles = {}
    for inst in block.getInsts():
        match = pattern.search(inst.getName())
        if match:
            tiles[tuple(int(group) for group in match.groups())] = inst

    # Put each link pin straight across the margin from the tile pin it serves
    def serve(inst, tile_prefix, prefix, edge):
        master = inst.getMaster()
        x, y = inst.getLocation()
        group = ports(rf"{prefix}_\w+(\[\d+\])?")
        for bterm in group:
            mterm = master.findMTerm(tile_prefix + bterm.getName()[len(prefix):])
            if mterm is None:
                fail(f"{bterm.getName()} has no tile pin to face")
            box = mterm.getBBox()
            if edge in ("west", "east"):
                place(bterm, edge, y + (box.yMin() + box.yMax()) // 2)
            else:
                place(bterm, edge, x + (box.xMin() + box.xMax()) // 2)
        print(f"place_pins: {len(group)} {prefix} pins on the {edge} edge")

    for column in range(4):
        serve(tiles[(1, column)], "north", f"link_north{column}", "north")
    for row in range(2):
        serve(tiles[(row, 0)], "west", f"link_west{row}", "west")
        serve(tiles[(row, 3)], "east", f"link_east{row}", "east")

    # Put the clock at the middle of the south edge with the AXI4 master around it
    middle = (die.xMin() + die.xMax()) // 2
    gap = session.to_dbu(session.number("group_gap"))
    place(block.findBTerm("clk"), "south", middle)
    axi = ports(r"m_axi_\w+(\[\d+\])?")
    axi_pitch = session.to_dbu(session.number("axi_pin_pitch"))
    half = len(axi) // 2
    west_end = place_row(list(reversed(axi[:half])), "south", middle - gap, -axi_pitch)
    east_end = place_row(axi[half:], "south", middle + gap, axi_pitch)
    print(f"place_pins: {len(axi)} AXI4 pins on the south edge at a {session.to_microns(axi_pitch):.3f} um pitch, "
          f"{session.to_microns(west_end + axi_pitch):.3f} to {session.to_microns(east_end - axi_pitch):.3f} um")
    west_end += axi_pitch - pitch
    east_end += pitch - axi_pitch

    # Put the AXI4-Lite slave east of it, and the test and reset pins west
    lite = ports(r"s_axil_\w+(\[\d+\])?")
    place_row(lite, "south", east_end + gap, pitch)
    print(f"place_pins: {len(lite)} AXI4-Lite pins on the south edge")
    test = []
    for pattern in session.words("south_test_ports"):
        test.extend(ports(pattern))
    place_row(test, "south", west_end - gap, -pitch)
    print(f"place_pins: {len(test)} test and reset pins on the south edge")


if session.setting("level") == "rdc_tile":
    place_tile_pins()
else:
    place_cluster_pins()

# Check that every port is placed
missing = [bterm.getName() for bterm in block.getBTerms() if bterm.getName() not in placed
           and bterm.getSigType() not in ("POWER", "GROUND")]
if missing:
    fail(f"{len(missing)} ports have no place, for example {missing[:5]}")
session.write(target)
