# =============================================================================
# grid_taps.py  Supply pins, straps and vias from a database
# =============================================================================

# The summary goes to stdout as one line behind "TAPS ", because OpenROAD
# prints its banner there too. The shapes go to the file in GRID_SHAPES.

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


def rectangle(box):
    return f"{box.xMin()}\t{box.yMin()}\t{box.xMax()}\t{box.yMax()}"


result = {"die": microns(die), "core": microns(core), "dbu": dbu, "pins": [], "band": []}
rows = []

# Supply pins
# The ir check turns every pin into a plain wire before it solves, so a pin
# box is a wire shape of the grid.
for net_name in ("VDD", "VSS"):
    bterm = block.findBTerm(net_name)
    if bterm is None:
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            result["pins"].append({"net": net_name, "layer": box.getTechLayer().getName(), "box": microns(box)})
            rows.append(f"wire\t{net_name}\t{box.getTechLayer().getName()}\t{rectangle(box)}\tpin")

# Special wires and their vias
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        print(f"TAPS_ERROR {path} has no net {net_name}")
        sys.exit(1)
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                layer = box.getTechLayer().getName()
                rows.append(f"wire\t{net_name}\t{layer}\t{rectangle(box)}\tstrap")

                # A Metal5 strap that spans half the core or more belongs to
                # the band, since a macro grid strap spans one macro column
                if layer == "Metal5" and box.getDX() >= 0.5 * core.dx():
                    result["band"].append({"net": net_name, "box": microns(box)})
                continue

            via = box.getTechVia() or box.getBlockVia()
            x, y = box.getViaXY()
            cuts = {}
            metals = {}
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                placed = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                if layer.getType() == "CUT":
                    cuts.setdefault(layer.getName(), []).append(placed)
                else:
                    metals[layer.getName()] = placed
            bottom = via.getBottomLayer().getName()
            top = via.getTopLayer().getName()
            if len(cuts) != 1 or bottom not in metals or top not in metals:
                print(f"TAPS_ERROR via {via.getName()} at ({x}, {y}) has no single cut layer between two metals")
                sys.exit(1)
            (cut_layer, boxes), = cuts.items()
            cut_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) / len(boxes)
            sides = [box[2] - box[0] for box in boxes] + [box[3] - box[1] for box in boxes]
            low = "\t".join(str(value) for value in metals[bottom])
            high = "\t".join(str(value) for value in metals[top])
            rows.append(f"via\t{net_name}\t{cut_layer}\t{bottom}\t{top}\t{low}\t{high}\t{len(boxes)}\t{cut_area}"
                        f"\t{min(sides)}\t{max(sides)}\t{via.getName()}")

# Cell and macro supply pins
for net_name in ("VDD", "VSS"):
    for iterm in block.findNet(net_name).getITerms():
        for layer, box in iterm.getGeometries():
            if layer is not None and layer.getType() == "ROUTING":
                instance = iterm.getInst()
                kind = "macro" if instance.getMaster().isBlock() else "cell"
                rows.append(f"wire\t{net_name}\t{layer.getName()}\t{rectangle(box)}\t{kind}\t{instance.getName()}")

shapes = os.environ.get("GRID_SHAPES")
if shapes:
    with open(shapes, "w") as handle:
        handle.write(f"dbu\t{dbu}\n")
        handle.write("\n".join(rows) + "\n")
    result["shapes"] = len(rows)

print("TAPS " + json.dumps(result))
