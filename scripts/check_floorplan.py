import argparse
import math
import os
import re
import sys

import odb

# TARGETS
UTILIZATION_TOLERANCE = 2.0  # percentage points either side of the target
ASPECT_TARGET = 1.2
ASPECT_TOLERANCE = 0.035  # fraction of the target
STRIP_FRACTION = 0.06
STRIP_MIN_UM = 26.0
KEEPOUT_FRACTION = 1 / 8
KEEPOUT_TOP_LAYER = 8  # routing level of M8
CHANNEL_MAX_UM = 12.0
PAIR_CHANNEL_MIN_UM = 14.0  # shared pin channel of a scan-buffer pair
EDGE_TOLERANCE_UM = 1.0
MIRROR_TOLERANCE_UM = 0.01

# M4 and M6 tracks a micron after the global router's 25% derating and the
# M6 straps, the figure from which the corridor height is derived.
TRUNK_TRACKS_PER_UM = 25.6

TOP_PIN_SIDES = [
    (r"^vox_", "east"),
    (r"^(map_|ahb_)", "south"),
    (r"^(core_clk|fabric_clk|core_rst_n|fabric_rst_n|test_mode)$", "south"),
    (r"^res_", "north"),
    (r"^scan_", "west"),
]

LEVELS = {
    "ndt_lane": {
        "kind": "partition",
        "utilization": 54.0,
        "chains": 4,
        "max_layer": "M6",
        "bus_pins": r"^req_",
        "corridor_edge": "north",
        "macros": {"fakeram7_256x32": 2, "fakeram_256x64": 8},
    },
    "ndt_frontend": {
        "kind": "partition",
        "utilization": 52.0,
        "chains": 4,
        "max_layer": "M6",
        "bus_pins": r"^req_",
        "corridor_edge": "west",
        "macros": {},
    },
    "ndt_engine": {
        "kind": "top",
        "chains": 25,
        "max_layer": "M7",
        "macros": {"fakeram7_256x256": 4},
        "partitions": {"ndt_lane": 4, "ndt_frontend": 1},
    },
}

SIDES = ("north", "south", "east", "west")
OVERLAP_UM = 0.001


# REPORT
class Report:
    def __init__(self, level, pending, prefix="floorplan"):
        self.level = level
        self.prefix = prefix
        self.pending = pending
        self.used_pending = set()
        self.counts = {"PASS": 0, "MISS": 0, "PENDING": 0}

    def result(self, check, passed, text):
        key = self.prefix + "/" + self.level + "/" + check
        verdict = "PASS" if passed else "MISS"
        if not passed and key in self.pending:
            verdict = "PENDING"
            self.used_pending.add(key)
            text += f" (pending: {self.pending[key]})"
        self.counts[verdict] += 1
        print(f"{verdict:8s}{check:13s}{text}")

    def finish(self):
        own = [key for key in self.pending if key.startswith(self.prefix + "/" + self.level + "/")]
        for key in sorted(set(own) - self.used_pending):
            self.result("pending", False, f"row {key} covers no miss and must be removed")
        misses = self.counts["MISS"]
        print(f"{self.level}: {self.counts['PASS']} passed, {misses} missed, {self.counts['PENDING']} pending")
        return 1 if misses else 0


def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        return pending
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


# GEOMETRY
class Rect:
    def __init__(self, x0, y0, x1, y1):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1

    def width(self):
        return self.x1 - self.x0

    def height(self):
        return self.y1 - self.y0

    def area(self):
        return max(0.0, self.width()) * max(0.0, self.height())

    def overlap(self, other):
        return Rect(max(self.x0, other.x0), max(self.y0, other.y0),
                    min(self.x1, other.x1), min(self.y1, other.y1))

    # Edges that touch share a coordinate that the micron conversion may
    # leave a rounding error apart, so an overlap must exceed a database unit.
    def intersects(self, other):
        box = self.overlap(other)
        return box.width() > OVERLAP_UM and box.height() > OVERLAP_UM

    def centre(self):
        return ((self.x0 + self.x1) / 2, (self.y0 + self.y1) / 2)


def rect(box, dbu):
    return Rect(box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def union(rects):
    return Rect(min(r.x0 for r in rects), min(r.y0 for r in rects),
                max(r.x1 for r in rects), max(r.y1 for r in rects))


def side_of(box, frame):
    distance = {
        "west": box.x0 - frame.x0,
        "east": frame.x1 - box.x1,
        "south": box.y0 - frame.y0,
        "north": frame.y1 - box.y1,
    }
    side = min(distance, key=distance.get)
    return side if distance[side] <= EDGE_TOLERANCE_UM else "inside"


def pin_rect(bterm, dbu):
    boxes = [rect(box, dbu) for pin in bterm.getBPins() for box in pin.getBoxes()]
    return union(boxes) if boxes else None


def is_supply(bterm):
    return bterm.getSigType() in ("POWER", "GROUND")


# NETLIST HELPERS
def is_buffer(master):
    return re.match(r"^(BUF|INV|HB|CKINV)", master.getName()) is not None


def output_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_input(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "SIGNAL":
            return iterm
    return None


def is_scan_flop(master):
    return master.findMTerm("SI") is not None and master.findMTerm("SE") is not None


def clock_root(iterm, limit=64):
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster()
        if master.isBlock():
            return inst.getName() + "/" + driver.getMTerm().getName()
        if master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(master):
            net = signal_input(inst).getNet()
        else:
            return inst.getName()
    return None


def next_links(net, limit=64):
    found = []
    frontier = [net]
    for _ in range(limit):
        if not frontier:
            break
        following = []
        for current in frontier:
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm))
            for iterm in current.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                name = iterm.getMTerm().getName()
                if is_scan_flop(master) and name == "SI":
                    found.append(("flop", inst))
                elif master.isBlock() and name.startswith("scan_in"):
                    found.append(("block", iterm))
                elif is_buffer(master):
                    out = output_iterm(inst)
                    if out is not None and out.getNet() is not None:
                        following.append(out.getNet())
        frontier = following
    return found


def trace_chain(block, start):
    flops = []
    clocks = set()
    crossings = 0
    net = start.getNet()
    seen = set()
    while True:
        if net is None:
            return flops, clocks, "ends on an unconnected net", crossings
        links = next_links(net)
        if len(links) != 1:
            return flops, clocks, f"forks or stops after {len(flops)} flops ({len(links)} next links)", crossings
        kind, item = links[0]
        if kind == "port":
            return flops, clocks, item.getName(), crossings
        if kind == "block":
            inst = item.getInst()
            crossings += 1
            index = item.getMTerm().getName()[len("scan_in"):]
            if inst.findITerm("core_clk") is not None:
                clocks.add(clock_root(inst.findITerm("core_clk")))
            out = inst.findITerm("scan_out" + index)
            net = out.getNet() if out is not None else None
            continue
        if item.getId() in seen:
            return flops, clocks, "loops", crossings
        seen.add(item.getId())
        flops.append(item)
        clocks.add(clock_root(item.findITerm("CLK")))
        out = item.findITerm("QN") or item.findITerm("Q")
        net = out.getNet()


# CHECKS
def check_placement(report, block):
    loose = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    total = len(list(block.getInsts()))
    text = f"{total - len(loose)} of {total} instances placed"
    if loose:
        text += f", first unplaced {loose[0]}"
    report.result("placement", total > 0 and not loose, text)


# ASAP7's fill and decap cells are plain CORE cells in its LEF, so they are
# known by name, to keep a routed database's fill out of the cell area.
def is_fill(master):
    return master.isFiller() or re.match(r"^(FILLER|DECAP)", master.getName()) is not None


# The outline is sized so that the routed design reaches the target. A
# placed database holds the synthesized cells and few more, so it is held to
# the target over the growth that sizes the outline (OUTLINE_GROWTH).
def outline_growth(level):
    config = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", level, "config.mk")
    if not os.path.isfile(config):
        return None
    for line in open(config):
        match = re.match(r"^export\s+OUTLINE_GROWTH\s*=\s*([0-9.]+)\s*$", line)
        if match:
            return float(match.group(1))
    return None


def check_utilization(report, block, dbu, target, growth=1.0):
    core = rect(block.getCoreArea(), dbu)
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        box = rect(inst.getBBox(), dbu)
        if inst.getMaster().isBlock():
            macros += box.overlap(core).area()
        elif not is_fill(inst.getMaster()) and inst.isPlaced():
            cells += box.area()
    free = core.area() - macros
    if free <= 0 or cells == 0:
        report.result("utilization", False, f"no free core area or no cells (core {core.area():.0f} um2)")
        return
    value = 100 * cells / free
    goal = target / growth
    stage = "" if growth == 1.0 else f" before the tree ({target:.0f} routed, over a growth of {growth:.2f})"
    report.result("utilization", abs(value - goal) <= UTILIZATION_TOLERANCE,
                  f"{value:.1f}% ({cells:.0f} um2 of cells in {free:.0f} um2 of core without macros), "
                  f"target {goal:.1f} +- {UTILIZATION_TOLERANCE:.0f}{stage}")


def check_layers(report, block, tech, dbu, name):
    limit = tech.findLayer(name)
    if limit is None:
        report.result("layers", False, f"the technology has no layer {name}")
        return
    level = limit.getRoutingLevel()
    problems = []
    signal_top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    clock_top = tech.findRoutingLayer(block.getMaxLayerForClock())
    if signal_top is None or clock_top is None:
        report.result("layers", False, "the database holds no routing layer setting")
        return
    if signal_top.getRoutingLevel() != level:
        problems.append(f"signal routing ends at {signal_top.getName()}, wanted {name}")
    if clock_top.getRoutingLevel() > level:
        problems.append(f"clock routing ends at {clock_top.getName()}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > level:
                    problems.append(f"pin {bterm.getName()} on {box.getTechLayer().getName()}")
    wires = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        for layer, _ in wire_shapes(net.getWire(), dbu):
            wires += 1
            if layer.getRoutingLevel() > level:
                problems.append(f"net {net.getName()} routed on {layer.getName()}")
                break
    text = f"signal routing to {signal_top.getName()}, clock to {clock_top.getName()}, {wires} wire shapes"
    report.result("layers", not problems, text + ("" if not problems else ", " + problems[0]))


def wire_shapes(wire, dbu):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            piece = shape.shape
            if piece.isVia():
                via = piece.getTechVia() or piece.getVia()
                layer = via.getBottomLayer()
            else:
                layer = piece.getTechLayer()
            yield layer, Rect(piece.xMin() / dbu, piece.yMin() / dbu,
                              piece.xMax() / dbu, piece.yMax() / dbu)


def check_partition_pins(report, block, die, dbu, pattern, edge):
    pins = [bterm for bterm in block.getBTerms() if re.match(pattern, bterm.getName())]
    wrong = []
    for bterm in pins:
        box = pin_rect(bterm, dbu)
        side = side_of(box, die) if box else "unplaced"
        if side != edge:
            wrong.append(f"{bterm.getName()} {side}")
    report.result("pins", bool(pins) and not wrong,
                  f"{len(pins) - len(wrong)} of {len(pins)} pair-bus pins on the {edge} edge"
                  + (f", first off it {wrong[0]}" if wrong else ""))


def check_top_pins(report, block, die, dbu, strip_x):
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if is_supply(bterm):
            continue
        count += 1
        name = bterm.getName()
        wanted = next((side for pattern, side in TOP_PIN_SIDES if re.match(pattern, name)), None)
        box = pin_rect(bterm, dbu)
        side = side_of(box, die) if box else "unplaced"
        if wanted is None:
            wrong.append(f"{name} has no assigned side")
        elif side != wanted:
            wrong.append(f"{name} {side}, wanted {wanted}")
        elif side != "east" and box.x1 > strip_x:
            wrong.append(f"{name} inside the east strip")
    report.result("pins", count > 0 and not wrong,
                  f"{count - len(wrong)} of {count} ports on their sides"
                  + (f", first miss {wrong[0]}" if wrong else ""))


def keepout_rect(die):
    size = die.height() * KEEPOUT_FRACTION
    return Rect(die.x0, die.y1 - size, die.x0 + size, die.y1)


def check_keepout(report, block, die, dbu):
    zone = keepout_rect(die)
    found = []
    for inst in block.getInsts():
        if rect(inst.getBBox(), dbu).intersects(zone):
            found.append("instance " + inst.getName())
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() < KEEPOUT_TOP_LAYER and rect(box, dbu).intersects(zone):
                    found.append("pin " + bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    layer = (sbox.getTechVia() or sbox.getBlockVia()).getBottomLayer()
                else:
                    layer = sbox.getTechLayer()
                if layer.getRoutingLevel() < KEEPOUT_TOP_LAYER and rect(sbox, dbu).intersects(zone):
                    found.append(f"{layer.getName()} strap of {net.getName()}")
                    break
        if net.getWire() is not None:
            for layer, box in wire_shapes(net.getWire(), dbu):
                if layer.getRoutingLevel() < KEEPOUT_TOP_LAYER and box.intersects(zone):
                    found.append(f"{layer.getName()} wire of {net.getName()}")
                    break
    report.result("keepout", not found,
                  f"{zone.width():.2f} um square at the northwest corner, {len(found)} objects below M8 inside"
                  + (f", first {found[0]}" if found else ""))


def strip_width(block, die, dbu):
    rows = list(block.getRows())
    if not rows:
        return None
    site = rows[0].getSite().getWidth() / dbu
    return math.ceil(max(STRIP_MIN_UM, STRIP_FRACTION * die.width()) / site - 1e-6) * site


def check_strip(report, block, die, dbu, strip):
    edge = die.x1 - strip
    inside = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().isBlock() and rect(inst.getBBox(), dbu).x1 > edge]
    report.result("strip", not inside,
                  f"east {strip:.3f} um from x = {edge:.3f} um, {len(inside)} partitions or macros in it"
                  + (f", first {inside[0]}" if inside else ""))


def check_aspect(report, die, widths):
    limit = ASPECT_TARGET * ASPECT_TOLERANCE
    aspects = {name: width / die.height() for name, width in widths.items()}
    passed = all(abs(value - ASPECT_TARGET) <= limit for value in aspects.values())
    text = ", ".join(f"revision {name} {widths[name]:.2f} um wide is {value:.3f}" for name, value in aspects.items())
    report.result("aspect", passed, f"{text} at {die.height():.2f} um high, target {ASPECT_TARGET} +- {limit:.3f}")


def lane_rows(lanes, dbu):
    ordered = sorted(lanes, key=lambda inst: rect(inst.getBBox(), dbu).centre()[1])
    return ordered[:2], ordered[2:]


# Repeaters split a trunk into several nets, so each lane pin's net is
# followed back through buffers and inverters to the net that starts the
# trunk, and trunks are counted instead of nets.
def trunk_root(net, limit=64):
    for _ in range(limit):
        if net.getBTerms():
            return net
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return net
        inst = driver.getInst()
        if inst.getMaster().isBlock() or not is_buffer(inst.getMaster()):
            return net
        source = signal_input(inst)
        if source is None or source.getNet() is None:
            return None
        net = source.getNet()
    return None


def check_corridor(report, block, lanes, dbu):
    if len(lanes) != 4:
        report.result("corridor", False, f"{len(lanes)} lane instances, 4 needed")
        return
    south, north = lane_rows(lanes, dbu)
    bottom = max(rect(inst.getBBox(), dbu).y1 for inst in south)
    top = min(rect(inst.getBBox(), dbu).y0 for inst in north)
    nets = set()
    trunks = set()
    for inst in lanes:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            pin = iterm.getMTerm().getName()
            if net is None or iterm.getMTerm().getSigType() != "SIGNAL":
                continue
            if pin == "core_clk":
                continue
            root = trunk_root(net)
            if root is None:
                report.result("corridor", False, f"{inst.getName()}/{pin} cannot be followed back to its trunk")
                return
            nets.add(net.getId())
            trunks.add(root.getId())
    needed = len(trunks) / TRUNK_TRACKS_PER_UM
    report.result("corridor", bool(trunks) and top - bottom >= needed,
                  f"{top - bottom:.2f} um between the lane rows, {len(trunks)} trunks "
                  f"({len(nets)} nets at the lane pins) need {needed:.2f} um")


def check_channels(report, block, dbu, partitions, lanes, macros):
    boxes = {inst.getName(): rect(inst.getBBox(), dbu) for inst in partitions + macros}
    lane_names = {inst.getName() for inst in lanes}
    macro_names = {inst.getName() for inst in macros}
    south, north = lane_rows(lanes, dbu) if len(lanes) == 4 else ([], [])
    corridor = {frozenset((a.getName(), b.getName())) for a in south for b in north}
    widths = []
    wide = []
    for first, a in boxes.items():
        for second, b in boxes.items():
            if frozenset((first, second)) in corridor:
                continue

            # Inside the east column the gaps hold top logic, so a macro ends a plain channel only where it faces a lane
            if {first, second} & macro_names and not {first, second} & lane_names:
                continue
            if a.overlap(b).height() > 0 and b.x0 >= a.x1:
                gap = Rect(a.x1, max(a.y0, b.y0), b.x0, min(a.y1, b.y1))
                width = gap.width()
            elif a.overlap(b).width() > 0 and b.y0 >= a.y1:
                gap = Rect(max(a.x0, b.x0), a.y1, min(a.x1, b.x1), b.y0)
                width = gap.height()
            else:
                continue
            between = [box for name, box in boxes.items() if name not in (first, second)]
            if any(box.intersects(gap) for box in between):
                continue
            widths.append(width)
            if width > CHANNEL_MAX_UM:
                wide.append(f"{first} to {second} {width:.2f} um")
    report.result("channels", bool(widths) and not wide,
                  f"{len(widths)} plain channels, widest {max(widths, default=0):.2f} um, limit {CHANNEL_MAX_UM:.0f} um"
                  + (f", first over {wide[0]}" if wide else ""))


def check_pair_channels(report, block, dbu, macros):
    widths = []
    narrow = []
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if first.getMaster().getName() != second.getMaster().getName() or not mirrored(first, second, macros, dbu):
                continue
            a = rect(first.getBBox(), dbu)
            b = rect(second.getBBox(), dbu)
            width = max(b.x0 - a.x1, a.x0 - b.x1, b.y0 - a.y1, a.y0 - b.y1)
            widths.append(width)
            if width < PAIR_CHANNEL_MIN_UM:
                narrow.append(f"{first.getName()} to {second.getName()} {width:.2f} um")
    report.result("pair_channel", bool(widths) and not narrow,
                  f"{len(widths)} mirrored macro pairs, narrowest channel {min(widths, default=0):.2f} um, "
                  f"at least {PAIR_CHANNEL_MIN_UM:.0f} um" + (f", first under {narrow[0]}" if narrow else ""))


def pin_edge(inst, dbu):
    body = rect(inst.getBBox(), dbu)
    boxes = [rect(iterm.getBBox(), dbu) for iterm in inst.getITerms()
             if iterm.getMTerm().getSigType() == "SIGNAL"]
    if not boxes:
        return None
    return side_of(union(boxes), body)


def mirrored(first, second, others, dbu):
    a = rect(first.getBBox(), dbu)
    b = rect(second.getBBox(), dbu)
    if abs(a.y0 - b.y0) < MIRROR_TOLERANCE_UM and abs(a.height() - b.height()) < MIRROR_TOLERANCE_UM:
        axis = (a.centre()[0] + b.centre()[0]) / 2
        between = Rect(min(a.x1, b.x1), a.y0, max(a.x0, b.x0), a.y1)

        def reflect(x, y):
            return 2 * axis - x, y
    elif abs(a.x0 - b.x0) < MIRROR_TOLERANCE_UM and abs(a.width() - b.width()) < MIRROR_TOLERANCE_UM:
        axis = (a.centre()[1] + b.centre()[1]) / 2
        between = Rect(a.x0, min(a.y1, b.y1), a.x1, max(a.y0, b.y0))

        def reflect(x, y):
            return x, 2 * axis - y
    else:
        return False

    # A pair is two neighbours, so another macro between them breaks it
    if any(rect(inst.getBBox(), dbu).intersects(between) for inst in others
           if inst.getId() not in (first.getId(), second.getId())):
        return False

    for iterm in first.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        other = second.findITerm(iterm.getMTerm().getName())
        x, y = reflect(*rect(iterm.getBBox(), dbu).centre())
        u, v = rect(other.getBBox(), dbu).centre()
        if abs(x - u) > MIRROR_TOLERANCE_UM or abs(y - v) > MIRROR_TOLERANCE_UM:
            return False
    return True


def load_points(inst, dbu):
    points = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        for other in net.getITerms():
            if not other.getInst().getMaster().isBlock():
                points.append(rect(other.getInst().getBBox(), dbu).centre())
    return points


def check_macros(report, block, dbu, wanted):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()
              and re.match(r"^fake", inst.getMaster().getName())]
    problems = []
    for master in sorted(set(wanted) | {inst.getMaster().getName() for inst in macros}):
        found = sum(1 for inst in macros if inst.getMaster().getName() == master)
        if found != wanted.get(master, 0):
            problems.append(f"{found} {master}, wanted {wanted.get(master, 0)}")
    if not wanted:
        report.result("macros", not problems, problems[0] if problems else "no macros, as planned")
        return

    # PAIRS
    unpaired = list(macros)
    pairs = 0
    for inst in macros:
        if inst not in unpaired:
            continue
        partner = next((other for other in unpaired if other is not inst
                        and other.getMaster().getName() == inst.getMaster().getName()
                        and mirrored(inst, other, macros, dbu)), None)
        if partner is not None:
            unpaired.remove(inst)
            unpaired.remove(partner)
            pairs += 1
    if unpaired:
        problems.append(f"{len(unpaired)} macros in no mirrored pair, first {unpaired[0].getName()}")

    # PIN EDGES
    # Pins face their logic when most of the cells on their nets lie beyond the pin edge
    for inst in macros:
        edge = pin_edge(inst, dbu)
        points = load_points(inst, dbu)
        if edge not in SIDES or not points:
            problems.append(f"{inst.getName()} has no pin edge or no placed logic")
            continue
        body = rect(inst.getBBox(), dbu)
        if edge == "east":
            ahead = sum(1 for x, _ in points if x > body.x1)
        elif edge == "west":
            ahead = sum(1 for x, _ in points if x < body.x0)
        elif edge == "north":
            ahead = sum(1 for _, y in points if y > body.y1)
        else:
            ahead = sum(1 for _, y in points if y < body.y0)
        if 2 * ahead <= len(points):
            problems.append(f"{inst.getName()} pins face {edge}, away from {len(points) - ahead} of {len(points)} loads")

    report.result("macros", not problems,
                  f"{len(macros)} macros in {pairs} mirrored pairs"
                  + (f", {problems[0]}" if problems else ", pins facing their logic"))


def check_partitions(report, block, dbu, lanes, frontends):
    problems = []
    south, north = lane_rows(lanes, dbu) if len(lanes) == 4 else ([], [])
    if len(lanes) != 4 or len(frontends) != 1:
        problems.append(f"{len(lanes)} lanes and {len(frontends)} front ends placed")
    for inst in south:
        if inst.getOrient() != "R0":
            problems.append(f"{inst.getName()} in {inst.getOrient()}, wanted R0")
    for inst in north:
        if inst.getOrient() != "MX":
            problems.append(f"{inst.getName()} in {inst.getOrient()}, wanted MX")
    facing = [(inst, "north") for inst in south] + [(inst, "south") for inst in north]
    facing += [(inst, LEVELS["ndt_frontend"]["corridor_edge"]) for inst in frontends]
    for inst, side in facing:
        body = rect(inst.getBBox(), dbu)
        bus = [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith("req_")]
        if not bus:
            problems.append(f"{inst.getName()} has no pair-bus pins")
        for iterm in bus:
            actual = side_of(rect(iterm.getBBox(), dbu), body)
            if actual != side:
                problems.append(f"{inst.getName()}/{iterm.getMTerm().getName()} on its {actual} edge, wanted {side}")
                break
    report.result("partitions", not problems,
                  problems[0] if problems else "lane rows in R0 and MX, every pair bus facing the corridor")


def check_chains(report, block, count):
    ports = [block.findBTerm(f"scan_in[{index}]") for index in range(count)]
    problems = []
    if any(port is None for port in ports) or block.findBTerm(f"scan_in[{count}]") is not None:
        problems.append(f"scan_in is not exactly {count} bits wide")
    on_chain = set()
    lengths = []
    crossed = 0
    for index, port in enumerate(ports):
        if port is None:
            continue
        flops, clocks, end, crossings = trace_chain(block, port)
        crossed += crossings
        on_chain.update(inst.getId() for inst in flops)
        lengths.append(len(flops))
        if not end.startswith("scan_out"):
            problems.append(f"chain {index} {end}")
        if None in clocks or len(clocks) != 1:
            problems.append(f"chain {index} has clocks {sorted(str(clock) for clock in clocks)}")
    loose = [inst.getName() for inst in block.getInsts()
             if is_scan_flop(inst.getMaster()) and inst.getId() not in on_chain]
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    report.result("chains", not problems,
                  f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
                  + (f", {crossed} partition chains on them" if crossed else "")
                  + (f", {problems[0]}" if problems else ", one clock each"))


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("database")
    parser.add_argument("--revision", choices=("A", "B"), default="A")
    parser.add_argument("--pending", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "signoff", "pending"))
    # A final database is checked under keys of its own, so that a placed
    # database that meets a target does not leave the final miss's row unused.
    parser.add_argument("--final", action="store_true", help="check a final database (keys floorplan-final/...)")
    args = parser.parse_args()
    target = LEVELS[args.level]
    report = Report(args.level, read_pending(args.pending), "floorplan-final" if args.final else "floorplan")

    if not os.path.isfile(args.database):
        report.result("database", False, f"{args.database} not found")
        return report.finish()
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    chip = db.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None or block.getName() != args.level:
        report.result("database", False, f"{args.database} holds no block {args.level}")
        return report.finish()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea(), dbu)

    check_placement(report, block)
    check_layers(report, block, tech, dbu, target["max_layer"])
    check_macros(report, block, dbu, target["macros"])
    check_chains(report, block, target["chains"])

    if target["kind"] == "partition":
        growth = 1.0 if args.final else outline_growth(args.level)
        if growth is None:
            report.result("utilization", False, f"no OUTLINE_GROWTH in flow/{args.level}/config.mk")
        else:
            check_utilization(report, block, dbu, target["utilization"], growth)
        check_partition_pins(report, block, die, dbu, target["bus_pins"], target["corridor_edge"])
        return report.finish()

    partitions = [inst for inst in block.getInsts() if inst.getMaster().getName() in target["partitions"]]
    lanes = [inst for inst in partitions if inst.getMaster().getName() == "ndt_lane"]
    frontends = [inst for inst in partitions if inst.getMaster().getName() == "ndt_frontend"]
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() in target["macros"]]

    # Revision B is the base less its east strip, so only the base has a strip to hold
    if args.revision == "A":
        strip = strip_width(block, die, dbu)
        if strip is None:
            report.result("strip", False, "the database has no rows, so no site width")
            return report.finish()
        widths = {"A": die.width(), "B": die.width() - strip}
    else:
        strip = 0.0
        widths = {"B": die.width()}

    check_top_pins(report, block, die, dbu, die.x1 - strip)
    check_keepout(report, block, die, dbu)
    if strip:
        check_strip(report, block, die, dbu, strip)
    check_aspect(report, die, widths)
    check_partitions(report, block, dbu, lanes, frontends)
    check_corridor(report, block, lanes, dbu)
    check_channels(report, block, dbu, partitions, lanes, macros)
    check_pair_channels(report, block, dbu, macros)
    return report.finish()


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
