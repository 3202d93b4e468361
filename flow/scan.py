import os
import re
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


# four values for the reset analysis: a constant 0 or 1, a known value that may
# change (KNOWN), and a possibly unknown one (UNKNOWN)
ZERO, ONE, KNOWN, UNKNOWN = "0", "1", "K", "X"


def join(a, b):
    if a == b:
        return a
    if UNKNOWN in (a, b):
        return UNKNOWN
    return KNOWN


def v_not(a):
    return {ZERO: ONE, ONE: ZERO}.get(a, a)


def v_and(values):
    if ZERO in values:
        return ZERO
    if UNKNOWN in values:
        return UNKNOWN
    if KNOWN in values:
        return KNOWN
    return ONE


def v_or(values):
    if ONE in values:
        return ONE
    if UNKNOWN in values:
        return UNKNOWN
    if KNOWN in values:
        return KNOWN
    return ZERO


def parse_function(text):
    # a Liberty function of !, & (or *), | (or +), parentheses, pins and constants
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|*+()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            inner = primary()
            return lambda pins: v_not(inner(pins))
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return inner
        if token in ("0", "1"):
            return lambda pins: token
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", token):
            return lambda pins: pins.get(token, UNKNOWN)
        raise ValueError(f"unparsed function {text!r}")

    def conjunction():
        terms = [primary()]
        while peek() in ("&", "*"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else (lambda pins: v_and([term(pins) for term in terms]))

    def disjunction():
        terms = [conjunction()]
        while peek() in ("|", "+"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else (lambda pins: v_or([term(pins) for term in terms]))

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return result


def liberty_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as lines:
        for line in lines:
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                cell, pin = found.group(1), None
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                functions.setdefault(cell, {})[pin] = parse_function(found.group(1))
    return functions


def unknown_after_reset(block, flops):
    # the flip-flops that can hold an unknown value in func mode after reset,
    # with the inputs held as the four-state check holds them: every input at 0
    # but the clocks, which change and so count as known, and the resets, low
    # and then released. An SRAM output and a flip-flop without a reset pin
    # start unknown, the others at their reset value. A gate's output follows
    # its Liberty function in four values, and a clock gate's is unknown if any
    # input is. While the resets are held, each pass clocks every flip-flop
    # once; after the release a flip-flop takes the join of every value that
    # its data input has while it may be clocked, until nothing changes. After
    # the release this is an over-estimate: a flip-flop that it calls known is
    # known in every cycle, whatever the clocks' phases
    functions = liberty_functions(os.environ["SLOW_LIB"])
    flop_names = {flop.getName() for flop in flops}
    value = {}
    for term in block.getBTerms():
        net = term.getNet()
        if net is None or term.getIoType() != "INPUT":
            continue
        name = term.getName()
        value[net.getId()] = KNOWN if name.startswith(("clk_", "rst_")) else ZERO

    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            for term in inst.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    value[term.getNet().getId()] = UNKNOWN
            continue
        inputs = {}
        outputs = []
        for term in inst.getITerms():
            net = term.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if term.isOutputSignal():
                outputs.append((term.getMTerm().getName(), net.getId()))
            elif term.isInputSignal():
                inputs[term.getMTerm().getName()] = net.getId()
        if not outputs:
            continue
        cells.append((inst.getName(), master.getName(), inputs, outputs))

    state = {}
    for flop in flops:
        if flop.findITerm("SET_B") is not None and flop.findITerm("SET_B").getNet() is not None:
            state[flop.getName()] = ONE
        elif has_reset(flop):
            state[flop.getName()] = ZERO
        else:
            state[flop.getName()] = UNKNOWN

    def evaluate(name, master, inputs, outputs, held=False):
        pins = {pin: value.get(net, UNKNOWN) for pin, net in inputs.items()}
        if name in flop_names and held:
            # a clock edge with the resets held low: the asynchronous resets
            # force their value, the others take their data input
            if pins.get("SCE") is not None:
                data = v_or([v_and([pins.get("D", UNKNOWN), v_not(pins["SCE"])]),
                             v_and([pins.get("SCD", UNKNOWN), pins["SCE"]])])
            else:
                data = pins.get("D", UNKNOWN)
            if pins.get("RESET_B") == ZERO:
                data = ZERO
            elif pins.get("SET_B") == ZERO:
                data = ONE
            state[name] = data
            result = {"Q": state[name], "Q_N": v_not(state[name])}
        elif name in flop_names:
            old = state[name]
            if old != UNKNOWN:
                if pins.get("SCE") is not None:
                    data = v_or([v_and([pins.get("D", UNKNOWN), v_not(pins["SCE"])]),
                                 v_and([pins.get("SCD", UNKNOWN), pins["SCE"]])])
                else:
                    data = pins.get("D", UNKNOWN)
                new = old
                if pins.get("CLK", UNKNOWN) == UNKNOWN:
                    new = UNKNOWN
                for pin, forced in (("RESET_B", ZERO), ("SET_B", ONE)):
                    if pin in inputs:
                        if pins[pin] == UNKNOWN:
                            new = UNKNOWN
                        elif pins[pin] != ONE:
                            new = join(new, forced)
                held = [pins[pin] for pin in ("RESET_B", "SET_B") if pin in inputs]
                if all(level != ZERO for level in held):
                    new = join(new, data)
                state[name] = new
            result = {"Q": state[name], "Q_N": v_not(state[name])}
        elif master in functions and all(pin in functions[master] for pin, _ in outputs):
            result = {pin: functions[master][pin](pins) for pin, _ in outputs}
        else:
            # a clock gate or another cell without a plain function
            known = all(level != UNKNOWN for level in pins.values())
            result = {pin: KNOWN if known else UNKNOWN for pin, _ in outputs}
        changed = False
        for pin, net in outputs:
            level = result.get(pin, UNKNOWN)
            if value.get(net) != level:
                value[net] = level
                changed = True
        return changed

    # the gates in topological order, so that each sees its inputs' values of
    # the same pass; a gate on a loop counts as unknown
    gates = [cell for cell in cells if cell[0] not in flop_names]
    registers = [cell for cell in cells if cell[0] in flop_names]
    driver = {}
    for index, (_, _, _, outputs) in enumerate(gates):
        for _, net in outputs:
            driver[net] = index
    waiting = [0] * len(gates)
    loads = [[] for _ in gates]
    for index, (_, _, inputs, _) in enumerate(gates):
        for net in set(inputs.values()):
            if net in driver:
                waiting[index] += 1
                loads[driver[net]].append(index)
    order = [index for index, count in enumerate(waiting) if count == 0]
    for index in order:
        for load in loads[index]:
            waiting[load] -= 1
            if waiting[load] == 0:
                order.append(load)
    looped = [index for index, count in enumerate(waiting) if count > 0]
    for index in looped:
        for _, net in gates[index][3]:
            value[net] = UNKNOWN
    if looped:
        print(f"gates on combinational loops, counted unknown: {len(looped)}")
    for name, _, _, outputs in registers:
        for pin, net in outputs:
            value[net] = state[name] if pin == "Q" else v_not(state[name])

    # reset: the four-state check holds every reset low for 40 cycles, which
    # gives the flip-flops with a synchronous reset their value; here the passes
    # with the resets held at 0 go on until the states repeat, up to 40
    for term in block.getBTerms():
        if term.getName().startswith("rst_") and term.getNet() is not None:
            value[term.getNet().getId()] = ZERO
    for sweep in range(40):
        for index in order:
            evaluate(*gates[index])
        before = dict(state)
        for cell in registers:
            evaluate(*cell, held=True)
        if state == before:
            break
    print(f"reset held for {sweep + 1} passes")
    for term in block.getBTerms():
        if term.getName().startswith("rst_") and term.getNet() is not None:
            value[term.getNet().getId()] = KNOWN

    # after reset, a pass evaluates every gate and then every flip-flop; states
    # only rise from a constant to KNOWN to UNKNOWN, so the passes end
    for sweep in range(100000):
        for index in order:
            evaluate(*gates[index])
        before = dict(state)
        for cell in registers:
            evaluate(*cell)
        if state == before:
            break
    print(f"reset analysis settled after {sweep + 1} passes")
    return {name for name, level in state.items() if level == UNKNOWN}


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
    unknown = unknown_after_reset(block, flops)
    print(f"flip-flops that can hold an unknown value after reset: {len(unknown)} of {len(flops)}")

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
        # that can hold an unknown value after reset where the chain has one
        # that cannot: the SRAM address and write data registers hold no known
        # value after reset, and one at the end left a scan output unknown in
        # func mode. A reset alone was not enough: on the second layout of
        # release 1.2 chain 3 ended on adaptation.pending_read[0], which has a
        # reset but loads !mem_write, and mem_write has none. The clk_cfg chain
        # has synchronous resets only
        ends = [position for position in range(len(chain) - 1, -1, -1) if chain[position].getName() not in stages]
        if not ends:
            sys.exit(f"chain {index} holds synchronizer stages only")
        ends.sort(key=lambda position: (chain[position].getName() in unknown, not has_reset(chain[position])))
        known = "known" if chain[ends[0]].getName() not in unknown else "possibly unknown"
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
        print(f"chain {index}: {CHAIN_CLOCKS[index]}, {len(chain)} flip-flops, ends at {chain[-1].getName()} ({known} after reset)")
    return chains


if __name__ == "__main__":
    from openroad import Design, Tech

    stage = os.environ["STAGE_DIR"]
    tech = Tech()
    design = Design(tech)
    design.readDb(f"{stage}/global_place.odb")
    stitch(design.getBlock())
    design.writeDb(f"{stage}/stitched.odb")
