# =============================================================================
# grid_taps.py  Supply pins and north band straps from a database
# =============================================================================

# The result goes to stdout as one line behind "TAPS ", because OpenROAD
# prints its banner there too

import json
import os
import sys

import odb

path = os.environ.get("GRID_TAP_DB", "")
if not os.path.isfile(path):
    print(f"TAPS_ERROR no database at '{path}'")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, path)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    print(f"TAPS_ERROR {path} holds no block")
    sys.exit(1)
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def microns(box):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


result = {"die": microns(die), "core": microns(core), "pins": [], "band": []}

# Supply pins
for net_name in ("VDD", "VSS"):
    bterm = block.findBTerm(net_name)
    if bterm is None:
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            result["pins"].append({"net": net_name, "layer": box.getTechLayer().getName(), "box": microns(box)})

# Band straps
# A Metal5 strap that spans half the core or more belongs to the band, since
# the straps of a macro grid span one macro column only.
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != "Metal5":
                continue
            if box.getDX() >= 0.5 * core.dx():
                result["band"].append({"net": net_name, "box": microns(box)})

print("TAPS " + json.dumps(result))
