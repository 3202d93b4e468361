import os
import struct
import zlib

import numpy
import odb
from openroad import Design, Tech

SCALE = 1.25
WHITE = (255, 255, 255)
CORE = (236, 236, 236)
KEEPOUT = (250, 200, 200)
CHANNEL = (255, 240, 190)
MACRO = (120, 170, 220)
MACRO_EDGE = (30, 60, 120)
PIN = (200, 20, 20)
WIRES = {"met1": (40, 80, 220), "met2": (200, 40, 60), "met3": (30, 150, 60), "met4": (230, 150, 0)}

stage = os.environ["STAGE_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{stage}/tributary.odb")
block = design.getBlock()
unit = block.getDbUnitsPerMicron() * SCALE
die = block.getDieArea()
width, height = int(die.dx() / unit) + 1, int(die.dy() / unit) + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
image[:] = WHITE


def pixels(box):
    x0, x1 = int(box.xMin() / unit), max(int(box.xMin() / unit) + 1, int(box.xMax() / unit))
    y0, y1 = int(box.yMin() / unit), max(int(box.yMin() / unit) + 1, int(box.yMax() / unit))
    return slice(height - y1, height - y0), slice(x0, x1)


def fill(box, color):
    image[pixels(box)] = color


fill(block.getCoreArea(), CORE)
for blockage in block.getBlockages():
    fill(blockage.getBBox(), CHANNEL if blockage.isSoft() else KEEPOUT)

# cell density per pixel, fill and taps left out
density = numpy.zeros((height, width))
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP" or not inst.isPlaced():
        continue
    density[pixels(inst.getBBox())] += 1
shade = numpy.clip(density / 2.0, 0, 1)[..., None] * 0.35
cells = numpy.array((20, 90, 40))
image = (image * (1 - shade) + cells * shade).astype(numpy.uint8)

# signal wires, shaded by the share of a pixel's tracks that each layer uses
tech_layers = {name: tech.getDB().getTech().findLayer(name) for name in WIRES}
usage = {name: numpy.zeros((height, width)) for name in WIRES}
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            name = path_shape.layer.getName()
            if name in usage:
                usage[name][pixels(shape.getBox())] += 1
for name, color in WIRES.items():
    layer = tech_layers[name]
    tracks = SCALE * block.getDbUnitsPerMicron() / layer.getPitch()
    alpha = numpy.clip(usage[name] / tracks, 0, 1)[..., None] * 0.7
    image = (image * (1 - alpha) + numpy.array(color) * alpha).astype(numpy.uint8)

for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fill(box, MACRO_EDGE)
        rows, columns = pixels(box)
        image[rows.start + 2:rows.stop - 2, columns.start + 2:columns.stop - 2] = MACRO

for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in term.getBPins():
        box = pin.getBBox()
        rows, columns = pixels(box)
        image[max(rows.start - 2, 0):rows.stop + 2, max(columns.start - 2, 0):columns.stop + 2] = PIN


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
with open(f"{stage}/tributary.png", "wb") as output:
    output.write(png)
print(f"{stage}/tributary.png: {width} x {height} pixels, {SCALE} um each")
