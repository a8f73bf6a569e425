"""Placed tile with a turned SRAM and a misplaced pin"""

import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from flow_db import Session  # noqa: E402

source, target = sys.argv[1:3]
session = Session(source)
block = session.block

# Turn bank 0 buffer 0 so that its pins face the core edge
for inst in block.getInsts():
    if inst.getName().endswith("u_bank0_buffer0.u_macro"):
        x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        print(f"floorplan_bad: turned {inst.getName()} to R0")

# Move one north port pin to the east edge
bterm = block.findBTerm("north_vec_valid_in")
pin = bterm.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
die = block.getDieArea()
half = layer.getWidth() // 2
middle = (die.yMin() + die.yMax()) // 2
odb.dbBPin_destroy(pin)
pin = odb.dbBPin_create(bterm)
odb.dbBox_create(pin, session.layer("M4"), die.xMax() - session.to_dbu(0.24), middle - half - session.to_dbu(30),
                 die.xMax(), middle + half - session.to_dbu(30))
pin.setPlacementStatus("FIRM")
print("floorplan_bad: moved north_vec_valid_in to the east edge")
session.write(target)
