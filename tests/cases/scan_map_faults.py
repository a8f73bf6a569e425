"""Open scan chain or unclocked scan register"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "scripts"))
from flow_db import Session, fail  # noqa: E402

source, target, fault = sys.argv[1:4]
session = Session(source)
block = session.block


# Return a chain's scan flip-flops from its input, traced back from its output port
def chain_flops(index):
    flops = []
    net = block.findBTerm(f"scan_out[{index}]").getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("SDF"):
            flops.append(inst)
            net = inst.findITerm("SI").getNet()
        elif inst.findITerm("D") is not None:
            net = inst.findITerm("D").getNet()
        else:
            net = inst.findITerm("A").getNet()
    return flops[::-1]


# Open the scan input of register 100 of chain 2, take the clock off register 200 of chain 5,
# or clock register 100 of cluster chain 0, a shared one, from tile (0,2)'s clock
if fault == "open":
    register = chain_flops(2)[100]
    register.findITerm("SI").disconnect()
    print(f"scan_map_faults: scan input of {register.getName()} (chain 2) left open")
elif fault == "unclocked":
    register = chain_flops(5)[200]
    register.findITerm("CLK").disconnect()
    print(f"scan_map_faults: clock pin of {register.getName()} (chain 5) left open")
elif fault == "phase":
    # Walk the cluster chain from its input, since it passes through tiles further on
    net = block.findBTerm("scan_in[0]").getNet()
    walked = []
    while len(walked) <= 100:
        sinks = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() in ("SI", "A", "D")]
        scan = [iterm for iterm in sinks if iterm.getMTerm().getName() == "SI"]
        inst = (scan or sinks)[0].getInst()
        if inst.getMaster().getName().startswith("SDF"):
            walked.append(inst)
            net = inst.findITerm("QN").getNet()
        else:
            net = inst.findITerm("Y" if inst.findITerm("Y") else "Q").getNet()
    register = walked[100]
    column_net = block.findInst("u_tile_0_2").findITerm("clk").getNet()
    register.findITerm("CLK").disconnect()
    register.findITerm("CLK").connect(column_net)
    print(f"scan_map_faults: {register.getName()} (chain 0) clocked from {column_net.getName()}")
else:
    fail(f"unknown fault {fault}, give open, unclocked or phase")
session.write(target)
