#!/usr/bin/env python3
"""Scan shift simulation on a stitched netlist"""

import argparse
import csv
import math
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_DIR = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
LIBERTY_GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120"}
FLAVOURS = ["LVT", "RVT", "SLVT"]

# Extra cycles beyond the longest chain, so every register holds a pattern bit
MARGIN = 8

# Shift cycle timing in test_clk edges, 10 ns apart
# shift_phaseN rises at edge N and any other clock at edge 0, each high for two
# edges. The testbench changes scan_in between shift cycles and strobes 3 ns
# after the fourth test_clk rise (cluster) or 10 ns after the clk rise (tile).
EDGES = 4
HIGH = 2
INPUT_EDGE = -0.5
STROBE = {"rdc_cluster": 3.3, "rdc_tile": 1.0}

started = time.time()


def say(text):
    print(f"run_scan: {text}", flush=True)


def finish(passed, text):
    say(f"{'PASS' if passed else 'FAIL'} {text} ({time.time() - started:.0f} s)")
    sys.exit(0 if passed else 1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-25:]), end="")
        finish(False, f"{command[0]} stopped with exit code {result.returncode}, see {log}")


# Return the Verilog name of an instance as OpenDB spells it
def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else f"\\{plain} "


# Write a netlist from a database, leaving out cells that have no signal pins
def write_netlist(database, netlist, level, work):
    script = os.path.join(work, f"write_{level}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\n"
                     "set physical {}\n"
                     "foreach lib [[ord::get_db] getLibs] {\n"
                     "  foreach master [$lib getMasters] {\n"
                     "    set signals 0\n"
                     "    foreach mterm [$master getMTerms] {\n"
                     "      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }\n"
                     "    }\n"
                     "    if {$signals == 0} { lappend physical [$master getName] }\n"
                     "  }\n"
                     "}\n"
                     f"write_verilog -remove_cells $physical {netlist}\n")
    say(f"writing {netlist} from {database}")
    run(["openroad", "-no_init", "-exit", script], os.path.join(work, f"write_{level}.log"))


# Build the cell models from the kit's Liberty, once per work folder
def cell_models(work):
    models = os.path.join(work, "asap7_cells.v")
    if os.path.exists(models):
        return models
    files = []
    for flavour in FLAVOURS:
        for group, stamp in LIBERTY_GROUPS.items():
            files.append(f"{LIB_DIR}/asap7sc7p5t_{group}_{flavour}_SS_nldm_{stamp}.lib.gz")
        files.append(f"{LIB_DIR}/asap7sc7p5t_SEQ_{flavour}_SS_nldm_220123.lib")
    commands = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in files)
    say(f"building cell models from {len(files)} Liberty files")
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {models}.new"], os.path.join(work, "models.log"))
    os.rename(f"{models}.new", models)
    return models


# Read the map into chains of rows
def read_map(path):
    chains = {}
    with open(path) as handle:
        for row in csv.DictReader(line for line in handle if not line.startswith("#")):
            chains.setdefault(int(row["chain"]), []).append(row)
    return [chains[chain] for chain in sorted(chains)]


# Return the edge at which a shift clock rises
def rise(clock):
    match = re.fullmatch(r"shift_phase(\d)", clock)
    return int(match.group(1)) if match else 0


# Follow the bit down a chain, giving each element's depth in shift cycles from
# scan_in and the edge at which its output takes the bit
def chain_timing(rows):
    depth = 0
    edge = INPUT_EDGE
    first = True
    timing = []
    for row in rows:
        if row["kind"] == "register":
            hop = math.floor((edge - rise(row["shift_clock"])) / EDGES) + 1
            if hop < 1 and not first:
                finish(False, f"chain {row['chain']} position {row['position']} ({row['instance']}) takes its bit "
                              f"in the shift cycle that launched it, a phase crossing without a lockup latch")
            depth += hop
            edge = rise(row["shift_clock"])
            first = False
        elif row["kind"] == "lockup":
            # A bit that reaches a closed latch waits for its clock's falling
            # edge. Behind shift_phase3 that comes after the next shift_phase0
            # rise, so the latch then holds the bit for a whole shift cycle.
            since_rise = (edge - rise(row["shift_clock"])) % EDGES
            if since_rise < HIGH:
                edge += HIGH - since_rise
        timing.append((depth, edge))
    return timing


# Return how many shift cycles old the bit is that an element shows at the strobe
def age_at_strobe(level, depth, edge):
    return depth - math.floor((STROBE[level] - edge) / EDGES)


# Return the ports of a netlist's module, in order, with their directions and widths
def module_ports(netlist, module):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if re.match(rf"module {re.escape(module)}\b", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
                if match:
                    width = int(match.group(3)) - int(match.group(4)) + 1 if match.group(2) else 1
                    ports.append((match.group(5), match.group(1), width))
    if not ports:
        finish(False, f"no module {module} in {netlist}")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rdc_tile", "rdc_cluster"])
    parser.add_argument("map")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--database")
    source.add_argument("--netlist")
    tile = parser.add_mutually_exclusive_group()
    tile.add_argument("--tile-database")
    tile.add_argument("--tile-netlist")
    parser.add_argument("--work", default=None)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--probe-every", type=int, default=1,
                        help="probe every Nth register of a chain, and always its first and last")
    arguments = parser.parse_args()
    level = arguments.level
    cluster = level == "rdc_cluster"
    work = os.path.abspath(arguments.work or f"/var/cache/rdc/work/scan/sim_{level}")
    os.makedirs(work, exist_ok=True)
    say(f"{level} in {work}")

    # Netlists
    netlists = []
    if cluster:
        if arguments.tile_netlist:
            netlists.append(os.path.abspath(arguments.tile_netlist))
        elif arguments.tile_database:
            netlists.append(os.path.join(work, "rdc_tile.v"))
            write_netlist(os.path.abspath(arguments.tile_database), netlists[-1], "rdc_tile", work)
        else:
            finish(False, "the cluster needs the tile's netlist or database")
    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
    else:
        netlist = os.path.join(work, f"{level}.v")
        write_netlist(os.path.abspath(arguments.database), netlist, level, work)
    netlists.append(netlist)

    # Models for every cell in the netlists
    models = [cell_models(work), f"{ROOT}/tb/models/fakeram7_256x32.sv", f"{ROOT}/tb/models/ICGx1_ASAP7_75t_R.sv"]
    models += [os.path.join(f"{ROOT}/tests/scan/models", name) for name in sorted(os.listdir(f"{ROOT}/tests/scan/models"))]
    defined = set()
    for path in models + netlists:
        with open(path) as handle:
            defined.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    used = set()
    for path in netlists:
        with open(path) as handle:
            used.update(re.findall(r"^\s+(\w+)\s+\S+\s+\(", handle.read(), re.M))
    missing = sorted(used - defined)
    if missing:
        finish(False, f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

    # Chains from the map
    chains = read_map(arguments.map)
    lengths = [sum(1 for row in rows if row["kind"] == "register") for rows in chains]
    say(f"map {arguments.map}: {len(chains)} chains, {min(lengths)} to {max(lengths)} registers")
    ports = module_ports(netlist, level)
    port_widths = {name: width for name, _, width in ports}
    if port_widths.get("scan_in") != len(chains) or port_widths.get("scan_out") != len(chains):
        finish(False, f"the map has {len(chains)} chains and {level} has {port_widths.get('scan_in')} scan inputs")

    # Depth of every chain, up to the element that drives scan_out
    timings = [chain_timing(rows) for rows in chains]
    latencies = []
    for rows, timing in zip(chains, timings):
        last = max(position for position, row in enumerate(rows) if row["kind"] in ("register", "lockup"))
        latencies.append(age_at_strobe(level, *timing[last]))
    say(f"shift depth {min(latencies)} to {max(latencies)} cycles from scan_in to scan_out")

    # Pattern and the expected register states
    # Each register is probed on its output pin; a scan flip-flop inverts, a latch does not.
    fill = max(latencies) + MARGIN
    cycles = fill + max(latencies) + MARGIN
    generator = random.Random(arguments.seed)
    pattern = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
    probes = []
    parities = []
    for chain, rows in enumerate(chains):
        parity = 0
        index = 0
        for row, (depth, edge) in zip(rows, timings[chain]):
            inverted = int(row["inverted"])
            if row["kind"] == "register":
                inverting_cell = 1 if re.match(r"SDF", row["cell"]) else 0
                bit = pattern[fill - 1 - age_at_strobe(level, depth, edge)][chain] ^ parity ^ inverting_cell
                if index % arguments.probe_every == 0 or index == lengths[chain] - 1:
                    probes.append((chain, index, row["instance"], bit))
                index += 1
            parity ^= inverted
        parities.append(parity)
    with open(os.path.join(work, "pattern.mem"), "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(os.path.join(work, "probe.mem"), "w") as handle:
        handle.write("".join(f"{bit}\n" for _, _, _, bit in probes))

    # Sizes, the device and its probes
    with open(os.path.join(work, "scan_sizes.svh"), "w") as handle:
        handle.write(f"localparam bit CLUSTER = 1'b{int(cluster)};\n"
                     f"localparam int CHAINS = {len(chains)};\n"
                     f"localparam int PROBES = {len(probes)};\n"
                     f"localparam int FILL_CYCLES = {fill};\n"
                     f"localparam int CYCLES = {cycles};\n"
                     f"localparam int LATENCY [CHAINS] = '{{{', '.join(str(latency) for latency in latencies)}}};\n"
                     f"localparam bit PARITY [CHAINS] = '{{{', '.join(str(parity) for parity in parities)}}};\n")
    driven = {"clk": "clk", "reset": "reset", "test_clk": "test_clk", "test_mode": "test_mode", "rst_n": "rst_n",
              "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}
    connections = []
    for name, direction, width in ports:
        if name in driven:
            connections.append(f"    .{name}({driven[name]})")
        elif direction == "input":
            connections.append(f"    .{name}({width}'d0)")
        else:
            connections.append(f"    .{name}()")
    with open(os.path.join(work, "scan_device.svh"), "w") as handle:
        handle.write(f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n\n")
        for index, (_, _, instance, _) in enumerate(probes):
            path = ".".join(verilog_name(part) for part in instance.split("/"))
            pin = "QN"
            handle.write(f"  assign probe[{index}] = dut.{path}.{pin};\n")

    # Build
    binary = os.path.join(work, "obj", "rdc_scan_tb")
    sources = models + netlists + [f"{ROOT}/tests/scan/rdc_scan_tb.sv"]
    say(f"building with Verilator: {len(netlists)} netlists, {len(probes)} register probes")
    build_start = time.time()
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique", "-O1", "-j", "4", "--build-jobs", "4",
         "-CFLAGS", "-O1", "-I" + work, "--top-module", "rdc_scan_tb", "--Mdir", os.path.join(work, "obj"),
         "-o", "rdc_scan_tb"] + sources, os.path.join(work, "build.log"))
    say(f"built in {time.time() - build_start:.0f} s")

    # Run from a random start of every register
    log = os.path.join(work, "simulation.log")
    say(f"shifting {cycles} cycles through {len(chains)} chains")
    with open(log, "w") as handle:
        process = subprocess.Popen([binary, f"+data={work}", "+verilator+rand+reset+2",
                                    f"+verilator+seed+{arguments.seed}"], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if re.match(r"(shifted|chain|registers|mismatch|SCAN|%Error)", line):
                match = re.match(r"mismatch register (\d+)", line)
                if match:
                    chain, index, instance, _ = probes[int(match.group(1))]
                    line = f"{line.rstrip()} (chain {chain} position {index}, {instance})\n"
                print(f"  {line}", end="", flush=True)
        process.wait()

    with open(log) as handle:
        text = handle.read()
    if process.returncode != 0 or "SCAN PASS" not in text and "SCAN FAIL" not in text:
        finish(False, f"{level}: the simulation ended without a result, see {log}")
    checked = sum(int(count) for count in re.findall(r"(\d+) bits checked", text))
    finish("SCAN PASS" in text, f"{level}: {len(chains)} chains, {checked} bits at scan_out and "
                                f"{len(probes)} registers checked")


main()
