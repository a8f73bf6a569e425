"""Macro placement"""

import re
import sys

import odb
from flow_db import Session, fail

source, target = sys.argv[1:3]
session = Session(source)
block = session.block
core = block.getCoreArea()
die = block.getDieArea()


# Place each bank of SRAMs as a mirrored pair in its corner of the tile
def place_srams():
    sram_master = session.setting("sram_master")
    name_pattern = re.compile(session.setting("sram_name_pattern"))
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != sram_master:
            continue
        match = name_pattern.search(inst.getName())
        if not match:
            fail(f"{inst.getName()} has no bank and buffer in its name")
        bank, buffer = (int(group) for group in match.groups())
        srams[(bank, buffer)] = inst
    bank_corners = session.dict_setting("bank_corners")
    if len(srams) != 2 * len(bank_corners):
        fail(f"found {len(srams)} SRAMs, expected {2 * len(bank_corners)}")

    master = next(iter(srams.values())).getMaster()
    width = master.getWidth()
    height = master.getHeight()
    channel = session.to_dbu(session.number("sram_channel"))
    site_width = session.to_dbu(0.054)
    m4_pitch = session.to_dbu(0.048)
    m4_offset = session.to_dbu(0.012)
    pin_offset = session.to_dbu(0.060)
    row_height = session.to_dbu(0.27)

    # Return whether an upright or flipped SRAM at this height has its pins on M4 tracks
    def on_track(y, flipped):
        first_pin = y + (height - pin_offset if flipped else pin_offset)
        return (first_pin - m4_offset) % m4_pitch == 0

    # Return the SRAM's lower edge nearest a core edge, on a row boundary with its pins on tracks
    def edge_row(south):
        for rows in range(16):
            if south:
                y = core.yMin() + rows * row_height
            else:
                y = core.yMax() - rows * row_height - height
            if on_track(y, not south):
                return y
        fail("no row boundary puts the SRAM pins on M4 tracks")

    def snap_x(x):
        return core.xMin() + (x - core.xMin()) // site_width * site_width


    # Place each bank as a mirrored pair in its corner
    # Buffer 0 is the outer SRAM with its pins turned inward, buffer 1 the inner
    # one, so both pin edges face the channel between them. In the upper corners
    # both are flipped so that the address and clock pins sit nearest the centre.
    pair_width = 2 * width + channel
    for bank, corner in sorted((int(key), value) for key, value in bank_corners.items()):
        south = corner.startswith("south")
        west = corner.endswith("west")
        left_x = snap_x(core.xMin()) if west else snap_x(core.xMax() - pair_width)
        if left_x < core.xMin():
            left_x += site_width
        right_x = left_x + width + channel
        y = edge_row(south)
        left_orient, right_orient = ("MY", "R0") if south else ("R180", "MX")
        left, right = (srams[(bank, 0)], srams[(bank, 1)]) if west else (srams[(bank, 1)], srams[(bank, 0)])
        for inst, x, orient in ((left, left_x, left_orient), (right, right_x, right_orient)):
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            box = inst.getBBox()
            print(f"place_macros: bank {bank} {inst.getName()} {orient} at "
                  f"({session.to_microns(box.xMin()):.3f}, {session.to_microns(box.yMin()):.3f})")


# Place the tiles in two rows of four under the north margin, all upright
# Everything below the lower row is the strip of shared logic.
def place_tiles():
    pattern = re.compile(session.setting("tile_name_pattern"))
    tiles = {}
    for inst in block.getInsts():
        match = pattern.search(inst.getName())
        if inst.getMaster().getName() == session.setting("tile_master") and match:
            tiles[tuple(int(group) for group in match.groups())] = inst
    if len(tiles) != 8:
        fail(f"found {len(tiles)} tiles, expected 8")
    master = next(iter(tiles.values())).getMaster()
    width = master.getWidth()
    height = master.getHeight()
    channel = session.to_dbu(session.number("tile_channel"))
    margin = session.to_dbu(session.number("edge_margin"))

    # Tiles sit on the M4 and M5 tracks, so their pins land on cluster tracks,
    # and on the site and row grid, so that the rows around them are cut whole.
    # That takes steps of 0.432 um across and 2.16 um up.
    step_x = session.to_dbu(0.432)
    step_y = session.to_dbu(2.16)
    for (row, column), inst in sorted(tiles.items()):
        x = round((die.xMin() + margin + column * (width + channel)) / step_x) * step_x
        y = round((die.yMax() - margin - (2 - row) * height - (1 - row) * channel) / step_y) * step_y
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        print(f"place_macros: tile ({row},{column}) {inst.getName()} at "
              f"({session.to_microns(x):.3f}, {session.to_microns(y):.3f})")

    # Keep logic out of the channels and margins
    # Soft blockages let repeaters and clock buffers in, and nothing else.
    boxes = [inst.getBBox() for inst in tiles.values()]
    low = min(box.yMin() for box in boxes)
    left = min(box.xMin() for box in boxes)
    right = max(box.xMax() for box in boxes)
    top = max(box.yMax() for box in boxes)
    xs = sorted({box.xMin() for box in boxes} | {box.xMax() for box in boxes})
    ys = sorted({box.yMin() for box in boxes} | {box.yMax() for box in boxes})
    areas = [(core.xMin(), low, left, core.yMax()), (right, low, core.xMax(), core.yMax()),
             (left, top, right, core.yMax())]
    areas += [(xs[index], low, xs[index + 1], top) for index in range(1, len(xs) - 1, 2)]
    areas += [(left, ys[index], right, ys[index + 1]) for index in range(1, len(ys) - 1, 2)]
    for area in areas:
        if area[2] > area[0] and area[3] > area[1]:
            blockage = odb.dbBlockage_create(block, *area)
            blockage.setSoft()
    print(f"place_macros: {len(areas)} soft blockages over channels and margins")


if session.setting("level") == "rdc_tile":
    place_srams()
else:
    place_tiles()
session.write(target)
