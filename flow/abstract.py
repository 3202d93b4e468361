import os
import re
import sys

import odb
from openroad import Design, Tech

# the layers that the stock abstract obstructs
LAYERS = ["nwell", "pwell", "li1", "met1", "met2", "met3", "met4", "met5"]

tech = Tech()
design = Design(tech)
design.readDb(os.environ["DATABASE"])
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
grid = tech.getDB().getTech().getManufacturingGrid()
out = os.path.join(os.environ["VIEWS_DIR"], "tributary.lef")


def um(value):
    return value / unit


# pll keep-out, by the floorplan's own rule
die = block.getDieArea()
side = int(round(um(die.dx()) / 5 * unit / grid)) * grid
keepout = (die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax())
print(f"keep-out {um(keepout[0]):.3f} {um(keepout[1]):.3f} {um(keepout[2]):.3f} {um(keepout[3]):.3f}")
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
if not any((box.xMin(), box.yMin(), box.xMax(), box.yMax()) == keepout for box in hard):
    sys.exit("the database has no placement blockage on the keep-out")

# header, pin directions and uses as the stock abstract writes them
design.evalTclString(f"write_abstract_lef -bloat_occupied_layers {out}.stock")
with open(f"{out}.stock") as stock:
    text = stock.read()
os.remove(f"{out}.stock")
header = text[:text.index("\n  PIN ") + 1]
attributes = dict(re.findall(r"\n  PIN (\S+)\n((?:    (?:DIRECTION|USE) [^\n]*\n)+)", text))
obs = re.search(r"\n  OBS\n.*?\n  END\n", text, re.S)
stock_layers = re.findall(r"LAYER (\S+) ;", obs.group(0)) if obs else []
if sorted(stock_layers) != sorted(LAYERS):
    sys.exit(f"the stock abstract obstructs {stock_layers}, expected {LAYERS}")

# pin shapes by layer and edge
pins = []
for term in block.getBTerms():
    if term.getName() not in attributes:
        sys.exit(f"the stock abstract has no pin {term.getName()}")
    for pin in term.getBPins():
        for box in pin.getBoxes():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            distance = {
                "west": rect[0] - die.xMin(),
                "east": die.xMax() - rect[2],
                "south": rect[1] - die.yMin(),
                "north": die.yMax() - rect[3],
            }
            edge = min(distance, key=distance.get)
            if distance[edge] != 0:
                sys.exit(f"{term.getName()} does not reach the {edge} edge")
            pins.append({"net": term.getNet().getName(), "term": term.getName(), "layer": box.getTechLayer().getName(),
                         "edge": edge, "rect": rect, "extension": []})


def clearance(layer_name):
    layer = tech.getDB().getTech().findLayer(layer_name)
    spacing = layer.getSpacing()
    return spacing if spacing > 0 else layer.getPitch() - layer.getWidth()


# obstructions per layer
# the die less the keep-out, less a strip along each edge as deep as that edge's
# pins on the layer. The strip is obstructed between the pins, and each pin keeps
# three spacings clear at its sides: with one, the detailed router found no access
# point on the pins in a chip (DRT-0073), even with the die's outside free
x0, y0, x1, y1 = die.xMin(), die.yMin(), die.xMax(), die.yMax()
rects, notches = {}, []
for layer in LAYERS:
    depth = {}
    for edge in ["west", "east", "south", "north"]:
        here = [pin["rect"] for pin in pins if pin["layer"] == layer and pin["edge"] == edge]
        extent = [rect[2] - rect[0] if edge in ("west", "east") else rect[3] - rect[1] for rect in here]
        depth[edge] = max(extent) if extent else 0
    rects[layer] = [
        (x0 + depth["west"], y0 + depth["south"], x1 - depth["east"], keepout[1]),
        (x0 + depth["west"], keepout[1], keepout[0], y1 - depth["north"]),
    ]

    # strips: edge, span along it, and the rectangle for a piece of the span
    strips = [
        ("west", y0, y1, lambda low, high: (x0, low, x0 + depth["west"], high)),
        ("east", y0, keepout[1], lambda low, high: (x1 - depth["east"], low, x1, high)),
        ("south", x0, x1, lambda low, high: (low, y0, high, y0 + depth["south"])),
        ("north", x0, keepout[0], lambda low, high: (low, y1 - depth["north"], high, y1)),
    ]
    for edge, start, end, piece in strips:
        if depth[edge] == 0:
            continue
        gap = 3 * clearance(layer)
        here = sorted((pin for pin in pins if pin["layer"] == layer and pin["edge"] == edge),
                      key=lambda pin: pin["rect"][1] if edge in ("west", "east") else pin["rect"][0])
        position = start
        for pin in here:
            low, high = (pin["rect"][1], pin["rect"][3]) if edge in ("west", "east") else (pin["rect"][0], pin["rect"][2])
            if low - gap > position:
                rects[layer].append(piece(position, low - gap))
            position = max(position, high + gap)
            notches.append((layer, piece(low - gap, high + gap), pin))
        if position < end:
            rects[layer].append(piece(position, end))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, hole):
    if not overlaps(box, hole):
        return [box]
    parts = []
    if box[0] < hole[0]:
        parts.append((box[0], box[1], hole[0], box[3]))
    if box[2] > hole[2]:
        parts.append((hole[2], box[1], box[2], box[3]))
    low, high = max(box[0], hole[0]), min(box[2], hole[2])
    if box[1] < hole[1]:
        parts.append((low, box[1], high, hole[1]))
    if box[3] > hole[3]:
        parts.append((low, hole[3], high, box[3]))
    return parts


# the block's own shapes in a pin's clearance: the wires of a net with a pin on
# the layer join that pin's port, since the router leaves a pin from its inner end
# or jogs beside it; the shapes of other nets stay obstructed
pin_rects, own_pin = {}, {}
for pin in pins:
    pin_rects.setdefault(pin["layer"], []).append(pin["rect"])
    own_pin.setdefault((pin["net"], pin["layer"]), pin)
notch_layers = {layer for layer, _, _ in notches}
margin = 2 * unit


def visit(net_name, layer, box):
    if layer not in notch_layers:
        return
    if not (box[0] < x0 + margin or box[1] < y0 + margin or box[2] > x1 - margin or box[3] > y1 - margin):
        return
    for notch_layer, notch, pin in notches:
        if notch_layer != layer or not overlaps(box, notch):
            continue
        parts = [(max(box[0], notch[0]), max(box[1], notch[1]), min(box[2], notch[2]), min(box[3], notch[3]))]
        owner = own_pin.get((net_name, layer))
        if owner is not None:
            owner["extension"].extend(part for part in parts if part != owner["rect"])
        else:
            for other in pin_rects[layer]:
                parts = [part for piece in parts for part in subtract(piece, other)]
            rects[layer].extend(parts)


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
                    x, y = path_shape.point.x(), path_shape.point.y()
                    for part in via.getBoxes():
                        visit(net.getName(), part.getTechLayer().getName(),
                              (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
                else:
                    visit(net.getName(), shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    visit(net.getName(), part.getTechLayer().getName(),
                          (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()))
            else:
                visit(net.getName(), box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def rect_line(indent, rect):
    return f"{indent}RECT  {um(rect[0]):.3f} {um(rect[1]):.3f} {um(rect[2]):.3f} {um(rect[3]):.3f} ;"


# pins, one port for each pin shape with the wires of its own net in its clearance
lines = []
for term in sorted({pin["term"] for pin in pins}):
    lines.append(f"  PIN {term}")
    lines += attributes[term].rstrip("\n").split("\n")
    for pin in sorted((pin for pin in pins if pin["term"] == term), key=lambda pin: pin["rect"]):
        lines += ["    PORT", f"      LAYER {pin['layer']} ;", rect_line("        ", pin["rect"])]
        lines += [rect_line("        ", rect) for rect in sorted(set(pin["extension"]))]
        lines.append("    END")
    lines.append(f"  END {term}")

# obstructions
lines.append("  OBS")
count = 0
for layer in LAYERS:
    lines.append(f"    LAYER {layer} ;")
    boxes = sorted({rect for rect in rects[layer] if rect[2] > rect[0] and rect[3] > rect[1]})
    lines += [rect_line("     ", rect) for rect in boxes]
    count += len(boxes)
lines += ["  END", f"END {block.getName()}", "END LIBRARY", ""]
with open(out, "w") as lef:
    lef.write(header + "\n".join(lines))
extended = sum(1 for pin in pins if pin["extension"])
print(f"{out}: {len(pins)} pin shapes, {extended} with their own wires added, {count} obstruction rectangles")
