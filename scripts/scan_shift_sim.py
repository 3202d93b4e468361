#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "netlist" / "scan_shift_tb.v"
TOP = "tributary"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PREFIX = "sky130_fd_sc_hd__"
CHAINS = 9
CHAINS_PER_CLOCK = {"clk_core": 6, "clk_cfg": 1, "clk_chip": 1, "clk_obs": 1}
SCAN_FLOPS = {"sdfbbn", "sdfbbp", "sdfrbp", "sdfrtn", "sdfrtp", "sdfsbp", "sdfstp", "sdfxbp", "sdfxtp", "sedfxbp", "sedfxtp"}
CLOCK_GATES = {"dlclkp", "sdlclkp"}
EXTRA_CYCLES = 128
SEARCH = 16
VERDICT = "scan shift check"


def fail(message):
    print(f"{VERDICT}: FAIL, {message}")
    sys.exit(1)


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit = Path(pdk) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd"
    models = [kit / "verilog" / "primitives.v", kit / "verilog" / "sky130_fd_sc_hd.v"]
    return models, kit / "lib" / "sky130_fd_sc_hd__ss_100C_1v60.lib"


def base_name(cell):
    return re.sub(r"_\d+$", "", cell.removeprefix(PREFIX))


def read_liberty(path):
    # pin directions and output functions of every cell
    cells = {}
    pins = None
    pin = None
    with path.open() as liberty:
        for line in liberty:
            line = line.strip()
            if line.startswith("cell ("):
                pins = cells.setdefault(line.split('"')[1], {})
                pin = None
            elif line.startswith("pin (") and pins is not None:
                pin = pins.setdefault(line.split('"')[1], {"direction": "", "function": ""})
            elif line.startswith(("pg_pin (", "bus (")):
                pin = None
            elif pin is not None and line.startswith(("direction :", "function :")):
                key = line.split(":")[0].strip()
                pin[key] = line.split('"')[1] if '"' in line else line.split(":")[1].strip(" ;")
    return cells


class Parser:
    TOKEN = re.compile(
        r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
        r"|(\\\S+)"
        r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
        r"|([A-Za-z_][\w$]*)"
        r"|(.)",
        re.S,
    )

    def __init__(self, text):
        self.tokens = []
        for match in self.TOKEN.finditer(text):
            escaped, number, word, symbol = match.groups()
            if escaped:
                self.tokens.append(("name", escaped[1:]))
            elif number:
                self.tokens.append(("number", number))
            elif word:
                self.tokens.append(("name", word))
            elif symbol:
                self.tokens.append(("symbol", symbol))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        _, found = self.take()
        if found != value:
            raise SyntaxError(f"expected '{value}', found '{found}' at token {self.position}")

    def skip_to(self, value):
        while self.peek()[1] != value:
            if self.take()[0] == "end":
                raise SyntaxError(f"missing '{value}'")
        self.take()

    def range(self):
        self.expect("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take()[1])
        self.expect("]")
        return high, low


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    if step is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * step if digit in "xz?" else format(int(digit, 16), f"0{step}b") for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = []
        parser = Parser(path.read_text())
        while parser.peek()[0] != "end":
            if parser.take()[1] == "module" and parser.take()[1] == top:
                parser.skip_to(";")
                self.module(parser)
                return
        raise SyntaxError(f"no module {top}")

    def bits(self, parser):
        kind, value = parser.take()
        if value == "{":
            if parser.peek()[0] == "number" and parser.tokens[parser.position + 1][1] == "{":
                count = int(parser.take()[1])
                parser.expect("{")
                inner = self.bits(parser)
                parser.expect("}")
                parser.expect("}")
                return inner * count
            bits = self.bits(parser)
            while parser.peek()[1] == ",":
                parser.take()
                bits += self.bits(parser)
            parser.expect("}")
            return bits
        if kind == "number":
            return constant_bits(value)
        if kind != "name":
            raise SyntaxError(f"unexpected '{value}' in an expression")
        if parser.peek()[1] == "[":
            high, low = parser.range()
        elif value in self.widths:
            high, low = self.widths[value]
        else:
            return [value]
        step = -1 if high >= low else 1
        return [f"{value}[{index}]" for index in range(high, low + step, step)]

    def module(self, parser):
        while True:
            kind, word = parser.take()
            if word == "endmodule" or kind == "end":
                return
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                if parser.peek()[1] == "signed":
                    parser.take()
                span = parser.range() if parser.peek()[1] == "[" else None
                while True:
                    name = parser.take()[1]
                    if span:
                        self.widths[name] = span
                    if word in ("input", "output", "inout"):
                        self.ports[name] = word
                    if parser.take()[1] == ";":
                        break
            elif word == "assign":
                while True:
                    left = self.bits(parser)
                    parser.expect("=")
                    right = self.bits(parser)
                    self.aliases += zip(reversed(left), reversed(right))
                    if parser.take()[1] == ";":
                        break
            elif kind == "name":
                self.instance(parser, word)
            else:
                raise SyntaxError(f"unexpected '{word}'")

    def instance(self, parser, cell):
        if parser.peek()[1] == "#":
            parser.take()
            parser.expect("(")
            depth = 1
            while depth:
                value = parser.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = parser.take()[1]
        parser.expect("(")
        pins = {}
        while parser.peek()[1] != ")":
            parser.expect(".")
            pin = parser.take()[1]
            parser.expect("(")
            pins[pin] = self.bits(parser) if parser.peek()[1] != ")" else []
            parser.expect(")")
            if parser.peek()[1] == ",":
                parser.take()
        parser.expect(")")
        parser.expect(";")
        self.instances.append((cell, name, pins))


class Design:
    def __init__(self, netlist, liberty):
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for left, right in netlist.aliases:
            parent[find(left)] = find(right)
        self.net = find

        self.cells = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unknown_cells = set()
        for cell, name, pins in netlist.instances:
            library = liberty.get(cell)
            if library is None:
                if any(pins.values()) and cell != SRAM:
                    self.unknown_cells.add(cell)
                continue
            self.cells[name] = cell
            self.pins[name] = {pin: find(bits[0]) for pin, bits in pins.items() if len(bits) == 1}
            for pin, net in self.pins[name].items():
                direction = library.get(pin, {}).get("direction")
                if direction == "output":
                    self.drivers[net].append((name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))

        self.port_bits = {}
        for port, direction in netlist.ports.items():
            if port in netlist.widths:
                high, low = netlist.widths[port]
                step = -1 if high >= low else 1
                bits = [f"{port}[{index}]" for index in range(high, low + step, step)]
            else:
                bits = [port]
            for bit in bits:
                self.port_bits[bit] = find(bit)
                if direction == "input":
                    self.drivers[find(bit)].append((None, bit))
                else:
                    self.loads[find(bit)].append((None, bit))

        self.constants = {find(bit): bit for bit in list(parent) if bit.startswith("1'b")}

        # buffers and inverters by their Liberty function
        self.passes = {}
        for cell in set(self.cells.values()):
            inputs = [pin for pin, data in liberty[cell].items() if data["direction"] == "input"]
            outputs = [(pin, data["function"]) for pin, data in liberty[cell].items() if data["direction"] == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                pin, function = outputs[0]
                source = inputs[0]
                if function.strip("()") == source:
                    self.passes[cell] = (source, pin, 0)
                elif function.strip("()") == f"!{source}":
                    self.passes[cell] = (source, pin, 1)

        self.scan_flops = [name for name, cell in self.cells.items() if base_name(cell) in SCAN_FLOPS]
        self.plain_flops = [
            name for name, cell in self.cells.items()
            if base_name(cell).startswith(("df", "edf")) and base_name(cell) not in SCAN_FLOPS
        ]
        self.clock_cache = {}

    def clock_of(self, flop):
        pins = self.pins[flop]
        net = pins.get("CLK", pins.get("CLK_N"))
        path = []
        while net is not None and net not in self.clock_cache:
            path.append(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                source = "undriven" if not drivers else "several drivers"
                break
            name, pin = drivers[0]
            if name is None:
                source = pin
                break
            cell = self.cells[name]
            if cell in self.passes:
                net = self.pins[name].get(self.passes[cell][0])
            elif base_name(cell) in CLOCK_GATES:
                net = self.pins[name].get("CLK")
            else:
                source = f"{name} ({cell})"
                break
            if len(path) > 256:
                source = "a clock loop"
                break
        else:
            source = self.clock_cache.get(net, "unconnected")
        for visited in path:
            self.clock_cache[visited] = source
        return source

    def successors(self, start, parity):
        # scan inputs and scan outputs reached through buffers and inverters
        found = []
        stack = [(start, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin, parity))
                    continue
                cell = self.cells[name]
                if pin == "SCD" and base_name(cell) in SCAN_FLOPS:
                    found.append((name, pin, parity))
                elif cell in self.passes and self.passes[cell][1] in self.pins[name]:
                    stack.append((self.pins[name][self.passes[cell][1]], parity ^ self.passes[cell][2]))
        return found

    def trace(self, index, chained):
        # returns the flip-flops from scan_in to scan_out, the output inversion and any fault
        start = self.port_bits.get(f"scan_in[{index}]")
        if start is None:
            return [], 0, f"the netlist has no port scan_in[{index}]"
        members = []
        outputs = [(start, 0)]
        while True:
            found = []
            for net, parity in outputs:
                found += self.successors(net, parity)
            last = members[-1] if members else f"scan_in[{index}]"
            if not found:
                return members, 0, f"stops at {last}, which drives no scan input and no scan_out"
            if len(found) > 1:
                targets = ", ".join(name or pin for name, pin, _ in found[:4])
                return members, 0, f"forks after {last} into {targets}"
            name, pin, parity = found[0]
            if name is None:
                if pin != f"scan_out[{index}]":
                    return members, parity, f"ends at {pin} instead of scan_out[{index}]"
                return members, parity, None
            if name in chained:
                return members, 0, f"runs into {name}, already in chain {chained[name]}"
            chained[name] = index
            members.append(name)
            pins = self.pins[name]
            outputs = [(pins[pin], parity ^ flip) for pin, flip in (("Q", 0), ("Q_N", 1)) if pin in pins]


def write_shift_cone(design, netlist, path):
    # keeps every flip-flop and the logic that drives its clock, reset, scan and enable pins
    # and the scan outputs, and leaves each D pin open, so an enable that fails in shift
    # shows up as X instead of a bit of functional data
    flops = set(design.scan_flops) | set(design.plain_flops)
    keep = set(flops)
    stack = [net for flop in flops for pin, net in design.pins[flop].items() if pin not in ("D", "Q", "Q_N")]
    stack += [net for bit, net in design.port_bits.items() if bit.startswith("scan_out[")]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, _ in design.drivers.get(net, []):
            if name is None or name in keep:
                continue
            keep.add(name)
            stack += list(design.pins[name].values())

    names = {}
    for bit, net in design.port_bits.items():
        names.setdefault(net, bit)

    def expression(bit):
        net = design.net(bit)
        if net in design.constants:
            return design.constants[net]
        if net not in names:
            names[net] = f"net_{len(names)}"
        return names[net]

    body = []
    for cell, name, pins in netlist.instances:
        if name not in keep:
            continue
        connections = [
            f".{pin}({expression(bits[0])})"
            for pin, bits in pins.items()
            if len(bits) == 1 and not (name in flops and pin == "D")
        ]
        body.append(f"  {cell} \\{name} ({', '.join(connections)});")

    lines = [f"module {TOP}({', '.join(netlist.ports)});"]
    for port, direction in netlist.ports.items():
        span = netlist.widths.get(port)
        lines.append(f"  {direction} {f'[{span[0]}:{span[1]}] ' if span else ''}{port};")
    lines += [f"  wire {name};" for name in names.values() if name.startswith("net_")]
    for bit in design.port_bits:
        if netlist.ports[re.sub(r"\[\d+\]$", "", bit)] == "output" and expression(bit) != bit:
            lines.append(f"  assign {bit} = {expression(bit)};")
    lines += body
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(keep)


def wrong_bits(stream, observed, delay, parity):
    # the bit driven in cycle c leaves a chain of length n in cycle c + n
    wrong = []
    for cycle in range(delay, len(observed)):
        expected = str(stream[cycle - delay] ^ parity)
        if observed[cycle] != expected:
            wrong.append((cycle, expected, observed[cycle]))
    return wrong


def run(command, seconds, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {seconds:.0f} s")
    log.write_text(result.stdout + result.stderr)
    return result


def show_tail(text, lines=20):
    for line in text.strip().splitlines()[-lines:]:
        print(f"  {line}")


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of the tributary netlist.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "netsim" / "scan_shift")
    parser.add_argument("--timeout", type=float, default=180, help="seconds for each of compile and simulation")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.monotonic()

    models, liberty_path = kit_paths()
    missing = [str(path) for path in models + [arguments.netlist, BENCH, liberty_path] if not path.is_file()]
    if missing:
        fail(f"missing {', '.join(missing)}")
    arguments.work.mkdir(parents=True, exist_ok=True)
    print(f"netlist {arguments.netlist}")

    # chains from the netlist
    try:
        netlist = Netlist(arguments.netlist, TOP)
        design = Design(netlist, read_liberty(liberty_path))
    except (SyntaxError, ValueError, IndexError) as error:
        fail(f"the netlist cannot be read: {error}")
    faults = []
    chained = {}
    chains = []
    print(f"{'chain':>5} {'flops':>6}  {'clock':10} {'inverted':8}  last flip-flop")
    for index in range(CHAINS):
        members, parity, fault = design.trace(index, chained)
        clocks = Counter(design.clock_of(flop) for flop in members)
        if len(clocks) > 1:
            clock = ", ".join(f"{name} ({count})" for name, count in clocks.items())
        else:
            clock = next(iter(clocks), "-")
        print(f"{index:>5} {len(members):>6}  {clock:10} {'yes' if parity else 'no':8}  {members[-1] if members else '-'}")
        if fault:
            faults.append(f"chain {index} {fault}")
        elif not members:
            faults.append(f"chain {index} holds no flip-flop")
        if len(clocks) > 1:
            faults.append(f"chain {index} mixes clock domains: {clock}")
        elif members and clock not in CHAINS_PER_CLOCK:
            faults.append(f"chain {index} is clocked from {clock}")
        chains.append((members, parity, clock, fault is None and bool(members)))

    census = Counter(clock for members, _, clock, _ in chains if members)
    if set(census) <= set(CHAINS_PER_CLOCK) and census != Counter(CHAINS_PER_CLOCK):
        wanted = ", ".join(f"{count} on {clock}" for clock, count in CHAINS_PER_CLOCK.items())
        faults.append(f"chains per clock are {dict(census)}, expected {wanted}")
    loose = [flop for flop in design.scan_flops if flop not in chained]
    if loose:
        faults.append(f"{len(loose)} scan flip-flops are on no chain, such as {', '.join(loose[:3])}")
    if design.plain_flops:
        examples = ", ".join(design.plain_flops[:3])
        faults.append(f"{len(design.plain_flops)} flip-flops have no scan input, such as {examples}")
    if design.unknown_cells:
        faults.append(f"cells missing from the Liberty: {', '.join(sorted(design.unknown_cells)[:5])}")
    print(f"{len(design.scan_flops)} scan flip-flops, {len(chained)} on chains")

    # patterns
    # every scan_in gets its own random stream, longer than the longest chain
    longest = max((len(members) for members, *_ in chains), default=0)
    cycles = 2 * longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    streams = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(CHAINS)]
    pattern_file = arguments.work / "patterns.txt"
    rows = ["".join(str(streams[i][cycle]) for i in reversed(range(CHAINS))) for cycle in range(cycles)]
    pattern_file.write_text("\n".join(rows) + "\n")

    # compile and shift
    # the kit's functional models need a clock-to-output delay on every flip-flop, because
    # the clock buffers have none and a zero-delay flop races its neighbours
    cone = arguments.work / "shift_cone.v"
    kept = write_shift_cone(design, netlist, cone)
    print(f"shift cone: {kept} of {len(netlist.instances)} cells")
    sources = models + [cone, BENCH]
    image = arguments.work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", str(image)]
    result = run(command + [str(path) for path in sources], arguments.timeout, arguments.work / "compile.log")
    if result.returncode != 0:
        show_tail(result.stdout + result.stderr)
        for fault in faults:
            print(f"fault: {fault}")
        fail("the shift cone of the netlist does not compile")
    port_warnings = [line for line in result.stderr.splitlines() if BENCH.name in line and "warning" in line.lower()]
    if port_warnings:
        show_tail("\n".join(port_warnings))
        fail("the netlist's ports do not match the testbench")

    command = ["vvp", "-n", str(image), f"+patterns={pattern_file}", f"+cycles={cycles}"]
    result = run(command, arguments.timeout, arguments.work / "simulation.log")
    samples = {}
    finished = False
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "out":
            samples[int(fields[1])] = fields[2]
        finished = finished or line.startswith("shifted ")
    if result.returncode != 0 or not finished or len(samples) != cycles:
        show_tail(result.stdout + result.stderr)
        fail("the shift simulation did not finish")

    # compare
    print(f"shifted {cycles} cycles at 40 ns")
    for index, (members, parity, clock, intact) in enumerate(chains):
        if not intact:
            continue
        length = len(members)
        stream = streams[index]
        observed = [samples[cycle][CHAINS - 1 - index] for cycle in range(cycles)]
        wrong = wrong_bits(stream, observed, length, parity)
        if not wrong:
            print(f"chain {index}: {cycles - length} bits out as shifted in")
            continue
        cycle, expected, seen = wrong[0]
        message = f"chain {index} has {len(wrong)} wrong bits of {cycles - length}"
        message += f", first in cycle {cycle} ({seen} for {expected})"
        delays = range(max(0, length - SEARCH), min(cycles // 2, length + SEARCH) + 1)
        matches = [delay for delay in delays if not wrong_bits(stream, observed, delay, parity)]
        if matches:
            message += f", and shifts like a chain of {matches[0]}"
        faults.append(message)

    seconds = time.monotonic() - started
    if faults:
        for fault in faults:
            print(f"fault: {fault}")
        fail(f"{len(faults)} fault{'s' if len(faults) > 1 else ''} in the scan chains ({seconds:.0f} s)")
    summary = f"{CHAINS} chains of {len(chained)} flip-flops shift {cycles} cycles without a wrong bit"
    print(f"{VERDICT}: PASS, {summary} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
