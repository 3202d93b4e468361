import math
import os
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

PREFIX = "sky130_fd_sc_hd__"
REPEATER = re.compile(rf"^{PREFIX}(buf|clkbuf)_[0-9]+$")
CLOCK_REPEATER = re.compile(rf"^{PREFIX}(buf|clkbuf|clkinv|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$")
ADVANCE = re.compile(r"^farrow\.(acc|mu|mu_square)\\?\[[0-9]+\\?\]_reg$|^[a-z]+\.adv_reg$")
CORE_CHAINS = 6

stage = Path(os.environ["STAGE_DIR"])
tech = Tech()
design = Design(tech)
design.readDb(os.environ["PREVIOUS"])
block = design.getBlock()
db = block.getDataBase()
unit = block.getDbUnitsPerMicron()

cells = {}
for path in (os.environ["SLOW_LIB"], os.environ["SRAM_LIB"]):
    cells.update(nl.read_liberty(path))
patched = nl.read_verilog(os.environ["NETLIST"], cells)

changed, added = [], []
for line in (stage / "registers.txt").read_text().splitlines():
    kind, name, detail = line.split("\t")
    if kind == "removed":
        sys.exit(f"{name} is not in the patched netlist; removing registers is not supported")
    if kind == "changed" and detail != "D":
        sys.exit(f"{name}: {detail} differ, only a changed D input is patched")
    (changed if kind == "changed" else added).append(name)


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def find_inst(name):
    return block.findInst(escaped(name)) or block.findInst(name)


def combinational(name):
    cell = cells.get(patched.instances[name].cell)
    return cell is not None and cell.combinational


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


touched = set()


def connect(iterm, net):
    if iterm.getNet():
        touched.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    touched.add(net.getName())


# nets of the patched netlist that the released netlist computes too
equivalents = {}
for line in (stage / "equivalents.txt").read_text().splitlines():
    net, names = line.split("\t")
    equivalents[net] = names.split()


def existing(net):
    for name in equivalents.get(net, []):
        found = block.findNet(name) if block.findBTerm(name) else block.findNet(escaped(name))
        if found is not None and (found.getFirstOutput() is not None or found.getBTerms()):
            return found
    return None


# cones of the changed and new registers in the patched netlist, down to registers,
# ports, macros and nets that the database already has
gates = {}
leaves = {}
reused = {}
pending = [patched.instances[name].pins["D"] for name in changed + added]
seen = set()
while pending:
    net = pending.pop()
    if net in seen:
        continue
    seen.add(net)
    source = patched.drivers.get(net)
    if nl.constant(net) is not None or source is None and net not in patched.inputs:
        sys.exit(f"cone net {net} is a constant or undriven; no tie is made for it")
    if source and combinational(source[0]):
        if existing(net) is not None:
            reused[net] = existing(net)
            continue
        gates[source[0]] = patched.instances[source[0]]
        pending += [other for pin, other in gates[source[0]].pins.items() if pin in cells[gates[source[0]].cell].inputs]
    else:
        leaves[net] = source
print(f"cones: {len(gates)} gates, {len(leaves)} register, macro and port nets, {len(reused)} nets of the database, "
      f"registers changed {len(changed)}, new {len(added)}")

# new registers, as the flow's scan flip-flops
scan_enable = block.findBTerm("scan_en").getNet()
new_flops = {}
for name in added:
    one = patched.instances[name]
    if not one.cell.startswith(PREFIX + "df"):
        sys.exit(f"{name} is a {one.cell}, which has no scan version")
    master = db.findMaster(one.cell.replace(PREFIX + "df", PREFIX + "sdf"))
    if master is None:
        sys.exit(f"{name}: no scan version of {one.cell}")
    new_flops[name] = odb.dbInst_create(block, master, escaped(name))
    q = one.pins["Q"]
    net = odb.dbNet_create(block, escaped(q))
    connect(new_flops[name].findITerm("Q"), net)

# leaves in the database: register, macro and port nets
roots = {}
for net, source in leaves.items():
    if source is None:
        found = block.findBTerm(net).getNet()
    else:
        inst = new_flops.get(source[0]) or find_inst(source[0])
        if inst is None:
            sys.exit(f"leaf {source[0]} of the cones is not in the database")
        found = inst.findITerm(source[1]).getNet()
    if found is None:
        sys.exit(f"leaf {net} has no net in the database")
    roots[net] = found
roots.update(reused)

# copied gates and their nets
created = {}
nets = {}
for name, one in sorted(gates.items()):
    master = db.findMaster(one.cell)
    created[name] = odb.dbInst_create(block, master, f"eco_{escaped(name.strip('_'))}")
for name, one in sorted(gates.items()):
    for pin in cells[one.cell].outputs:
        if pin in one.pins:
            net = one.pins[pin]
            nets[net] = odb.dbNet_create(block, f"eco_{escaped(net.strip('_'))}")
            connect(created[name].findITerm(pin), nets[net])

# placement estimate: each new cell at the mean of the pins it connects, cones
# relaxed around the fixed cells at their leaves and at the changed registers
new_names = {inst.getName() for inst in new_flops.values()}
anchors = {}
for net, found in roots.items():
    driver = found.getFirstOutput()
    if found.getBTerms():
        box = found.getBTerms()[0].getBBox()
        anchors[net] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    elif driver is not None and driver.getInst().getName() not in new_names:
        anchors[net] = center(driver.getInst())
links = {}
for name, one in gates.items():
    for pin, net in one.pins.items():
        links.setdefault(net, []).append(("gate", name))
for name in changed + added:
    links.setdefault(patched.instances[name].pins["D"], []).append(("register", name))
for name in added:
    links.setdefault(patched.instances[name].pins["Q"], []).append(("register", name))
core = block.getCoreArea()
position = {}
fixed = {}
for name in changed:
    fixed[("register", name)] = center(find_inst(name))
known = list(anchors.values()) + list(fixed.values())
middle = (sum(point[0] for point in known) / len(known), sum(point[1] for point in known) / len(known))
for key in [("gate", name) for name in gates] + [("register", name) for name in added]:
    position[key] = middle
for _ in range(200):
    for key in position:
        xs, ys = [], []
        for net, members in links.items():
            if key not in members:
                continue
            points = [position.get(other, fixed.get(other)) for other in members if other != key]
            points = [point for point in points if point is not None]
            if net in anchors:
                points.append(anchors[net])
            if points:
                xs.append(sum(p[0] for p in points) / len(points))
                ys.append(sum(p[1] for p in points) / len(points))
        if xs:
            position[key] = (sum(xs) / len(xs), sum(ys) / len(ys))


def place(inst, point):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x = min(max(int(point[0] - width / 2), core.xMin()), core.xMax() - width)
    y = min(max(int(point[1] - height / 2), core.yMin()), core.yMax() - height)
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


for key, point in position.items():
    place(created[key[1]] if key[0] == "gate" else new_flops[key[1]], point)


# a leaf net is joined where it is nearest: the register's own net or a copy of it
# behind the buffers that repair put on it
def copies(net):
    found = [net]
    names = {net.getName()}
    for member in found:
        for iterm in member.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and REPEATER.match(inst.getMaster().getName()):
                output = inst.getFirstOutput().getNet()
                if output is not None and output.getName() not in names and output.getSigType() == "SIGNAL":
                    found.append(output)
                    names.add(output.getName())
    return found


def nearest(candidates, point, pin=None):
    best, best_distance = None, math.inf
    preferred = [net for net in candidates if pin and any(iterm.getMTerm().getName() == pin for iterm in net.getITerms())]
    for net in preferred or candidates:
        for iterm in net.getITerms():
            if iterm.getInst().getPlacementStatus() in ("PLACED", "LOCKED", "FIRM") and iterm.getInst().getName() not in placed_names:
                d = distance(center(iterm.getInst()), point)
                if d < best_distance:
                    best, best_distance = net, d
    return best or candidates[0]


placed_names = {inst.getName() for inst in list(created.values()) + list(new_flops.values())}
leaf_copies = {net: copies(found) for net, found in roots.items()}


def resolve(net, inst):
    if net in nets:
        return nets[net]
    if net in roots:
        return nearest(leaf_copies[net], center(inst))
    sys.exit(f"net {net} of the cones is neither copied nor a leaf")


for name, one in gates.items():
    inst = created[name]
    for pin in cells[one.cell].inputs:
        if pin in one.pins:
            connect(inst.findITerm(pin), resolve(one.pins[pin], inst))

# the changed registers take their new D cone; the old cone is swept below
old_nets = []
for name in changed:
    inst = find_inst(name)
    d = inst.findITerm("D")
    old_nets.append(d.getNet())
    connect(d, resolve(patched.instances[name].pins["D"], inst))

# a new register's reset and clock come from the nearest register that the patched
# netlist drives from the same net, which reaches it through the released trees
def sibling_net(name, pin, usable=lambda inst, net: True):
    point = center(new_flops[name])
    best, best_distance = None, math.inf
    for other, other_pin in patched.loads.get(patched.instances[name].pins[pin], []):
        if other is None or other_pin != pin or other in new_flops:
            continue
        inst = find_inst(other)
        if inst is None:
            continue
        net = inst.findITerm(pin).getNet()
        d = distance(center(inst), point)
        if net is not None and d < best_distance and usable(inst, net):
            best, best_distance = net, d
    if best is None:
        sys.exit(f"{name}: no register in the database shares its {pin} net")
    return best, best_distance


# the clock leaf must sit on no scheduled offset branch (SRAM rows, advance group)
# and reach clk_core through repeaters and an even number of inverters
def clock_root(net, memo):
    name = net.getName()
    if name in memo:
        return memo[name]
    memo[name] = None
    if net.getBTerms():
        memo[name] = (net.getBTerms()[0].getName(), 0)
        return memo[name]
    driver = net.getFirstOutput()
    if driver is None:
        return None
    inst = driver.getInst()
    master = inst.getMaster().getName()
    if not CLOCK_REPEATER.match(master) or re.match(r"^(ram[0-9]+|advance)_(root|entry_trim)", inst.getName()):
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
    above = clock_root(inputs[0].getNet(), memo) if len(inputs) == 1 else None
    if above is not None:
        memo[name] = (above[0], above[1] ^ ("inv" in master))
    return memo[name]


memo = {}


def plain_leaf(inst, net):
    if ADVANCE.match(inst.getName()) or clock_root(net, memo) != ("clk_core", 0):
        return False
    return not any(ADVANCE.match(iterm.getInst().getName()) or iterm.getInst().getMaster().isBlock()
                   for iterm in net.getITerms())


for name, inst in new_flops.items():
    one = patched.instances[name]
    connect(inst.findITerm("D"), resolve(one.pins["D"], inst))
    for pin in ("RESET_B", "SET_B"):
        if pin in one.pins:
            connect(inst.findITerm(pin), sibling_net(name, pin)[0])
    connect(inst.findITerm("SCE"), nearest(copies(scan_enable), center(inst), "SCE"))
    clock, away = sibling_net(name, "CLK", plain_leaf)
    connect(inst.findITerm("CLK"), clock)
    print(f"{name}: clock {clock.getName()}, from a register {away / unit:.1f} um away")


# scan: each new flip-flop goes into the clk_core chain where it adds the least wire
def scan_path(net):
    """the SCD pin or scan output reached from a net, through repeaters"""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            found.append(iterm)
        elif re.match(rf"^{PREFIX}(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$", inst.getMaster().getName()):
            output = inst.getFirstOutput().getNet()
            if output is not None:
                found += scan_path(output)
    found += list(net.getBTerms()) if any(term.getName().startswith("scan_out") for term in net.getBTerms()) else []
    return found


def chain(index):
    members = []
    net = block.findBTerm(f"scan_in[{index}]").getNet()
    for _ in range(100000):
        following = [term for term in scan_path(net) if isinstance(term, odb.dbBTerm) or term.getInst().getName() not in members]
        following = [term for term in following if isinstance(term, odb.dbBTerm) and term.getName() == f"scan_out[{index}]" or isinstance(term, odb.dbITerm)]
        if len(following) != 1:
            sys.exit(f"scan chain {index}: {len(following)} successors after {members[-1] if members else 'the scan input'}")
        if isinstance(following[0], odb.dbBTerm):
            return members
        members.append(following[0].getInst().getName())
        net = following[0].getInst().findITerm("Q").getNet()
    sys.exit(f"scan chain {index} does not end")


chains = [chain(index) for index in range(CORE_CHAINS)]
for name, inst in new_flops.items():
    point = center(inst)
    best = None
    for index, members in enumerate(chains):
        for before, after in zip(members, members[1:]):
            a, b = center(block.findInst(before)), center(block.findInst(after))
            cost = distance(a, point) + distance(point, b) - distance(a, b)
            if best is None or cost < best[0]:
                best = (cost, index, before, after)
    cost, index, before, after = best
    scan_in = block.findInst(after).findITerm("SCD")
    source = scan_in.getNet()
    connect(scan_in, inst.findITerm("Q").getNet())
    connect(inst.findITerm("SCD"), source)
    chains[index].insert(chains[index].index(after), inst.getName())
    print(f"{name}: scan chain {index} between {before} and {after}, {cost / unit:.1f} um more wire")

# dead logic after the old D cones
removed = []
pending = [net.getName() for net in old_nets if net is not None]
while pending:
    net = block.findNet(pending.pop())
    if net is None:
        continue
    if net.getBTerms() or any(iterm.isInputSignal() and "diode" not in iterm.getInst().getMaster().getName()
                              for iterm in net.getITerms()):
        continue
    driver = net.getFirstOutput()
    if driver is not None:
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isSequential() or master.isBlock() or not master.getName().startswith(PREFIX):
            continue
        if any(iterm.getNet() is not None and iterm.getNet().getName() != net.getName()
               for iterm in inst.getITerms() if iterm.isOutputSignal()):
            continue
        inputs = [iterm.getNet().getName() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        removed.append((inst.getName(), master.getName()))
        odb.dbInst_destroy(inst)
        touched.update(inputs)
        pending += inputs
    for iterm in list(net.getITerms()):
        removed.append((iterm.getInst().getName(), iterm.getInst().getMaster().getName()))
        odb.dbInst_destroy(iterm.getInst())
    touched.discard(net.getName())
    odb.dbNet_destroy(net)

design.writeDb(str(stage / "tributary.odb"))

# record
routed_again = sorted(name for name in touched if block.findNet(name) is not None)
(stage / "changed_nets.txt").write_text("".join(f"{name}\n" for name in routed_again))
new_cells = sorted([inst.getName(), inst.getMaster().getName()] for inst in list(new_flops.values()) + list(created.values()))
(stage / "new_cells.txt").write_text("".join(f"{name}\n" for name, master in new_cells))
with open(stage / "patch.rpt", "w") as report:
    report.write(f"registers changed: {len(changed)}\n")
    report.writelines(f"  {name}\n" for name in changed)
    report.write(f"registers added: {len(added)}\n")
    report.writelines(f"  {name}\n" for name in added)
    report.write(f"cells added: {len(new_cells)}\n")
    report.writelines(f"  {name} {master}\n" for name, master in new_cells)
    report.write(f"cells removed: {len(removed)}\n")
    report.writelines(f"  {name} {master}\n" for name, master in removed)
    report.write(f"nets with changed pins: {len(routed_again)}\n")
print(f"cells added {len(new_cells)}, removed {len(removed)}, nets with changed pins {len(routed_again)}")
