import argparse
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
import netlist as nl

MACRO_PREFIX = "sky130_sram_"
PORT_PINS = ("csb0", "web0", "wmask0", "addr0", "din0")
SCAN_PINS = ("SCD", "SCE")
CORE_CLOCK = "clk_core"
CFG_CLOCK = "clk_cfg"

# flattening names a register after the top-level net it drives, so a flag
# may carry its module's prefix or none
HANDSHAKE = re.compile(r"(core_registers\.)?access_(ack|busy)_reg")


# liberty storage groups
def read_storage(path):
    registers, gates = {}, {}
    group = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    depth = 0
    cell = kind = pin = None
    with open(path) as text:
        for line in text:
            opened = group.match(line)
            found = attribute.match(line)
            if opened and depth == 1 and opened.group(1) == "cell":
                cell = opened.group(2).strip().strip('"')
            elif opened and depth == 2 and cell:
                kind, pin = opened.group(1), opened.group(2).strip().strip('"')
                if kind == "ff":
                    registers[cell] = {}
            elif found and cell and depth == 3 and kind == "ff":
                registers[cell][found.group(1)] = found.group(2).strip()
            elif found and cell and depth == 3 and kind == "pin" and found.group(1) == "clock_gate_clock_pin":
                gates[cell] = pin
            depth += line.count("{") - line.count("}")
            if depth < 3:
                kind = None
            if depth < 2:
                cell = None
    return registers, gates


def pins_of(text):
    return nl.function_pins(nl.parse_function(text)) if text else []


class Design:
    def __init__(self, netlist, cells, registers, gates):
        self.netlist = netlist
        self.cells = cells
        self.gates = gates
        self.registers = {}
        for name, instance in netlist.instances.items():
            storage = registers.get(instance.cell)
            if storage is not None:
                inputs = cells[instance.cell].inputs
                self.registers[name] = {
                    "clock": pins_of(storage.get("clocked_on")),
                    "data": [pin for pin in pins_of(storage.get("next_state")) if pin in inputs and pin not in SCAN_PINS],
                    "clear": pins_of(storage.get("clear")),
                    "set": pins_of(storage.get("preset")),
                }
        self.functions = {}
        self.values = {}
        self.clocks = {}

    def net(self, name, pin):
        return self.netlist.instances[name].pins.get(pin)

    def function(self, name, pin):
        cell = self.netlist.instances[name].cell
        key = (cell, pin)
        if key not in self.functions:
            self.functions[key] = nl.parse_function(self.cells[cell].outputs[pin])
        return self.functions[key]

    def combinational(self, name):
        return self.cells[self.netlist.instances[name].cell].combinational

    # constant value of a net, or None
    def value(self, net):
        if net in self.values:
            return self.values[net]
        self.values[net] = None
        result = nl.constant(net)
        source = self.netlist.drivers.get(net)
        if result is None and source and self.combinational(source[0]):
            node = self.function(*source)
            inputs = {pin: self.value(self.net(source[0], pin)) for pin in nl.function_pins(node)}
            if None not in inputs.values():
                result = nl.evaluate(node, inputs)
        self.values[net] = result
        return result

    # asynchronous kinds that are not tied off
    def asynchronous(self, name):
        kinds = []
        for kind in ("clear", "set"):
            pins = self.registers[name][kind]
            if any(self.value(self.net(name, pin)) != 1 for pin in pins):
                kinds.append(kind)
        return kinds

    # registers, macros and ports behind the nets, through combinational cells
    def cone(self, nets):
        found, seen = set(), set()
        stack = [net for net in nets if net]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.netlist.drivers.get(net)
            if source is None:
                if net in self.netlist.inputs:
                    found.add(net)
                continue
            name, pin = source
            if self.combinational(name):
                stack += [self.net(name, one) for one in nl.function_pins(self.function(name, pin))
                          if self.net(name, one)]
            else:
                found.add(name)
        return found

    def data_cone(self, name):
        return self.cone(self.net(name, pin) for pin in self.registers[name]["data"])

    # clock port through buffers, inverters and clock gates
    def clock(self, name):
        net = self.net(name, self.registers[name]["clock"][0])
        trail = []
        while net is not None and net not in self.clocks and net not in trail:
            trail.append(net)
            source = self.netlist.drivers.get(net)
            if source is None:
                self.clocks[net] = net if net in self.netlist.inputs else None
                break
            driver, pin = source
            cell = self.netlist.instances[driver].cell
            if cell in self.gates:
                net = self.net(driver, self.gates[cell])
            elif self.combinational(driver) and len(nl.function_pins(self.function(driver, pin))) == 1:
                net = self.net(driver, nl.function_pins(self.function(driver, pin))[0])
            else:
                self.clocks[net] = None
                break
        port = self.clocks.get(net)
        for one in trail:
            self.clocks[one] = port
        return port


# statements the reader would skip
def unparsed(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
    modules = 0
    for statement in re.split(r";\s*\n", text):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if re.match(r"module\s", statement):
            modules += 1
            if modules == 1:
                continue
        elif re.match(r"(input|output|inout|wire)\s", statement):
            continue
        else:
            found = instance.match(statement)
            if found and not connection.sub("", found.group(3)).replace(",", "").strip():
                continue
        yield " ".join(statement.split())[:100]


def group(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def flip_flops(number):
    return f"{number} flip-flop{'' if number == 1 else 's'}"


def groups(names):
    return ", ".join(sorted({group(name) for name in names}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()
    start = time.time()
    problems = []

    cells, registers, gates = {}, {}, {}
    for path in arguments.liberty:
        cells.update(nl.read_liberty(path))
        found_registers, found_gates = read_storage(path)
        registers.update(found_registers)
        gates.update(found_gates)

    problems += [f"unparsed statement: {text}" for text in unparsed(arguments.netlist)]
    try:
        netlist = nl.read_verilog(arguments.netlist, cells)
        missing = sorted({one.cell for one in netlist.instances.values() if one.cell not in cells})
        problems += [f"cell missing from the Liberty: {cell}" for cell in missing]
    except ValueError as error:
        problems.append(str(error))
        missing = True
    if missing:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"reset order: FAIL, {len(problems)} netlist problems, no register checked")
        return 1
    design = Design(netlist, cells, registers, gates)

    # reset sources
    asynchronous_nets = [design.net(name, pin) for name, register in design.registers.items()
                         for pin in register["clear"] + register["set"]]
    reset_sources = {name for name in design.cone(asynchronous_nets) if name in design.registers}

    failures = defaultdict(lambda: {"kinds": set(), "names": set(), "seen": set()})
    exempt = defaultdict(lambda: {"names": set(), "seen": set()})

    def note(table, key, source, seen, kinds=()):
        table[key]["names"].add(source)
        table[key]["seen"].add(seen)
        if kinds:
            table[key]["kinds"].update(kinds)

    # port registers
    macros = sorted(name for name, one in netlist.instances.items() if one.cell.startswith(MACRO_PREFIX))
    port_nets = [net for name in macros for pin, net in netlist.instances[name].pins.items()
                 if pin.split("[")[0] in PORT_PINS]
    port_registers = sorted(name for name in design.cone(port_nets) if name in design.registers)
    for name in port_registers:
        kinds = design.asynchronous(name)
        if kinds:
            note(failures, ("port", group(name)), name, name, kinds)
        for source in design.data_cone(name):
            kinds = design.asynchronous(source) if source in design.registers else []
            if kinds and source in reset_sources:
                note(exempt, ("port", group(source), "reset synchronizer, the deselect"), source, name)
            elif kinds:
                note(failures, ("port", group(source)), source, name, kinds)

    # answer registers
    answer_registers = []
    for name in sorted(design.registers):
        if design.clock(name) != CFG_CLOCK:
            continue
        core = [source for source in design.data_cone(name)
                if source in design.registers and design.clock(source) == CORE_CLOCK]
        if core:
            answer_registers.append(name)
        for source in core:
            kinds = design.asynchronous(source)
            if kinds and HANDSHAKE.fullmatch(source):
                note(exempt, ("answer", group(source), "handshake flag, sampled alone"), source, name)
            elif kinds and source in reset_sources:
                note(exempt, ("answer", group(source), "reset synchronizer, sampled alone"), source, name)
            elif kinds:
                note(failures, ("answer", group(source)), source, name, kinds)

    if not macros:
        problems.append("no SRAM macro in the netlist")
    if macros and not port_registers:
        problems.append("no flip-flop drives an SRAM port-0 input")
    if not answer_registers:
        problems.append(f"no {CFG_CLOCK} flip-flop samples a {CORE_CLOCK} flip-flop")

    # report
    for problem in problems:
        print(f"FAIL {problem}")
    summary = []
    for rule in ("port", "answer"):
        found = sorted((name, failure) for (one, name), failure in failures.items() if one == rule)
        for name, failure in found:
            kinds = " and ".join(sorted(failure["kinds"]))
            print(f"FAIL {rule} rule: {name}, {flip_flops(len(failure['names']))} with an asynchronous {kinds}, "
                  f"seen by {groups(failure['seen'])}")
        total = sum(len(failure["names"]) for _, failure in found)
        summary.append(f"{rule} rule {len(found)} groups ({flip_flops(total)}) failing")
    for (rule, name, reason), entry in sorted(exempt.items()):
        print(f"exempt from the {rule} rule: {name}, {reason}, seen by {groups(entry['seen'])}")
    passed = not (problems or failures)
    print(f"reset order: {'PASS' if passed else 'FAIL'}, {len(macros)} macros, "
          f"{len(port_registers)} port registers, {len(answer_registers)} answer registers; "
          f"{', '.join(summary)}, {len(problems)} netlist problems ({time.time() - start:.1f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
