import re
import sys
from collections import Counter

import klayout.db as db

CUT_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
LIBRARY_CELLS = re.compile(r"^(sky130_fd_sc_hd__|sky130_sram_)")

gds, def_file, tech_lef = sys.argv[1:4]


# cut layer of each via, from the technology LEF and the DEF's own vias
def lef_vias(path):
    cuts = {}
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["VIA"]:
            name = words[1]
        elif words[:1] == ["END"] and name and words[1:2] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"] and words[1] in CUT_LAYERS:
            cuts[name] = words[1]
    return cuts


cuts = lef_vias(tech_lef)
expected = Counter()
section = None
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] in ("VIAS", "NETS", "SPECIALNETS") and section is None:
        section = words[0]
        continue
    if words[0] == "END" and words[1:2] == [section]:
        section = None
        continue
    if section == "VIAS":
        if words[0] == "-":
            via = words[1]
        for layer in words:
            if layer in CUT_LAYERS:
                cuts[via] = layer
    elif section == "NETS":
        for word in words:
            if word in cuts:
                expected[cuts[word]] += 1

if not expected:
    sys.exit(f"{def_file}: no vias found on signal nets")

# via shapes in the stream, outside the library cells
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
if top is None or top.name != "tributary":
    sys.exit(f"{gds}: top cell is {top.name if top else None}, not tributary")
found = Counter()
indexes = {name: layout.find_layer(*numbers) for name, numbers in CUT_LAYERS.items()}
per_cell = {}
for name, index in indexes.items():
    if index is not None:
        found[name] += top.shapes(index).size()
for inst in top.each_inst():
    cell = inst.cell
    if LIBRARY_CELLS.match(cell.name):
        continue
    if cell.cell_index() not in per_cell:
        per_cell[cell.cell_index()] = {
            name: sum(1 for _ in cell.begin_shapes_rec(index).each()) for name, index in indexes.items() if index is not None
        }
    for name, count in per_cell[cell.cell_index()].items():
        found[name] += count * inst.size()

failed = False
for name in CUT_LAYERS:
    status = "ok"
    if found[name] < expected[name]:
        status = "MISSING"
        failed = True
    print(f"{name:5s} {expected[name]:9d} vias on signal nets, {found[name]:9d} cut shapes in the stream  {status}")
if failed:
    sys.exit(f"{gds} lacks vias: was the DEF streamed with LEF paths that count from another folder?")
