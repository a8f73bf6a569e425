"""Scan chain stitching"""

import csv
import re
import sys

import odb
from flow_db import Session, fail

source, target = sys.argv[1:3]
session = Session(source)
block = session.block
level = session.setting("level")
flavour = session.setting("primary_vt")
core = block.getCoreArea()
row_height = block.getRows()[0].getSite().getHeight()

# Stripes of about ten rows keep each hop short without many turns.
stripe_height = 10 * row_height


def say(text):
    print(f"stitch_scan: {text}", flush=True)


def microns(value):
    return session.to_microns(value)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_centre(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def iterm_centre(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


# Return the ports that match a pattern, in bit order
def bus(pattern):
    found = [bterm for bterm in block.getBTerms() if re.fullmatch(pattern, bterm.getName())]
    return sorted(found, key=lambda bterm: int(re.search(r"(\d+)\]$", bterm.getName()).group(1)))


def master(cell):
    found = session.db.findMaster(f"{cell}_ASAP7_75t_{flavour}")
    if found is None:
        fail(f"no cell {cell} in flavour {flavour}")
    return found


def is_tie(inst):
    return inst.getMaster().getName().startswith("TIE")


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def sinks_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# Place a new cell near a point and leave it to the legalizer
def place_near(inst, x, y):
    width = inst.getMaster().getWidth()
    x = min(max(x - width // 2, core.xMin()), core.xMax() - width)
    y = core.yMin() + (y - core.yMin()) // row_height * row_height
    y = min(max(y, core.yMin()), core.yMax() - row_height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# Move an input pin to another net, and remember the old net for clean-up
abandoned = set()


def reconnect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        if old.getName() == net.getName():
            return
        iterm.disconnect()
        abandoned.add(old.getName())
    iterm.connect(net)


# Return the net on an output pin, making one if the pin is open
def output_net(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        iterm.connect(net)
    return net


# Return the net that carries a scan input port into the core
# A port already buffered keeps its buffer, otherwise one is added beside the pin.
def input_net(bterm, index):
    net = bterm.getNet()
    for iterm in sinks_of(net):
        if is_buffer(iterm.getInst()):
            return iterm.getInst().findITerm("Y").getNet()
    if sinks_of(net):
        fail(f"{bterm.getName()} already drives {sinks_of(net)[0].getInst().getName()}")
    buffer = odb.dbInst_create(block, master("BUFx2"), f"scan_input_buffer_{index}")
    buffer.findITerm("A").connect(net)
    buffered = odb.dbNet_create(block, f"scan_chain_input_{index}")
    buffer.findITerm("Y").connect(buffered)
    place_near(buffer, *pin_centre(bterm))
    return buffered


# Return the input pin that a scan output port takes its bit from
# The port's own buffer stays and loses the constant that synthesis gave it.
def output_pin(bterm, index):
    net = bterm.getNet()
    driver = driver_of(net)
    if driver is not None and is_buffer(driver.getInst()):
        return driver.getInst().findITerm("A")
    if driver is not None and not is_tie(driver.getInst()):
        fail(f"{bterm.getName()} is driven by {driver.getInst().getName()}, not a buffer or a tie")
    if driver is not None:
        odb.dbInst_destroy(driver.getInst())
    buffer = odb.dbInst_create(block, master("BUFx2"), f"scan_output_buffer_{index}")
    buffer.findITerm("Y").connect(net)
    place_near(buffer, *pin_centre(bterm))
    return buffer.findITerm("A")


# Order cells along a band in stripes, turning at each end
def serpentine(cells, stripes, upward, eastward):
    cells = sorted(cells, key=lambda inst: centre(inst)[1], reverse=not upward)
    ordered = []
    for stripe in range(stripes):
        first = len(cells) * stripe // stripes
        last = len(cells) * (stripe + 1) // stripes
        run = sorted(cells[first:last], key=lambda inst: centre(inst)[0], reverse=not eastward)
        ordered += run
        eastward = not eastward
    return ordered


# Return a stripe count for a band, odd when the chain must leave at the other end
def stripe_count(cells, odd):
    heights = [centre(inst)[1] for inst in cells]
    count = max(1, round((max(heights) - min(heights)) / stripe_height))
    if (count % 2 == 1) != odd:
        count += 1
    return count


# Split cells into bands from the top down, one for each chain, of the given sizes
def bands(cells, sizes):
    cells = sorted(cells, key=lambda inst: centre(inst)[1], reverse=True)
    groups = []
    start = 0
    for size in sizes:
        groups.append(cells[start:start + size])
        start += size
    return groups


# Return the register that a synchronizer's first stage feeds, through buffers and inverters
def second_stage(first):
    nets = [first.findITerm("QN").getNet()]
    found = []
    for _ in range(8):
        following = []
        for net in nets:
            for iterm in net.getITerms():
                inst = iterm.getInst()
                name = iterm.getMTerm().getName()
                if name == "D" and re.match(r"SDF[HL]x", inst.getMaster().getName()):
                    found.append(inst)
                elif name == "A" and re.match(r"(BUF|HB|INV)", inst.getMaster().getName()):
                    following.append(inst.findITerm("Y").getNet())
        nets = [net for net in following if net is not None]
    if len(found) != 1:
        fail(f"synchronizer register {first.getName()} feeds {len(found)} registers, not one")
    return found[0]


# Keep each synchronizer's second stage right behind its first
# A chain must never end on a first stage, since its output would then reach a
# port or another domain without the second stage in between.
def keep_synchronizers(segments):
    where = {}
    for chain, segment in enumerate(segments):
        for position, inst in enumerate(segment):
            where[inst.getName()] = (chain, position)
    moved = 0
    for segment in [list(segment) for segment in segments]:
        for first in segment:
            if "first_stage" not in first.getName():
                continue
            partner = second_stage(first).getName()
            chain, position = where[first.getName()]
            members = segments[chain]
            if position == len(members) - 1:
                members[position - 1], members[position] = members[position], members[position - 1]
                where[members[position].getName()] = (chain, position)
                position -= 1
                where[first.getName()] = (chain, position)
            other_chain, other_position = where[partner]
            if (other_chain, other_position) == (chain, position + 1):
                continue
            follower = members[position + 1]
            members[position + 1] = segments[other_chain][other_position]
            segments[other_chain][other_position] = follower
            where[partner] = (chain, position + 1)
            where[follower.getName()] = (other_chain, other_position)
            moved += 1
            say(f"{partner} moved behind synchronizer register {first.getName()}")
    return moved


# Return the net at the root of a register's clock, above its gates and buffers
def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None or net.getBTerms():
            return net
        driver = driver_of(net)
        if driver is None:
            return net
        cell = driver.getInst().getMaster().getName()
        if cell.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB)", cell):
            net = driver.getInst().findITerm("A").getNet()
        else:
            return net
    fail(f"the clock of {inst.getName()} does not reach a root")


# Add a lockup latch on a clock root behind a net, returning its output
def lockup(net, clock, name, near):
    latch = odb.dbInst_create(block, master("DLLx1"), name)
    reconnect(latch.findITerm("D"), net)
    latch.findITerm("CLK").connect(clock)
    latched = odb.dbNet_create(block, f"{name}_q")
    latch.findITerm("Q").connect(latched)
    place_near(latch, *centre(near))
    return latched


# Link a run of scan flip-flops, returning the net of the last output and its clock root
# Where the run passes from one clock root to another, a lockup latch on the
# first root holds the bit for half a cycle, since the two trees need not match.
latches = []


def link(flops, entry, name):
    net = entry
    root = None
    for inst in flops:
        own = clock_root(inst)
        if root is not None and own.getName() != root.getName():
            net = lockup(net, root, f"scan_lockup_latch_{name}_{len(latches)}", previous)
            latches.append((previous.getName(), root.getName(), own.getName()))
        reconnect(inst.findITerm("SI"), net)
        net = output_net(inst.findITerm("QN"), f"{name}_{inst.getName()}")
        root = own
        previous = inst
    return net, root, previous


# Return the Manhattan length of a path through points
def path_length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


# Remove constants and port buffers left without loads
def clean_up():
    removed = 0
    pending = set(abandoned)
    while pending:
        net = block.findNet(pending.pop())
        if net is None or sinks_of(net) or net.getBTerms():
            continue
        for iterm in list(net.getITerms()):
            inst = iterm.getInst()
            if is_tie(inst) or is_buffer(inst):
                if is_buffer(inst):
                    upstream = inst.findITerm("A").getNet()
                    if upstream is not None:
                        pending.add(upstream.getName())
                odb.dbInst_destroy(inst)
                removed += 1
        if not net.getITerms():
            odb.dbNet_destroy(net)
    return removed


scan_inputs = bus(session.setting("scan_input_ports"))
scan_outputs = bus(session.setting("scan_output_ports"))
chains = int(session.number("scan_chains"))
if len(scan_inputs) != chains or len(scan_outputs) != chains:
    fail(f"{len(scan_inputs)} scan inputs and {len(scan_outputs)} scan outputs, expected {chains}")

# Collect the scan flip-flops
excluded = session.setting("scan_exclude")
flops = [inst for inst in block.getInsts() if re.match(r"SDF[HL]x", inst.getMaster().getName())]
if excluded and any(re.search(excluded, inst.getName()) for inst in flops):
    fail("an excluded register has a scan flip-flop")
if not flops or any(not inst.isPlaced() for inst in flops):
    fail("the scan flip-flops are not placed")
say(f"{len(flops)} scan flip-flops, {chains} chains")

lengths = []
wire = []
if level == "rdc_tile":
    # Match bands to the scan inputs from the top down and split the flip-flops evenly
    clock_net = block.findBTerm("clk").getNet()
    order = sorted(range(chains), key=lambda chain: pin_centre(scan_inputs[chain])[1], reverse=True)
    sizes = [len(flops) // chains + (1 if rank < len(flops) % chains else 0) for rank in range(chains)]
    groups = dict(zip(order, bands(flops, sizes)))

    for chain in range(chains):
        entry_point = pin_centre(scan_inputs[chain])
        exit_point = pin_centre(scan_outputs[chain])
        band = groups[chain]

        # Enter at the stripe nearest the pin and leave at the east end
        upward = sum(centre(inst)[1] for inst in band) / len(band) > entry_point[1]
        ordered = serpentine(band, stripe_count(band, odd=True), upward, eastward=True)

        # Link the band from the input port to the lockup latch
        last, _, _ = link(ordered, input_net(scan_inputs[chain], chain), "scan_link")
        latch = odb.dbInst_create(block, master("DLLx1"), f"scan_lockup_latch_{chain}")
        reconnect(latch.findITerm("D"), last)
        latch.findITerm("CLK").connect(clock_net)
        latched = odb.dbNet_create(block, f"scan_lockup_{chain}")
        latch.findITerm("Q").connect(latched)
        reconnect(output_pin(scan_outputs[chain], chain), latched)
        place_near(latch, exit_point[0], exit_point[1])

        points = [entry_point] + [centre(inst) for inst in ordered] + [exit_point]
        lengths.append(len(ordered))
        wire.append(path_length(points))
        polarity = "inverted" if len(ordered) % 2 else "true"
        say(f"chain {chain}: {len(ordered)} flip-flops, all with inverting outputs, so scan_out is {polarity}, "
            f"band {microns(centre(band[-1])[1]):.1f} to {microns(centre(band[0])[1]):.1f} um, "
            f"about {microns(wire[-1]):.0f} um of wire, lockup latch {latch.getName()} on {clock_net.getName()}")
else:
    # Read the tile chain lengths from the tile map
    if len(sys.argv) < 4:
        fail("the cluster needs the tile's scan map as a third argument")
    tile_lengths = {}
    with open(sys.argv[3]) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            if row["kind"] == "register":
                tile_lengths[int(row["chain"])] = tile_lengths.get(int(row["chain"]), 0) + 1
    tile_chains = len(tile_lengths)
    say(f"tile chain lengths {[tile_lengths[chain] for chain in range(tile_chains)]} from {sys.argv[3]}")

    # Find the register that drives each scan output
    # It takes the row's last tile chain beside the pin and ends the chain.
    def exit_register(bterm):
        net = bterm.getNet()
        for _ in range(16):
            driver = driver_of(net)
            if driver is None:
                break
            inst = driver.getInst()
            if re.match(r"SDF[HL]x", inst.getMaster().getName()):
                return inst
            if not re.match(r"(BUF|HB|INV)", inst.getMaster().getName()):
                break
            net = inst.findITerm("A").getNet()
        fail(f"{bterm.getName()} is not driven by a register")

    exits = [exit_register(bterm) for bterm in scan_outputs]
    exit_names = {inst.getName() for inst in exits}
    flops = [inst for inst in flops if inst.getName() not in exit_names]

    tile_pattern = re.compile(session.setting("tile_name_pattern"))
    tiles = {}
    for inst in block.getInsts():
        match = tile_pattern.fullmatch(inst.getName())
        if match:
            tiles[tuple(int(group) for group in match.groups())] = inst
    columns = 1 + max(column for _, column in tiles)
    tile_rows = 1 + max(row for row, _ in tiles)
    if len(tiles) != tile_rows * columns or chains != tile_rows * tile_chains:
        fail(f"{len(tiles)} tiles for {chains} chains of {tile_chains} tile chains each")

    # Return the driving pin of a net, through buffers
    def trace_back(net):
        for _ in range(16):
            driver = driver_of(net)
            if driver is None or not is_buffer(driver.getInst()):
                return (driver.getInst().getName(), driver.getMTerm().getName()) if driver else None
            net = driver.getInst().findITerm("A").getNet()
        return None

    def clock_root_of_pin(iterm):
        net = iterm.getNet()
        while driver_of(net) is not None and is_buffer(driver_of(net).getInst()):
            net = driver_of(net).getInst().findITerm("A").getNet()
        return net

    # The roots on the functional clock: the column multiplexers and the shared one
    functional_roots = {clock_root_of_pin(tile.findITerm("clk")).getName() for tile in tiles.values()}
    functional_roots.add(clock_root(exits[0]).getName())
    say(f"functional clock roots {sorted(functional_roots)}")

    # Take each stream port's link side out of the shared flip-flops
    # The link side of stream port c runs on column c's clock, so in shift it
    # is on column c's phase. Each lower chain passes a share of it on its way
    # into tile (lower,c), behind the lockup latch of the tile before, which
    # holds the old bit until that phase rises.
    lower_row = min(range(tile_rows), key=lambda row: tiles[(row, 0)].getBBox().yMin())
    column_roots = [clock_root_of_pin(tiles[(lower_row, column)].findITerm("clk")).getName() for column in range(columns)]
    link_flops = [[] for _ in range(columns)]
    shared_flops = []
    for inst in flops:
        root = clock_root(inst).getName()
        if root in column_roots:
            link_flops[column_roots.index(root)].append(inst)
        else:
            shared_flops.append(inst)
    flops = shared_flops
    if any("first_stage" in inst.getName() for column_flops in link_flops for inst in column_flops):
        fail("a synchronizer register runs on a column clock")

    # Split each column's link side into one piece for each lower chain, west to east
    lower_chains = sorted(range(lower_row * tile_chains, (lower_row + 1) * tile_chains),
                          key=lambda chain: iterm_centre(tiles[(lower_row, 0)].findITerm(f"scan_in[{chain % tile_chains}]"))[1],
                          reverse=True)
    link_pieces = {}
    for column in range(columns):
        ordered = sorted(link_flops[column], key=lambda inst: centre(inst)[0])
        for rank, chain in enumerate(lower_chains):
            first = len(ordered) * rank // len(lower_chains)
            last = len(ordered) * (rank + 1) // len(lower_chains)
            link_pieces[(chain, column)] = ordered[first:last]
        say(f"column {column}: {len(ordered)} link-side flip-flops of its stream port on {column_roots[column]}")

    # Size the shared segments so that every chain has the same length
    through_tiles = [columns * tile_lengths[chain % tile_chains] + 1 +
                     sum(len(link_pieces.get((chain, column), [])) for column in range(columns)) for chain in range(chains)]
    total = len(flops) + sum(through_tiles)
    sizes = [total // chains - through for through in through_tiles]
    for chain in range(len(flops) - sum(sizes)):
        sizes[chain] += 1
    if min(sizes) < 1:
        fail(f"the shared logic has too few flip-flops to balance the chains: {sizes}")

    # Give the top bands to the chains whose first tile pin is highest
    def first_tile_pin(chain):
        row, tile_chain = divmod(chain, tile_chains)
        return iterm_centre(tiles[(row, 0)].findITerm(f"scan_in[{tile_chain}]"))

    order = sorted(range(chains), key=lambda chain: first_tile_pin(chain)[1], reverse=True)
    groups = dict(zip(order, bands(flops, [sizes[chain] for chain in order])))

    # Run each band from the end nearer its input pin to the west end, toward column 0
    segments = []
    for chain in range(chains):
        band = groups[chain]
        entry_point = pin_centre(scan_inputs[chain])
        middle = (min(centre(inst)[0] for inst in band) + max(centre(inst)[0] for inst in band)) // 2
        from_east = entry_point[0] > middle
        upward = sum(centre(inst)[1] for inst in band) / len(band) > entry_point[1]
        segments.append(serpentine(band, stripe_count(band, odd=from_east), upward, eastward=not from_east))
    moved = keep_synchronizers(segments)
    say(f"{moved} synchronizer second stages moved behind their first stages")

    for chain in range(chains):
        row, tile_chain = divmod(chain, tile_chains)
        segment = segments[chain]
        entry_point = pin_centre(scan_inputs[chain])
        net, root, last = link(segment, input_net(scan_inputs[chain], chain), f"scan_link_{chain}")
        points = [entry_point] + [centre(inst) for inst in segment]

        # Latch the segment's end unless it is on the tiles' functional clock
        first_tile = tiles[(row, 0)]
        column_root = clock_root_of_pin(first_tile.findITerm("clk"))
        if root.getName() not in functional_roots:
            net = lockup(net, root, f"scan_lockup_latch_{chain}_end", last)
            latches.append((last.getName(), root.getName(), column_root.getName()))

        # Pass through the tiles of the row, west to east, each lower tile behind its link-side piece
        for column in range(columns):
            piece = link_pieces.get((chain, column), [])
            if piece:
                ordered = serpentine(piece, 2, upward=True, eastward=True)
                net, piece_root, _ = link(ordered, net, f"scan_link_{chain}_port_{column}")
                if piece_root.getName() != column_roots[column]:
                    fail(f"chain {chain}: the link-side piece of column {column} ends on {piece_root.getName()}")
                points += [centre(inst) for inst in ordered]
            tile = tiles[(row, column)]
            reconnect(tile.findITerm(f"scan_in[{tile_chain}]"), net)
            net = output_net(tile.findITerm(f"scan_out[{tile_chain}]"), f"scan_tile_{row}_{column}_out_{tile_chain}")
            points += [iterm_centre(tile.findITerm(f"scan_in[{tile_chain}]")),
                       iterm_centre(tile.findITerm(f"scan_out[{tile_chain}]"))]
        # End on the output register, whose data input already takes the last tile's bit
        final = exits[chain]
        if trace_back(final.findITerm("D").getNet()) != trace_back(net):
            fail(f"{final.getName()} does not take tile ({row},{columns - 1}) chain {tile_chain}")
        reconnect(final.findITerm("SI"), net)
        points += [centre(final), pin_centre(scan_outputs[chain])]

        lengths.append(len(segment) + through_tiles[chain])
        wire.append(path_length(points))
        linked = [len(link_pieces.get((chain, column), [])) for column in range(columns)]
        say(f"chain {chain}: {len(segment)} shared flip-flops on shift_phase0, then tile chain {tile_chain} of "
            f"tiles ({row},0) to ({row},{columns - 1}) with {linked} link-side flip-flops ahead of them, "
            f"{lengths[-1]} in all, about {microns(wire[-1]):.0f} um of wire")

for launch, first, second in latches:
    say(f"lockup latch behind {launch}, from clock root {first} to {second}")
say(f"{len(latches)} lockup latches where a chain changes clock root")

# Take the constants and their buffers off the old scan nets
removed = clean_up()
say(f"{removed} tie cells and buffers removed with the constant scan nets")

# Check the balance
spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
say(f"chain lengths {min(lengths)} to {max(lengths)}, spread {spread:.2f}%, "
    f"{microns(sum(wire)):.0f} um of chain wire in all")
if spread > session.number("chain_balance_pct"):
    fail(f"chains differ by {spread:.2f}%")

# Legalize the new cells and join them to the supplies
session.design.evalTclString("detailed_placement")
session.design.evalTclString("check_placement")
session.design.evalTclString("global_connect")
for inst in block.getInsts():
    if inst.getName().startswith("scan_lockup_latch_"):
        x, y = inst.getLocation()
        say(f"{inst.getName()} at ({microns(x):.3f}, {microns(y):.3f}) um")
session.write(target)
say(f"wrote {target}")
