"""Placement region boxes"""

import os
import sys

import odb


def fail(text):
    print(f"region_boxes: FAIL {text}")
    sys.exit(1)


source, target = sys.argv[1:3]
if not os.path.isfile(source):
    fail(f"no database {source}")

# Read the floorplan
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# List each region's boxes by unit, in um
# Global placement removes the regions, so only the floorplan database holds them.
lines = []
units = set()
for region in block.getRegions():
    unit = region.getName().removeprefix("region_")
    units.add(unit)
    for box in region.getBoundaries():
        corners = [box.xMin(), box.yMin(), box.xMax(), box.yMax()]
        lines.append(unit + "".join(f" {value / dbu:.3f}" for value in corners))
if not lines:
    fail(f"{source} holds no placement regions")

# Write the boxes
with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"region_boxes: {len(lines)} boxes of {len(units)} regions written to {target}")
