import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("database")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
tech = database.getTech()
unit = block.getDbUnitsPerMicron()
grid = tech.getManufacturingGrid()
failures = []


def um(value):
    return value / unit


def check(condition, text):
    print(f"{'pass' if condition else 'FAIL'} {text}")
    if not condition:
        failures.append(text)


# the abstract
library = odb.read_lef(database, arguments.lef)
if library is None or library.findMaster(block.getName()) is None:
    sys.exit(f"{arguments.lef} holds no macro {block.getName()}")
master = library.findMaster(block.getName())
obstructions, pins = {}, {}
for box in master.getObstructions():
    obstructions.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for mterm in master.getMTerms():
    for mpin in mterm.getMPins():
        for box in mpin.getGeometry():
            pins.setdefault(box.getTechLayer().getName(), []).append(
                (mterm.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
print(f"info {sum(map(len, obstructions.values()))} obstruction and {sum(map(len, pins.values()))} pin rectangles "
      f"on {sorted(set(obstructions) | set(pins))}")
check(obstructions and pins, "the abstract has obstructions and pins")

# pll keep-out, by the floorplan's own rule
die = block.getDieArea()
side = int(round(um(die.dx()) / 5 * unit / grid)) * grid
keepout = (die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax())
print(f"info keep-out {um(keepout[0]):.3f} {um(keepout[1]):.3f} {um(keepout[2]):.3f} {um(keepout[3]):.3f}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


inside = [f"{layer} obstruction" for layer, boxes in obstructions.items() for box in boxes if overlaps(box, keepout)]
inside += [f"{layer} pin {name}" for layer, entries in pins.items() for name, box in entries if overlaps(box, keepout)]
check(not inside, f"no obstruction or pin in the keep-out ({len(inside)} found{': ' + ', '.join(inside[:4]) if inside else ''})")

# each pin free of obstructions and on the die edge, so that it is reached from outside
covered = [f"{name} on {layer}" for layer, entries in pins.items() for name, box in entries
           if any(overlaps(box, other) for other in obstructions.get(layer, []))]
check(not covered, f"no pin under an obstruction ({len(covered)} found{': ' + ', '.join(covered[:4]) if covered else ''})")
edge_pins = {name for entries in pins.values() for name, box in entries
             if box[0] == die.xMin() or box[1] == die.yMin() or box[2] == die.xMax() or box[3] == die.yMax()}
names = {name for entries in pins.values() for name, _ in entries}
check(edge_pins == names, f"every pin reaches the die edge ({len(names - edge_pins)} not)")

# the database's pins are in the abstract, which adds the wires of each pin's own
# net beside it
database_pins = {(term.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for term in block.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()}
abstract_pins = {(name, layer, *box) for layer, entries in pins.items() for name, box in entries}
check(database_pins <= abstract_pins and {entry[0] for entry in database_pins} == names,
      f"the database's {len(database_pins)} pin shapes are among the abstract's {len(abstract_pins)}")

# every shape of the database under an obstruction or pin of its layer
cover = {layer: boxes + [box for _, box in pins.get(layer, [])] for layer, boxes in obstructions.items()}
for layer, entries in pins.items():
    cover.setdefault(layer, []).extend(box for _, box in entries)


def uncovered(box, layer):
    pieces = [box]
    for other in cover.get(layer, []):
        if not pieces:
            break
        if other[0] <= box[0] and other[1] <= box[1] and other[2] >= box[2] and other[3] >= box[3]:
            return False
        remaining = []
        for piece in pieces:
            if not overlaps(piece, other):
                remaining.append(piece)
                continue
            # the parts of the piece outside the other rectangle
            if piece[0] < other[0]:
                remaining.append((piece[0], piece[1], other[0], piece[3]))
            if piece[2] > other[2]:
                remaining.append((other[2], piece[1], piece[2], piece[3]))
            low, high = max(piece[0], other[0]), min(piece[2], other[2])
            if piece[1] < other[1]:
                remaining.append((low, piece[1], high, other[1]))
            if piece[3] > other[3]:
                remaining.append((low, other[3], high, piece[3]))
        pieces = remaining
    return bool(pieces)


counts, outside, clearances = {}, {}, {}


def judge(kind, name, layer, box):
    counts[kind] = counts.get(kind, 0) + 1

    # clearance along the keep-out's west and south sides
    west, south = clearances.setdefault(layer, [None, None])
    if box[3] > keepout[1] and (west is None or keepout[0] - box[2] < west):
        clearances[layer][0] = keepout[0] - box[2]
    if box[2] > keepout[0] and (south is None or keepout[1] - box[3] < south):
        clearances[layer][1] = keepout[1] - box[3]
    if uncovered(box, layer):
        outside.setdefault(kind, []).append(f"{name} on {layer} at ({um(box[0]):.3f}, {um(box[1]):.3f})")


def judge_metal(kind, name, shape):
    layer = shape.getTechLayer()
    judge(kind, name, layer.getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))


# a via by its metal shapes; the abstract, like the stock one, has no cut layers
def judge_via(kind, name, via, x, y):
    for part in via.getBoxes():
        layer = part.getTechLayer()
        if layer.getType() == "ROUTING":
            judge(kind, name, layer.getName(), (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))


# cells on each layer that their master draws, the wells for core cells
for inst in block.getInsts():
    if not inst.isPlaced():
        failures.append(f"{inst.getName()} is not placed")
        continue
    cell = inst.getMaster()
    layers = {box.getTechLayer().getName() for mterm in cell.getMTerms() for mpin in mterm.getMPins()
              for box in mpin.getGeometry() if box.getTechLayer() is not None}
    layers |= {box.getTechLayer().getName() for box in cell.getObstructions() if box.getTechLayer() is not None}
    if cell.getType().startswith("CORE"):
        layers |= {"nwell", "pwell"}
    bbox = inst.getBBox()
    for layer in layers:
        if tech.findLayer(layer).getType() in ("ROUTING", "MASTERSLICE"):
            judge("cell", inst.getName(), layer, (bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))

# signal wires, vias by their metal layers
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    judge_via("wire", net.getName(), via, path_shape.point.x(), path_shape.point.y())
                else:
                    judge_metal("wire", net.getName(), shape)

    # supply wires
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                judge_via("supply", net.getName(), via, *box.getViaXY())
            else:
                judge_metal("supply", net.getName(), box)

# pins
for pin in block.getBTerms():
    for bpin in pin.getBPins():
        for box in bpin.getBoxes():
            judge("pin", pin.getName(), box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

for kind in ["cell", "wire", "supply", "pin"]:
    shapes = outside.get(kind, [])
    check(counts.get(kind, 0) > 0 and not shapes,
          f"{counts.get(kind, 0)} {kind} shapes under an obstruction or pin of their layer "
          f"({len(shapes)} not{': ' + ', '.join(shapes[:4]) if shapes else ''})")

# nearest shape of the block to the keep-out on each layer
for layer in sorted(clearances, key=lambda name: tech.findLayer(name).getNumber()):
    west, south = clearances[layer]
    print(f"info {layer}: nearest shape {'-' if west is None else f'{um(west):.3f} um'} west of the keep-out, "
          f"{'-' if south is None else f'{um(south):.3f} um'} south of it")

if failures:
    print(f"abstract check FAILED: {len(failures)} items")
    sys.exit(1)
print("abstract check passed")
