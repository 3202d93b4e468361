import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pins
import scan

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

stage = os.environ["STAGE_DIR"]
tech = Tech()
design = Design(tech)
design.readDb(f"{stage}/init.odb")
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
grid = tech.getDB().getTech().getManufacturingGrid()


def dbu(microns):
    return int(round(microns * unit / grid)) * grid


def um(value):
    return value / unit


die = block.getDieArea()
core = block.getCoreArea()
site_width = block.getRows()[0].getSite().getWidth()


def snap_to_site(x):
    return core.xMin() + (x - core.xMin()) // site_width * site_width


def top_on_pitch(top):
    # the gain row's top 0.58 um above a multiple of 6.9 um lets the router reach its pins;
    # at 0.8 um global routing overflowed on met1 and met2 along that edge
    pitch, offset = dbu(6.9), dbu(0.58)
    return (top - offset) // pitch * pitch + offset


# macros by role
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM), key=lambda inst: inst.getName())
roles = {}
for role in ["cap_tx0", "cap_tx1", "cap_obs0", "cap_obs1"]:
    found = [inst for inst in macros if role in inst.getName()]
    if len(found) != 1:
        sys.exit(f"expected one {SRAM} for {role}, found {[inst.getName() for inst in found]}")
    roles[role] = found[0]
gains = [inst for inst in macros if inst not in roles.values()]
if len(gains) != 3:
    sys.exit(f"expected three gain SRAMs, found {[inst.getName() for inst in gains]}")
roles.update({f"gain{k}": inst for k, inst in enumerate(gains)})

master = macros[0].getMaster()
macro_width, macro_height = master.getWidth(), master.getHeight()

# pll keep-out
keepout_side = dbu(um(die.dx()) / 5)
keepout = odb.Rect(die.xMax() - keepout_side, die.yMax() - keepout_side, die.xMax(), die.yMax())
print(f"keep-out {um(keepout.xMin()):.2f} {um(keepout.yMin()):.2f} {um(keepout.xMax()):.2f} {um(keepout.yMax()):.2f}")

# north row
north_channel = snap_to_site(core.xMin() + dbu(90)) - core.xMin()
north_y = core.yMax() - macro_height
x = core.xMin()
for role in ["cap_tx0", "cap_tx1", "cap_obs0"]:
    roles[role].setOrient("R0")
    roles[role].setLocation(x, north_y)
    x += macro_width + north_channel
north_end = x - north_channel
if north_end > keepout.xMin():
    sys.exit(f"north row ends at {um(north_end):.2f} um, inside the keep-out from {um(keepout.xMin()):.2f} um")

# south-east corner
roles["cap_obs1"].setOrient("MX")
roles["cap_obs1"].setLocation(core.xMax() - macro_width, core.yMin())

# middle row
# centered between the north row and the core's south edge, and clear of cap_obs1
# by at least one channel
middle_channel = snap_to_site(core.xMin() + dbu(100)) - core.xMin()
middle_end = core.xMin() + 3 * macro_width + 2 * middle_channel
lowest = core.yMin()
if middle_end + middle_channel > roles["cap_obs1"].getBBox().xMin():
    lowest = roles["cap_obs1"].getBBox().yMax() + middle_channel
middle_top = top_on_pitch(max((north_y + core.yMin() + macro_height) // 2, lowest + macro_height + dbu(6.9)))
middle_y = middle_top - macro_height
x = core.xMin()
for role in ["gain0", "gain1", "gain2"]:
    roles[role].setOrient("MX")
    roles[role].setLocation(x, middle_y)
    x += macro_width + middle_channel

for role, inst in roles.items():
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"{role:9s} {inst.getName():40s} {inst.getOrient()} {um(box.xMin()):9.2f} {um(box.yMin()):9.2f} {um(box.xMax()):9.2f} {um(box.yMax()):9.2f}")

# legality
boxes = {role: inst.getBBox() for role, inst in roles.items()}
for role, box in boxes.items():
    if box.xMin() % grid or box.yMin() % grid:
        sys.exit(f"{role} is off the manufacturing grid")
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        sys.exit(f"{role} lies outside the core")
    if box.xMax() > keepout.xMin() and box.yMax() > keepout.yMin():
        sys.exit(f"{role} overlaps the keep-out")
    for other, other_box in boxes.items():
        apart = box.xMax() <= other_box.xMin() or other_box.xMax() <= box.xMin() or box.yMax() <= other_box.yMin() or other_box.yMax() <= box.yMin()
        if other != role and not apart:
            sys.exit(f"{role} overlaps {other}")

# keep-out blockages
odb.dbBlockage_create(block, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())
for name in ROUTING_LAYERS:
    layer = tech.getDB().getTech().findLayer(name)
    odb.dbObstruction_create(block, layer, keepout.xMin(), keepout.yMin(), keepout.xMax(), keepout.yMax())

# rows end short of the keep-out so that neither cells nor rails enter it
# a cell placed against the keep-out's routing obstruction leaves its pins' met1
# within spacing of it, which the router cannot mend, so the rows stop 2 um short
# and the rows just below it are shortened too
keepout_margin = dbu(2)
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= keepout.yMin() - keepout_margin or box.xMax() <= keepout.xMin() - keepout_margin:
        continue
    origin_x, origin_y = row.getOrigin()
    name, site, orient = row.getName(), row.getSite(), row.getOrient()
    sites = (keepout.xMin() - keepout_margin - origin_x) // site_width
    odb.dbRow_destroy(row)
    odb.dbRow_create(block, name, site, origin_x, origin_y, orient, "HORIZONTAL", sites, site_width)

# channel blockages
# soft, so that global placement leaves the channels to routing while repair and
# legalization can still use them
north_boxes = sorted((boxes[role] for role in ["cap_tx0", "cap_tx1", "cap_obs0"]), key=lambda box: box.xMin())
middle_boxes = sorted((boxes[role] for role in ["gain0", "gain1", "gain2"]), key=lambda box: box.xMin())
channels = []
for row in [north_boxes, middle_boxes]:
    for left, right in zip(row, row[1:]):
        channels.append(odb.Rect(left.xMax(), left.yMin(), right.xMin(), left.yMax()))
channels.append(odb.Rect(north_boxes[-1].xMax(), north_boxes[-1].yMin(), keepout.xMin(), core.yMax()))
for channel in channels:
    blockage = odb.dbBlockage_create(block, channel.xMin(), channel.yMin(), channel.xMax(), channel.yMax())
    blockage.setSoft()

# pins
pins.place(block, tech, boxes, keepout)

# taps
design.evalTclString(f"tapcell -distance 14 -tapcell_master {TAP}")

# scan flip-flops
replaced = scan.replace(block)
print(f"scan replacement: {replaced} flip-flops")

# utilization
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
core_area = core.dx() * core.dy()
taps = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == TAP)
print(f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, {taps} taps")
utilization = 100.0 * cell_area / core_area
# the outline is frozen; the starting utilization is a report, no longer a target
print(f"starting utilization {utilization:.2f} %")

design.writeDb(f"{stage}/tributary.odb")
