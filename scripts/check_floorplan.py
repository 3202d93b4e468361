import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import scan

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
# outline frozen at RTL freeze (specification, section "RTL freeze")
DIE_WIDTH = 3029.88
DIE_HEIGHT = 2019.92
NORTH_CHANNEL = 90.0
MIDDLE_CHANNEL = 100.0
CHANNEL_TOLERANCE = 0.5
SIGNAL_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
PIN_LAYERS = {"met2", "met3"}
SIDES = {
    "west": ["s_axi_*", "clk_cfg", "rst_cfg_n", "chip_*", "clk_chip", "rst_chip_n"],
    "east": ["obs_i*", "obs_q*", "clk_obs", "rst_obs_n"],
    "south": ["dac_i*", "dac_q*"],
    "north": ["clk_core", "rst_core_n", "scan_en", "scan_mode", "scan_in*", "scan_out*"],
}

parser = argparse.ArgumentParser()
parser.add_argument("placed")
parser.add_argument("--floorplan", default="build/flow/2_floorplan/tributary.odb")
arguments = parser.parse_args()

misses = []


def check(passed, text):
    print(f"{'ok  ' if passed else 'MISS'} {text}")
    if not passed:
        misses.append(text)


def load(path):
    if not os.path.exists(path):
        sys.exit(f"no database {path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return tech, design.getBlock()


def um(value):
    return value / 1000.0


def box_text(box):
    return f"({um(box.xMin()):.2f} {um(box.yMin()):.2f} {um(box.xMax()):.2f} {um(box.yMax()):.2f})"


# starting utilization
tech, block = load(arguments.floorplan)
core = block.getCoreArea()
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = 100.0 * area / (core.dx() * core.dy())
scan_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(scan.PREFIX + "sdf"))
plain_flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(scan.PREFIX + "df"))
# a report since the outline was frozen: a later netlist change moves it, not the die
print(f"info starting utilization {utilization:.2f} % (45 % at RTL freeze), {scan_flops} scan and {plain_flops} plain flip-flops")
check(scan_flops > 0 and plain_flops == 0, "every flip-flop is a scan flip-flop at the end of the floorplan")

tech, block = load(arguments.placed)
die = block.getDieArea()
core = block.getCoreArea()
check(round(um(die.dx()), 2) == DIE_WIDTH and round(um(die.dy()), 2) == DIE_HEIGHT,
      f"die {um(die.dx()):.2f} x {um(die.dy()):.2f} um, aspect {die.dx() / die.dy():.4f} (frozen {DIE_WIDTH} x {DIE_HEIGHT} um, 3:2)")

# keep-out
grid = tech.getDB().getTech().getManufacturingGrid()
side = round(die.dx() / 5 / grid) * grid
keepout = (die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax())


def enters(box):
    return box.xMax() > keepout[0] and box.yMax() > keepout[1] and box.xMin() < keepout[2] and box.yMin() < keepout[3]


print(f"     keep-out {um(keepout[0]):.2f} {um(keepout[1]):.2f} {um(keepout[2]):.2f} {um(keepout[3]):.2f}")
inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and enters(inst.getBBox())]
check(not inside, f"no instance in the keep-out ({len(inside)} found{': ' + ', '.join(inside[:5]) if inside else ''})")
wires = 0
for net in block.getNets():
    for swire in net.getSWires():
        wires += sum(1 for box in swire.getWires() if enters(box))
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                wires += enters(path_shape.shape.getBox())
check(wires == 0, f"no wire in the keep-out ({wires} shapes found)")
pins_inside = [term.getName() for term in block.getBTerms() for pin in term.getBPins() for box in pin.getBoxes() if enters(box)]
check(not pins_inside, f"no pin in the keep-out ({len(pins_inside)} found)")
rows_inside = [row.getName() for row in block.getRows() if enters(row.getBBox())]
check(not rows_inside, f"no row in the keep-out ({len(rows_inside)} found)")
layer_names = {layer.getName() for layer in tech.getDB().getTech().getLayers() if layer.getType() == "ROUTING"}
blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
           if obstruction.getBBox().getTechLayer() and enters(obstruction.getBBox())}
check(blocked >= layer_names, f"routing blockages in the keep-out on {sorted(blocked)}")

# macros
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
roles = {}
for role in ["cap_tx0", "cap_tx1", "cap_obs0", "cap_obs1"]:
    found = [inst for inst in macros if role in inst.getName()]
    check(len(found) == 1, f"one macro for {role}: {[inst.getName() for inst in found]}")
    if found:
        roles[role] = found[0]
gains = sorted((inst for inst in macros if inst not in roles.values()), key=lambda inst: inst.getName())
check(len(gains) == 3, f"three gain macros: {[inst.getName() for inst in gains]}")
roles.update({f"gain{k}": inst for k, inst in enumerate(gains)})
for role, inst in roles.items():
    print(f"     {role:9s} {inst.getName():40s} {inst.getOrient():3s} {box_text(inst.getBBox())} {inst.getPlacementStatus()}")

boxes = {role: inst.getBBox() for role, inst in roles.items()}
for role, inst in roles.items():
    box = boxes[role]
    check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"{role} on the manufacturing grid")
    check(core.xMin() <= box.xMin() and core.yMin() <= box.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(), f"{role} inside the core")
    check(not enters(box), f"{role} clear of the keep-out")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{role} fixed")
for first, second in [(a, b) for a in boxes for b in boxes if a < b]:
    one, two = boxes[first], boxes[second]
    apart = one.xMax() <= two.xMin() or two.xMax() <= one.xMin() or one.yMax() <= two.yMin() or two.yMax() <= one.yMin()
    check(apart, f"{first} and {second} do not overlap")

north = ["cap_tx0", "cap_tx1", "cap_obs0"]
middle = ["gain0", "gain1", "gain2"]
if all(role in roles for role in north + middle + ["cap_obs1"]):
    for role in north:
        check(roles[role].getOrient() == "R0", f"{role} orientation {roles[role].getOrient()} (R0, port 0 south)")
        check(boxes[role].yMax() == core.yMax(), f"{role} flush with the north core edge")
        check(boxes[role].xMax() <= keepout[0], f"{role} west of the keep-out")
    check(boxes["cap_tx0"].xMin() == core.xMin(), "cap_tx0 flush with the west core edge")
    for role in middle:
        check(roles[role].getOrient() == "MX", f"{role} orientation {roles[role].getOrient()} (MX, port 1 south)")
        check(boxes[role].yMin() == boxes["gain0"].yMin(), f"{role} in the middle row")
        check(boxes[role].yMax() < boxes["cap_tx0"].yMin(), f"{role} below the north row")
    check(roles["cap_obs1"].getOrient() == "MX", f"cap_obs1 orientation {roles['cap_obs1'].getOrient()} (MX, port 0 north)")
    check(boxes["cap_obs1"].yMin() == core.yMin() and boxes["cap_obs1"].xMax() == core.xMax(), "cap_obs1 flush with the south and east core edges")
    for row, channel in [(north, NORTH_CHANNEL), (middle, MIDDLE_CHANNEL)]:
        for left, right in zip(row, row[1:]):
            gap = um(boxes[right].xMin() - boxes[left].xMax())
            check(abs(gap - channel) <= CHANNEL_TOLERANCE, f"channel {left} to {right} {gap:.2f} um ({channel} um)")

# pins


def side_of(box):
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


expected = {}
for side, patterns in SIDES.items():
    for pattern in patterns:
        expected[re.compile(pattern.replace("[", r"\[").replace("*", ".*") + "$")] = side
wrong, layers = [], set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins = term.getBPins()
    if not pins:
        wrong.append(f"{term.getName()} unplaced")
        continue
    for pin in pins:
        for box in pin.getBoxes():
            layers.add(box.getTechLayer().getName())
            side = side_of(box)
            want = [edge for pattern, edge in expected.items() if pattern.match(term.getName())]
            if want != [side]:
                wrong.append(f"{term.getName()} on {side}, expected {want}")
check(not wrong, f"pins on their sides ({len(wrong)} wrong{': ' + '; '.join(wrong[:5]) if wrong else ''})")
check(layers <= PIN_LAYERS, f"signal pins on {sorted(layers)}")
clock = block.findBTerm("clk_core").getBPins()[0].getBBox()
others = [pin.getBBox().xMax() for term in block.getBTerms() for pin in term.getBPins()
          if term.getName() != "clk_core" and term.getSigType() not in ("POWER", "GROUND") and side_of(pin.getBBox()) == "north"]
check(clock.xMax() > max(others, default=0) and keepout[0] - clock.xMax() < 50000, f"clk_core at {um(clock.xMin()):.2f} um, next to the keep-out")

# routing layers
signal_layers = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        signal_layers |= {box.getTechLayer().getName() for box in swire.getWires() if box.getTechLayer()}
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                if not path_shape.shape.isVia():
                    signal_layers.add(path_shape.layer.getName())
print(f"     routing layers of the block: {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}")
maximum = tech.getDB().getTech().findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
check(maximum is not None and maximum.getName() == "met4", f"signal routing ends on {maximum.getName() if maximum else 'no layer'} (met4)")
check(signal_layers <= SIGNAL_LAYERS, f"signal wires on {sorted(signal_layers) or 'no layer yet'}")

# scan chains
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(scan.PREFIX + "sdf")]
domains = {flop.getName(): scan.clock_of(flop) for flop in flops}
stages = scan.first_stages(flops, domains)


def loads(net):
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if inst.getMaster().getName().startswith(scan.PREFIX + "sdf"):
            if term.getMTerm().getName() == "SCD":
                yield inst
        elif not inst.getMaster().isSequential() and len([pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]) == 1:
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet():
                    yield from loads(output.getNet())


def reaches_port(net, name):
    if any(term.getName() == name for term in net.getBTerms()):
        return True
    for term in net.getITerms():
        inst = term.getInst()
        if term.isInputSignal() and not inst.getMaster().isSequential() and len([pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]) == 1:
            if any(output.isOutputSignal() and output.getNet() and reaches_port(output.getNet(), name) for output in inst.getITerms()):
                return True
    return False


seen = set()
for index, clock in enumerate(scan.CHAIN_CLOCKS):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    chain = []
    while net is not None:
        following = list(loads(net))
        if len(following) != 1:
            break
        flop = following[0]
        if flop.getName() in seen:
            break
        seen.add(flop.getName())
        chain.append(flop)
        net = flop.findITerm("Q").getNet()
    ends = bool(chain) and reaches_port(chain[-1].findITerm("Q").getNet(), f"scan_out[{index}]")
    clocks = sorted({str(domains[flop.getName()]) for flop in chain})
    check(ends and clocks == [clock], f"chain {index}: {len(chain)} flip-flops on {clocks}, ends at scan_out[{index}]: {ends} (expected {clock})")
    if chain:
        check(chain[-1].getName() not in stages, f"chain {index} ends on {chain[-1].getName()}, not a synchronizer's first stage")
check(len(seen) == len(flops), f"{len(seen)} of {len(flops)} scan flip-flops are on a chain")

print(f"{len(misses)} misses")
if misses:
    sys.exit(1)
