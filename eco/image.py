# Layout picture of the ECO: the final stage's picture (flow/route_image.py) with
# the cells that the ECO added, the released cells that it resized and the places
# of the cells that it removed marked on it.
# Run with openroad -python; START is the released final database, STAGE_DIR the
# ECO's final stage, which holds tributary.odb and tributary.png.
import os
import struct
import zlib

import numpy
from openroad import Design, Tech

SCALE = 1.25
FLOP = (220, 0, 0)
CONE = (200, 0, 200)
REPAIR = (0, 120, 255)
RESIZED = (255, 140, 0)
REMOVED = (90, 90, 90)
ANTENNA = (0, 170, 170)

stage = os.environ["STAGE_DIR"]
out = os.environ.get("OUT", f"{stage}/eco_cells.png")


def read_png(path):
    # the stage's picture is written by flow/route_image.py: 8-bit RGB, one IDAT
    # chunk, filter type 0 on every row
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG")
    position, idat, size = 8, b"", None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            size = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    width, height, depth, color = size[:4]
    if (depth, color) != (8, 2):
        raise SystemExit(f"{path}: not 8-bit RGB")
    raw = zlib.decompress(idat)
    rows = numpy.frombuffer(raw, dtype=numpy.uint8).reshape(height, 1 + 3 * width)
    if numpy.any(rows[:, 0] != 0):
        raise SystemExit(f"{path}: a row uses a PNG filter that this reader does not take")
    return rows[:, 1:].reshape(height, width, 3).copy()


def write_png(path, image):
    height, width = image.shape[:2]

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
    with open(path, "wb") as output:
        output.write(png)


def cells(path):
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    found = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        found[inst.getName()] = (inst.getMaster().getName(), (box.xMin() + box.xMax()) // 2,
                                 (box.yMin() + box.yMax()) // 2)
    return block.getDbUnitsPerMicron(), found


units, start = cells(os.environ["START"])
_, final = cells(f"{stage}/tributary.odb")
image = read_png(f"{stage}/tributary.png")
height, width = image.shape[:2]


def ring(x, y, radius, color, width_px=2):
    column, row = int(x / units / SCALE), height - 1 - int(y / units / SCALE)
    ys, xs = numpy.ogrid[:height, :width]
    distance = numpy.sqrt((ys - row) ** 2 + (xs - column) ** 2)
    image[(distance <= radius) & (distance > radius - width_px)] = color


def dot(x, y, radius, color):
    column, row = int(x / units / SCALE), height - 1 - int(y / units / SCALE)
    image[max(row - radius, 0):row + radius + 1, max(column - radius, 0):column + radius + 1] = color


counts = {"flop": 0, "cone": 0, "repair": 0, "antenna": 0, "resized": 0, "removed": 0}
skip = ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap")
for name, (master, x, y) in start.items():
    if name not in final and not master.startswith(skip):
        dot(x, y, 2, REMOVED)
        counts["removed"] += 1
for name, (master, x, y) in final.items():
    if master.startswith(skip):
        continue
    if name not in start:
        if "df" in master:
            ring(x, y, 14, FLOP, 3)
            dot(x, y, 3, FLOP)
            counts["flop"] += 1
        elif "diode" in master or name.startswith("eco_antenna"):
            ring(x, y, 8, ANTENNA)
            counts["antenna"] += 1
        elif name.startswith("eco_"):
            ring(x, y, 8, CONE)
            counts["cone"] += 1
        else:
            ring(x, y, 8, REPAIR)
            counts["repair"] += 1
    elif start[name][0] != master:
        ring(x, y, 8, RESIZED)
        counts["resized"] += 1

write_png(out, image)
print(f"{out}: new flip-flops {counts['flop']} (red), cone cells {counts['cone']} (magenta), "
      f"repair cells {counts['repair']} (blue), antenna cells {counts['antenna']} (cyan), released cells resized {counts['resized']} (orange), "
      f"cells removed {counts['removed']} (grey)")
