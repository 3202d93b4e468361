import sys

import odb

CLEARANCE = 5.0
LENGTH = 1.0

AXI = ["awaddr", "awvalid", "awready", "wdata", "wstrb", "wvalid", "wready", "bresp", "bvalid", "bready",
       "araddr", "arvalid", "arready", "rdata", "rresp", "rvalid", "rready"]
CHIP = ["clk_chip", "rst_chip_n", "chip_data_a", "chip_pilot_a", "chip_data_b", "chip_pilot_b", "chip_epoch"]


def bits(block, prefix):
    terms = [term for term in block.getBTerms() if term.getName() == prefix or term.getName().startswith(prefix + "[")]
    return sorted(terms, key=lambda term: int(term.getName()[len(prefix) + 1:-1]) if "[" in term.getName() else 0)


def named(block, names):
    terms = []
    for name in names:
        found = bits(block, name)
        if not found:
            sys.exit(f"no port {name}")
        terms += found
    return terms


class Edge:
    def __init__(self, block, tech, side):
        self.block = block
        self.side = side
        unit = block.getDbUnitsPerMicron()
        self.unit = unit
        self.die = block.getDieArea()
        self.core = block.getCoreArea()
        vertical = side in ("west", "east")
        self.layer = tech.getDB().getTech().findLayer("met3" if vertical else "met2")
        track_pitch = self.layer.getPitchY() if vertical else self.layer.getPitchX()
        self.track_offset = self.layer.getOffsetY() if vertical else self.layer.getOffsetX()
        self.track_pitch = track_pitch
        self.pitch = 2 * track_pitch
        self.width = self.layer.getWidth()
        self.vertical = vertical
        if vertical:
            self.low, self.high = self.core.yMin(), self.core.yMax()
        else:
            self.low, self.high = self.core.xMin(), self.core.xMax()
        self.taken = []

    def block_range(self, low, high):
        self.taken.append((low, high))

    def free_spans(self):
        clearance = int(CLEARANCE * self.unit)
        spans = []
        start = self.low + clearance
        for low, high in sorted(self.taken):
            if low - clearance > start:
                spans.append((start, low - clearance))
            start = max(start, high + clearance)
        if self.high - clearance > start:
            spans.append((start, self.high - clearance))
        return spans

    def on_track(self, position, upward=True):
        tracks = -(-(position - self.track_offset) // self.track_pitch) if upward else (position - self.track_offset) // self.track_pitch
        return tracks * self.track_pitch + self.track_offset

    def add(self, term, position):
        half_width = self.width // 2
        length = int(LENGTH * self.unit)
        if self.side == "west":
            box = (self.die.xMin(), position - half_width, self.die.xMin() + length, position + half_width)
        elif self.side == "east":
            box = (self.die.xMax() - length, position - half_width, self.die.xMax(), position + half_width)
        elif self.side == "south":
            box = (position - half_width, self.die.yMin(), position + half_width, self.die.yMin() + length)
        else:
            box = (position - half_width, self.die.yMax() - length, position + half_width, self.die.yMax())
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, self.layer, *box)
        pin.setPlacementStatus("FIRM")

    def centered(self, terms, center, span):
        length = (len(terms) - 1) * self.pitch
        start = self.on_track(min(max(center - length // 2, span[0]), span[1] - length))
        if start < span[0] or start + length > span[1]:
            sys.exit(f"{len(terms)} pins do not fit the {self.side} span {span[0] / self.unit:.1f} to {span[1] / self.unit:.1f} um")
        for index, term in enumerate(terms):
            self.add(term, start + index * self.pitch)
        print(f"{self.side}: {terms[0].getName()} .. {terms[-1].getName()} from {start / self.unit:.2f} to {(start + length) / self.unit:.2f} um")

    def packed_from_end(self, terms):
        spans = list(reversed(self.free_spans()))
        index = 0
        for low, high in spans:
            position = self.on_track(high, upward=False)
            while index < len(terms) and position >= low:
                self.add(terms[index], position)
                print(f"{self.side}: {terms[index].getName()} at {position / self.unit:.2f} um")
                position -= self.pitch
                index += 1
        if index < len(terms):
            sys.exit(f"{len(terms) - index} {self.side} pins found no room")


def flush(box, core, side):
    return {"west": box.xMin() == core.xMin(), "east": box.xMax() == core.xMax(),
            "south": box.yMin() == core.yMin(), "north": box.yMax() == core.yMax()}[side]


def place(block, tech, boxes, keepout):
    core = block.getCoreArea()
    die = block.getDieArea()
    edges = {side: Edge(block, tech, side) for side in ("west", "east", "south", "north")}
    for box in boxes.values():
        for side, edge in edges.items():
            if flush(box, core, side):
                edge.block_range(*((box.yMin(), box.yMax()) if edge.vertical else (box.xMin(), box.xMax())))
    edges["east"].block_range(keepout.yMin(), keepout.yMax())
    edges["north"].block_range(keepout.xMin(), keepout.xMax())

    # west: axi nearest the middle of the edge, chip crossing in the southern span
    west = edges["west"]
    spans = west.free_spans()
    middle = (die.yMin() + die.yMax()) // 2
    axi_span = min(spans, key=lambda span: abs((span[0] + span[1]) // 2 - middle))
    axi = named(block, ["clk_cfg", "rst_cfg_n"] + [f"s_axi_{name}" for name in AXI])
    west.centered(axi, min(max(middle, axi_span[0]), axi_span[1]), axi_span)
    chip_span = spans[0] if spans[0] != axi_span else spans[1]
    west.centered(named(block, CHIP), (chip_span[0] + chip_span[1]) // 2, chip_span)

    # east: observation port below the keep-out
    east = edges["east"]
    obs_span = max(east.free_spans(), key=lambda span: span[1] - span[0])
    east.centered(named(block, ["clk_obs", "rst_obs_n", "obs_i", "obs_q"]), (obs_span[0] + obs_span[1]) // 2, obs_span)

    # south: dac in the east half, west of the corner macro
    south = edges["south"]
    spans = [(max(low, (die.xMin() + die.xMax()) // 2), high) for low, high in south.free_spans() if high > (die.xMin() + die.xMax()) // 2]
    dac_span = max(spans, key=lambda span: span[1] - span[0])
    south.centered(named(block, ["dac_i", "dac_q"]), (dac_span[0] + dac_span[1]) // 2, dac_span)

    # north: clk_core next to the keep-out, then reset and scan going west
    edges["north"].packed_from_end(named(block, ["clk_core", "rst_core_n", "scan_en", "scan_mode", "scan_in", "scan_out"]))

    unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins() and term.getSigType() not in ("POWER", "GROUND")]
    if unplaced:
        sys.exit(f"ports without a pin: {unplaced}")
