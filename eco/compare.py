import argparse
import collections
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

parser = argparse.ArgumentParser()
parser.add_argument("released")
parser.add_argument("patched")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
out = Path(arguments.out)

cells = {}
for path in arguments.liberty:
    cells.update(nl.read_liberty(path))
designs = {"old": nl.read_verilog(arguments.released, cells), "new": nl.read_verilog(arguments.patched, cells)}


def combinational(design, name):
    cell = cells.get(design.instances[name].cell)
    return cell is not None and cell.combinational


# both netlists in one BLIF: register outputs, macro outputs and input ports are the
# shared inputs, and every input pin of a register, clock gate or macro and every
# output port is compared with its namesake through an XOR. Every net driven by a
# gate is an output too, so that the nets that the reduced network drives from one
# node are the equivalent ones
ids = collections.defaultdict(lambda: f"s{len(ids)}")
lines = [".names zero", ".names one", "1"]


def signal(side, design, net):
    value = nl.constant(net)
    if value is not None:
        return ("zero", "one")[value]
    if net in design.inputs:
        return ids[("port", net)]
    source = design.drivers.get(net)
    if source is None:
        return ids[("open", side, net)]
    name, pin = source
    if combinational(design, name):
        return ids[(side, net)]
    return ids[("pin", name, pin)]


ends = {}
internal = {}
for side, design in designs.items():
    ends[side] = {}
    for one in design.instances.values():
        cell = cells.get(one.cell)
        if cell is not None and cell.combinational:
            for pin, function in cell.outputs.items():
                net = one.pins.get(pin)
                if net is None:
                    continue
                pins, rows = nl.truth_rows(function)
                inputs = [signal(side, design, one.pins.get(name, "1'b0")) for name in pins]
                lines.append(f".names {' '.join(inputs)} {ids[(side, net)]}")
                lines += [f"{row} 1" for row in rows] if pins else (["1"] if rows else [])
                internal[(side, net)] = ids[(side, net)]
        else:
            for pin, net in one.pins.items():
                if cell is None or pin.split("[")[0] not in cell.outputs:
                    ends[side][(one.name, pin)] = signal(side, design, net)
    for port in design.outputs:
        ends[side][(f"port:{port}", "")] = signal(side, design, port)

common = sorted(ends["old"].keys() & ends["new"].keys())
outputs = {}
for index, end in enumerate(common):
    outputs[f"x{index}"] = end
    lines.append(f".names {ends['old'][end]} {ends['new'][end]} x{index}")
    lines += ["10 1", "01 1"]
watched = {}
for index, (key, name) in enumerate(sorted(internal.items())):
    watched[f"w{index}"] = key
    lines += [f".names {name} w{index}", "1 1"]
shared = sorted(name for key, name in ids.items() if key[0] in ("port", "pin", "open"))
header = [".model miter", f".inputs {' '.join(shared)}", f".outputs {' '.join(list(outputs) + list(watched))}"]
(out / "miter.blif").write_text("\n".join(header + lines + [".end"]) + "\n")

# functionally reduced AIG: equal functions share a node, so an XOR of two becomes 0
script = f"read_blif {out}/miter.blif; strash; fraig -C 100000; strash; write_blif {out}/reduced.blif"
result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
(out / "abc.log").write_text(result.stdout + result.stderr)
if result.returncode != 0:
    sys.exit(f"yosys-abc failed, see {out}/abc.log")

# each output followed through single-input covers to its node, a constant or an input
definitions = {}
reduced = (out / "reduced.blif").read_text().replace("\\\n", " ").split("\n")
for index, line in enumerate(reduced):
    words = line.split()
    if words and words[0] == ".names":
        cover = []
        row = index + 1
        while row < len(reduced) and reduced[row].strip() and not reduced[row].startswith("."):
            cover.append(reduced[row].strip())
            row += 1
        definitions[words[-1]] = (words[1:-1], cover)


def resolve(name):
    inverted = 0
    while name in definitions:
        inputs, cover = definitions[name]
        if not inputs:
            return ("constant", int(cover == ["1"]) ^ inverted)
        if len(inputs) > 1 or cover not in (["1 1"], ["0 1"]):
            break
        inverted ^= cover == ["0 1"]
        name = inputs[0]
    return (name, inverted)


zero = {name for name in outputs if resolve(name) == ("constant", 0)}
classes = collections.defaultdict(list)
for name, key in watched.items():
    classes[resolve(name)].append(key)

# equivalent nets of the released netlist for each net of the patched one
with open(out / "equivalents.txt", "w") as equivalents:
    for members in classes.values():
        old = sorted(net for side, net in members if side == "old")
        if old:
            for side, net in members:
                if side == "new":
                    equivalents.write(f"{net}\t{' '.join(old)}\n")

differing = collections.defaultdict(list)
for name, end in outputs.items():
    if name not in zero:
        differing[end[0]].append(end[1])
added = sorted({end[0] for end in ends["new"].keys() - ends["old"].keys()})
removed = sorted({end[0] for end in ends["old"].keys() - ends["new"].keys()})
ports = [name for name in added + removed if name.startswith("port:")]
if ports:
    sys.exit(f"ports differ between the netlists: {' '.join(ports)}")
rows = [("changed", name, " ".join(sorted(pins))) for name, pins in sorted(differing.items())]
rows += [("added", name, designs["new"].instances[name].cell) for name in added]
rows += [("removed", name, designs["old"].instances[name].cell) for name in removed]
(out / "registers.txt").write_text("".join(f"{kind}\t{name}\t{detail}\n" for kind, name, detail in rows))
print(f"{len(common)} inputs of registers, clock gates, macros and output ports compared, "
      f"{len(outputs) - len(zero)} differ")
for row in rows:
    print("\t".join(row))
