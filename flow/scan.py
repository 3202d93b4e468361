import os
import sys

import odb

PREFIX = "sky130_fd_sc_hd__"
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_cfg", "clk_chip", "clk_obs"]
BAND = 40.0


def scan_net(block):
    return block.findBTerm("scan_en").getNet()


def replace(block):
    db = block.getDataBase()
    enable = scan_net(block)
    count = 0
    for inst in list(block.getInsts()):
        master = inst.getMaster()
        name = master.getName()
        if not (master.isSequential() and name.startswith(PREFIX + "df")):
            continue
        twin = db.findMaster(name.replace(PREFIX + "df", PREFIX + "sdf"))
        if twin is None:
            sys.exit(f"{inst.getName()}: no scan version of {name}")
        instance_name = inst.getName()
        connections = [(term.getMTerm().getName(), term.getNet()) for term in inst.getITerms() if term.getNet()]
        odb.dbInst_destroy(inst)
        scan_inst = odb.dbInst_create(block, twin, instance_name)
        for pin, net in connections:
            scan_inst.findITerm(pin).connect(net)
        scan_inst.findITerm("SCE").connect(enable)
        count += 1
    return count


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def through_buffers(net):
    # follows buffers and inverters back to the driving cell or port
    for _ in range(64):
        if net is None:
            return None
        for term in net.getBTerms():
            return term
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        inputs = [pin for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
        if len(inputs) != 1 or inst.getMaster().isSequential():
            return term
        net = inputs[0].getNet()
    return None


def clock_of(flop):
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        found = through_buffers(net)
        if found is None:
            return None
        if isinstance(found, odb.dbBTerm):
            return found.getName()
        inst = found.getInst()
        if "lclkp" not in inst.getMaster().getName():
            return None
        net = inst.findITerm("CLK").getNet()
    return None


def first_stages(flops, domains):
    # a synchronizer's first stage takes data from another domain or a port, or
    # is a reset synchronizer stage whose input is a constant
    stages = set()
    for flop in flops:
        data = flop.findITerm("D").getNet()
        source = through_buffers(data)
        if source is None:
            stages.add(flop.getName())
        elif isinstance(source, odb.dbBTerm):
            stages.add(flop.getName())
        elif source.getInst().getMaster().getName().startswith(PREFIX + "conb"):
            stages.add(flop.getName())
        elif source.getInst().getMaster().isSequential() and domains.get(source.getInst().getName()) != domains[flop.getName()]:
            stages.add(flop.getName())

    # the later stages of a synchronizer take its earlier stage directly, and
    # no stage but the last may feed a scan output
    for _ in range(2):
        later = set()
        for flop in flops:
            source = through_buffers(flop.findITerm("D").getNet())
            if isinstance(source, odb.dbITerm) and source.getInst().getName() in stages:
                later.add(flop.getName())
        stages |= later
    return stages


def has_reset(flop):
    for name in ("RESET_B", "SET_B"):
        term = flop.findITerm(name)
        if term is not None and term.getNet() is not None:
            return True
    return False


def serpentine(flops, unit):
    band = int(BAND * unit)

    def key(flop):
        x, y = flop.getLocation()
        row = y // band
        return (row, x if row % 2 == 0 else -x)

    return sorted(flops, key=key)


def output_net(block, flop):
    term = flop.findITerm("Q")
    if term.getNet() is None:
        term.connect(odb.dbNet_create(block, f"{flop.getName()}_scan"))
    return term.getNet()


def prune(net):
    # removes the tie cells and buffers that drove a scan output before stitching
    if net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
        return
    for term in list(net.getITerms()):
        inst = term.getInst()
        term.disconnect()
        if any(pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal()):
            continue
        inputs = [pin.getNet() for pin in inst.getITerms() if pin.isInputSignal() and pin.getNet()]
        odb.dbInst_destroy(inst)
        for source in inputs:
            prune(source)
    odb.dbNet_destroy(net)


def stitch(block):
    unit = block.getDbUnitsPerMicron()
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith(PREFIX + "sdf")]
    domains = {}
    for flop in flops:
        clock = clock_of(flop)
        if clock not in CHAIN_CLOCKS:
            sys.exit(f"{flop.getName()} is clocked from {clock}, which has no chain")
        domains[flop.getName()] = clock
    stages = first_stages(flops, domains)

    chains = []
    for clock in dict.fromkeys(CHAIN_CLOCKS):
        members = serpentine([flop for flop in flops if domains[flop.getName()] == clock], unit)
        count = CHAIN_CLOCKS.count(clock)
        size = -(-len(members) // count)
        chains += [members[i * size:(i + 1) * size] for i in range(count)]

    for index, chain in enumerate(chains):
        if not chain:
            sys.exit(f"chain {index} on {CHAIN_CLOCKS[index]} is empty")
        # swap a synchronizer stage away from the chain end, and a flip-flop
        # without a reset pin where the chain has one with it: the SRAM address
        # and write data registers hold no known value after reset, and one at
        # the end left a scan output unknown in func mode. The clk_cfg chain has
        # synchronous resets only
        ends = [position for position in range(len(chain) - 1, -1, -1) if chain[position].getName() not in stages]
        if not ends:
            sys.exit(f"chain {index} holds synchronizer stages only")
        ends.sort(key=lambda position: not has_reset(chain[position]))
        chain.append(chain.pop(ends[0]))

        scan_in = block.findBTerm(f"scan_in[{index}]")
        net = scan_in.getNet()
        if net is None:
            net = odb.dbNet_create(block, f"scan_in[{index}]")
            scan_in.connect(net)
        chain[0].findITerm("SCD").connect(net)
        for previous, flop in zip(chain, chain[1:]):
            flop.findITerm("SCD").connect(output_net(block, previous))

        scan_out = block.findBTerm(f"scan_out[{index}]")
        tie = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(output_net(block, chain[-1]))
        if tie is not None:
            prune(tie)
        print(f"chain {index}: {CHAIN_CLOCKS[index]}, {len(chain)} flip-flops, ends at {chain[-1].getName()}")
    return chains


if __name__ == "__main__":
    from openroad import Design, Tech

    stage = os.environ["STAGE_DIR"]
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{stage}/global_place.odb")
    stitch(design.getBlock())
    design.writeDb(f"{stage}/stitched.odb")
