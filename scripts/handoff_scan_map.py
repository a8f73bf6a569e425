"""Hand-off scan chain and phase map"""

import csv
import hashlib
import importlib.util
import os
import re
import sys

from flow_db import ROOT

database, output = sys.argv[1:3]
tile_map_path = sys.argv[3] if len(sys.argv) > 3 else None
fields = ["chain", "position", "kind", "instance", "unit", "cell", "shift_clock", "shift_phase", "functional_clock",
          "inverted"]


def say(text):
    print(f"handoff_scan_map: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def unresolved(clock):
    return clock == "none" or clock.startswith("unknown")


# Trace the chains with the flow's own map script
# scan_map.py does its work when it is loaded, so it is run as a module with
# the null device for its map, and its rows are read from the module after.
say(f"tracing the chains of {database}")
sys.argv = [os.path.join(ROOT, "scripts", "scan_map.py"), database, os.devnull] + ([tile_map_path] if tile_map_path else [])
spec = importlib.util.spec_from_file_location("scan_map", sys.argv[0])
scan_map = importlib.util.module_from_spec(spec)
try:
    spec.loader.exec_module(scan_map)
except SystemExit as exit_status:
    if exit_status.code:
        # Name the elements without a shift clock when that is what stopped it
        for element in getattr(scan_map, "elements", []):
            if element["kind"] in ("register", "lockup") and unresolved(element["shift_clock"]):
                say(f"chain {scan_map.chain}: {element['kind']} {element['instance']} has no shift clock "
                    f"({element['shift_clock']})")
        stop(f"the chains of {database} cannot be mapped")
    raise
except Exception as error:
    stop(f"scan_map.py stopped on {database}: {error!r}")

block = scan_map.block
level = scan_map.level
tile_pattern = scan_map.tile_pattern

# Read the clocks that the level's constraints define, by the port or pin they sit on
# A Tcl variable in a name, such as $phase, matches a number in the object.
constraints = os.path.join(ROOT, "constraints", f"{level}.sdc")
with open(constraints) as handle:
    constraint_text = handle.read().replace("\\\n", " ")
clock_definitions = []
for line in constraint_text.splitlines():
    named = re.search(r"create_(?:generated_)?clock\s+-name\s+(\S+)", line)
    targets = re.findall(r"\[get_(?:pins|ports)\s+([^\]]+)\]", line)
    if named and targets:
        parts = re.split(r"\$(\w+)", targets[-1].strip("{} "))
        pattern = "".join(re.escape(part) if index % 2 == 0 else f"(?P<{part}>\\d+)" for index, part in enumerate(parts))
        clock_definitions.append((named.group(1), re.compile(pattern)))
clock_names = [re.compile(re.sub(r"\\\$(\w+)", r"\\d+", re.escape(name))) for name, _ in clock_definitions]
say(f"{len(clock_definitions)} clocks defined in {os.path.relpath(constraints, ROOT)}")


def clock_on(name):
    for clock, pattern in clock_definitions:
        found = pattern.fullmatch(name)
        if found:
            return re.sub(r"\$(\w+)", lambda variable: found.group(variable.group(1)), clock)
    return None


# Return the clock that reaches a clock pin in the functional mode
# The trace takes the clock multiplexers' functional inputs (A1 of their AO22),
# where scan_map.py takes the test inputs, and stops at a defined clock.
functional_clocks = {}


def functional_clock(iterm):
    net = iterm.getNet()
    if net is None:
        return "none"
    if net.getName() not in functional_clocks:
        functional_clocks[net.getName()] = trace_functional(net)
    return functional_clocks[net.getName()]


def trace_functional(net):
    for _ in range(256):
        if net is None:
            return "none"
        if net.getBTerms():
            port = net.getBTerms()[0].getName()
            return clock_on(port) or f"unknown:{port}"
        driver = scan_map.driver_of(net)
        if driver is None:
            return "none"
        inst = driver.getInst()
        defined = clock_on(f"{inst.getName()}/{driver.getMTerm().getName()}")
        if defined:
            return defined
        cell = scan_map.cell_of(inst)
        if cell.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif cell.startswith("AO22"):
            net = inst.findITerm("A1").getNet()
        elif re.match(r"(BUF|HB|INV|CKINV)", cell):
            net = inst.findITerm("A").getNet()
        else:
            return f"unknown:{inst.getName()}"
    return "none"


# Return the column whose clock multiplexer clocks a pin, or None for the shared logic's
# The trace follows the functional path back to the first multiplexer, so it
# does not rest on the test inputs that scan_map.py follows.
column_multiplexers = {}


def multiplexer_column(iterm):
    net = iterm.getNet()
    for _ in range(256):
        if net is None or net.getBTerms():
            return None
        if net.getName() in column_multiplexers:
            return column_multiplexers[net.getName()]
        driver = scan_map.driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        cell = scan_map.cell_of(inst)
        if cell.startswith("AO22"):
            found = re.search(r"u_clock_mux_column(\d+)", inst.getName())
            column_multiplexers[net.getName()] = found.group(1) if found else None
            return column_multiplexers[net.getName()]
        if cell.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|INV|CKINV)", cell):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


# Return the clock as the shift constraints name it, and its phase
# scan_map.py gives a port name where the trace ends on a port. Tiles take
# their phase from their column, so the tile's own map leaves the phase empty.
def shift_clock_and_phase(clock):
    if not unresolved(clock) and block.findBTerm(clock) is not None:
        clock = clock_on(clock) or f"unknown:{clock}"
    if level == "rdc_tile":
        return clock, ""
    phase = re.fullmatch(r"shift_phase(\d+)", clock)
    return clock, phase.group(1) if phase else ""


# Return the unit that holds an instance: its tile, else its top-level block, else the level itself
def unit_of(name):
    if "/" in name:
        return name.split("/")[0]
    return name.split(".")[0] if "." in name else level


# Describe every element of every chain
tile_clocks = {}
chains = {}
for row in scan_map.rows:
    element = {field: row.get(field, "") for field in ("chain", "position", "kind", "instance", "cell", "inverted")}
    if row["kind"] in ("register", "lockup"):
        element["unit"] = unit_of(row["instance"])
        element["shift_clock"], element["shift_phase"] = shift_clock_and_phase(row["shift_clock"])
        if "/" in row["instance"]:
            if element["unit"] not in tile_clocks:
                tile_clocks[element["unit"]] = functional_clock(block.findInst(element["unit"]).findITerm("clk"))
            element["functional_clock"] = tile_clocks[element["unit"]]
        else:
            element["functional_clock"] = functional_clock(block.findInst(row["instance"]).findITerm("CLK"))
    chains.setdefault(int(row["chain"]), []).append(element)


# Check one chain: its ports, every element's clocks and phase, and a lockup
# latch behind every register whose successor has another clock or phase
def check(chain, elements):
    if elements[0]["kind"] != "input" or elements[0]["instance"] != f"scan_in[{chain}]":
        stop(f"chain {chain} starts at {elements[0]['instance']}, not scan_in[{chain}]")
    if elements[-1]["kind"] != "output" or elements[-1]["instance"] != f"scan_out[{chain}]":
        stop(f"chain {chain} ends at {elements[-1]['instance']}, not scan_out[{chain}]")
    inside = elements[1:-1]
    for element in inside:
        for clock in ("shift_clock", "functional_clock"):
            if not any(name.fullmatch(element[clock]) for name in clock_names):
                stop(f"chain {chain}: {element['kind']} {element['instance']} has no {clock.replace('_', ' ')} "
                     f"({element[clock]})")
        if level != "rdc_tile":
            # A tile shifts on its column's phase, and so does a register on a column's clock
            tile = tile_pattern.fullmatch(element["unit"])
            if tile:
                expected = tile.group(2)
            else:
                expected = multiplexer_column(block.findInst(element["instance"]).findITerm("CLK")) or "0"
            if element["shift_phase"] != expected:
                stop(f"chain {chain}: {element['instance']} shifts on {element['shift_clock']}, "
                     f"not shift_phase{expected}")
    changes = 0
    for current, following in zip(inside, inside[1:]):
        moved = (current["shift_clock"], current["functional_clock"]) != \
            (following["shift_clock"], following["functional_clock"])
        if moved and current["kind"] == "register":
            stop(f"chain {chain}: no lockup latch between {current['instance']} ({current['shift_clock']}, "
                 f"{current['functional_clock']}) and {following['instance']} ({following['shift_clock']}, "
                 f"{following['functional_clock']})")
        changes += moved
    return changes


# Give each tile segment as one row that refers to the tile's own map
# The row's inverted flag is the inversion on the wire from the tile's
# scan_out to the next element, beyond what the tile's map gives its last element.
tile_map = scan_map.tile_map or {}
tile_positions = {}
for tile_chain, tile_rows in tile_map.items():
    for tile_row in tile_rows:
        if tile_row["kind"] in ("register", "lockup"):
            tile_positions[tile_row["instance"]] = (tile_chain, int(tile_row["position"]))


def reference(chain, segment):
    unit = segment[0]["unit"]
    first = segment[0]["instance"].split("/", 1)[1]
    tile_chain, position = tile_positions.get(first, (None, None))
    if position != 0:
        stop(f"chain {chain} enters {unit} at {first}, which does not start a chain of the tile's map")
    listed = [row for row in tile_map[tile_chain] if row["kind"] in ("register", "lockup")]
    names = [element["instance"].split("/", 1)[1] for element in segment]
    if names != [row["instance"] for row in listed] or \
            [element["inverted"] for element in segment[:-1]] != [int(row["inverted"]) for row in listed[:-1]]:
        stop(f"chain {chain} through {unit} differs from chain {tile_chain} of the tile's map")
    entry = tile_map[tile_chain][0]["instance"]
    if tile_map[tile_chain][0]["kind"] != "input":
        stop(f"chain {tile_chain} of the tile's map does not begin with its scan input")
    return dict(segment[0], kind="tile_chain", instance=entry, cell=block.findInst(unit).getMaster().getName(),
                inverted=segment[-1]["inverted"] ^ int(listed[-1]["inverted"]))


def compact(chain, elements):
    rows = []
    index = 0
    while index < len(elements):
        unit = elements[index].get("unit", "")
        end = index + 1
        if tile_pattern is not None and tile_pattern.fullmatch(unit):
            while end < len(elements) and elements[end].get("unit") == unit:
                end += 1
            rows.append(reference(chain, elements[index:end]))
        else:
            rows.append(elements[index])
        index = end
    return rows


# Check every chain and summarize it
summaries = []
written = []
for chain, elements in sorted(chains.items()):
    changes = check(chain, elements)
    registers = sum(1 for element in elements if element["kind"] == "register")
    latches = sum(1 for element in elements if element["kind"] == "lockup")
    phases = sorted({element["shift_phase"] for element in elements[1:-1]})
    polarity = sum(int(element["inverted"]) for element in elements) % 2
    summary = (f"chain {chain}: {elements[0]['instance']} to {elements[-1]['instance']}, {registers} registers, "
               f"{latches} lockup latch{'' if latches == 1 else 'es'}, "
               f"{'shift phases ' + ' '.join(phases) if phases != [''] else 'shift clock ' + elements[1]['shift_clock']}, "
               f"scan_out {'inverted' if polarity else 'true'}")
    summaries.append((summary, registers))
    say(f"{summary}, {changes} clock or phase changes, each behind a lockup latch")
    written += compact(chain, elements) if tile_map else elements

lengths = [registers for _, registers in summaries]
spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
say(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} registers, spread {spread:.2f}%")

# Write the map
with open(output, "w", newline="") as handle:
    handle.write(f"# scan chain and phase map of {block.getName()}, written by scripts/handoff_scan_map.py "
                 f"from {database}, sha256 {sha256(database)}\n")
    if tile_map:
        handle.write(f"# tile_chain rows stand for chains of the tile's map {os.path.basename(tile_map_path)}, "
                     f"sha256 {sha256(tile_map_path)}\n")
    for summary, _ in summaries:
        handle.write(f"# {summary}\n")
    writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore", lineterminator="\n")
    writer.writeheader()
    writer.writerows(written)
say(f"wrote {len(written)} rows, {os.path.getsize(output)} bytes, to {output}")
