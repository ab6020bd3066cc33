import csv
import glob
import os
import re
import sys
from collections import defaultdict

import odb

BUCKET_UM = 20.0
VIA_REACH_UM = 5.0    # the solver puts a via's nodes on its straps' node grid, off the via itself


def lef_limits(path):
    limits = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                limits[layer] = float(words[2])
    return limits


class Shapes:
    def __init__(self, units):
        self.step = int(BUCKET_UM * units)
        self.buckets = defaultdict(list)

    def add(self, key, box):
        x0, y0, x1, y1 = box[:4]
        for bx in range(x0 // self.step, x1 // self.step + 1):
            for by in range(y0 // self.step, y1 // self.step + 1):
                self.buckets[key, bx, by].append(box)

    def near(self, key, x, y):
        return self.buckets.get((key, x // self.step, y // self.step), [])


def distance(box, x, y):
    return max(abs((box[0] + box[2]) / 2 - x), abs((box[1] + box[3]) / 2 - y))


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# SUPPLY GEOMETRY
# Wires and vias of each supply net, and the supply pins of macros and pads, where the solver
# also puts nodes.

def survey(block, net):
    units = block.getDbUnitsPerMicron()
    wires = Shapes(units)
    vias = Shapes(units)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getBlockVia() or sbox.getTechVia()
                x, y = sbox.getViaXY()
                cuts = defaultdict(int)
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts[layer.getName()] += 1
                    else:
                        wires.add(layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
                for layer, count in cuts.items():
                    vias.add(layer, (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax(), count))
            else:
                wires.add(sbox.getTechLayer().getName(), (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.isBlock() or master.isPad():
            for layer, box in iterm.getGeometries():
                wires.add(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                wires.add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return wires, vias


def cut_layers(tech, lower, upper):
    layers = []
    layer = tech.findLayer(lower).getUpperLayer()
    while layer is not None and layer.getName() != upper:
        if layer.getType() == "CUT":
            layers.append(layer.getName())
        layer = layer.getUpperLayer()
    return layers if layer is not None else []


# SEGMENTS AGAINST THE LIMITS
# A wire segment is judged on the widest shape that holds both of its nodes, since the solver
# merges shapes that overlap. A via is judged on the cuts of the via at either node, or else of
# the nearest one. The solver also joins each cell's supply pin to its rail by a slanted link,
# which is no wire and is skipped.

def judge(path, block, tech, limits, worst, unmatched):
    name = re.sub(r"\.current\.csv$", "", os.path.basename(path))
    net = block.findNet(name)
    if net is None or not net.isSpecial():
        print(f"CURRENT FAIL: {path} names no supply net of the database")
        return False
    units = block.getDbUnitsPerMicron()
    wires, vias = survey(block, net)
    rows = 0
    pin_links = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            rows += 1
            lower, upper = row["Node0 Layer"], row["Node1 Layer"]
            x0 = round(float(row["Node0 X location"]) * units)
            y0 = round(float(row["Node0 Y location"]) * units)
            x1 = round(float(row["Node1 X location"]) * units)
            y1 = round(float(row["Node1 Y location"]) * units)
            milliamps = abs(float(row["Current"])) * 1e3
            where = f"{name} ({x0 / units:.2f}, {y0 / units:.2f})"
            if lower == upper:
                if x0 != x1 and y0 != y1:
                    pin_links += 1
                    continue
                if x0 == x1 and y0 == y1:
                    continue
                holding = [box for box in wires.near(lower, (x0 + x1) // 2, (y0 + y1) // 2)
                           if inside(box, x0, y0) and inside(box, x1, y1)]
                if holding:
                    horizontal = y0 == y1
                    width = max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in holding) / units
                else:
                    width = tech.findLayer(lower).getWidth() / units
                    unmatched[lower] += 1
                capacity = limits.get(lower, 0.0) * width
                entries = [(lower, capacity, f"{width:.2f} um")]
            else:
                if tech.findLayer(lower).getRoutingLevel() > tech.findLayer(upper).getRoutingLevel():
                    lower, upper = upper, lower
                entries = [] if cut_layers(tech, lower, upper) else [(lower, 0.0, f"no cut up to {upper}")]
                for cut in cut_layers(tech, lower, upper):
                    found = [box[4] for x, y in ((x0, y0), (x1, y1)) for box in vias.near(cut, x, y) if inside(box, x, y)]
                    if not found:
                        middle = ((x0 + x1) // 2, (y0 + y1) // 2)
                        close = sorted((distance(box, *middle), box[4]) for box in vias.near(cut, *middle))
                        found = [count for gap, count in close[:1] if gap <= VIA_REACH_UM * units]
                    if not found:
                        unmatched[cut] += 1
                    count = max(found, default=1)
                    entries.append((cut, limits.get(cut, 0.0) * count, f"{count} cuts"))
            for layer, capacity, size in entries:
                ratio = milliamps / capacity if capacity > 0 else float("inf")
                if layer not in worst or ratio > worst[layer][0]:
                    worst[layer] = (ratio, milliamps, capacity, size, where)
    print(f"{name}: {rows} segments and vias from {path}, {pin_links} links from cell pins to the rails not judged")
    return rows > 0


def main():
    folder = os.environ["CSV_DIR"]
    tech_lef = os.environ.get("TECH_LEF") or os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
    limits = lef_limits(tech_lef)
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["CHECK_ODB"])
    block = db.getChip().getBlock()
    tech = db.getTech()

    paths = sorted(glob.glob(os.path.join(folder, "*.current.csv")))
    if not paths:
        print(f"CURRENT FAIL: no *.current.csv in {folder}")
        return 1
    worst = {}
    unmatched = defaultdict(int)
    readable = all([judge(path, block, tech, limits, worst, unmatched) for path in paths])

    print(f"{'layer':<10} {'limit':>13} {'worst mA':>10} {'allowed mA':>10} {'ratio':>7}  {'size':<10} place")
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        ratio, milliamps, capacity, size, where = worst[layer]
        unit = "mA/um" if tech.findLayer(layer).getType() == "ROUTING" else "mA/cut"
        limit = f"{limits[layer]:g} {unit}" if layer in limits else "none"
        print(f"{layer:<10} {limit:>13} {milliamps:10.4f} {capacity:10.4f} {ratio:7.3f}  {size:<10} {where}")
    for layer, count in sorted(unmatched.items()):
        print(f"{layer}: {count} segments with no shape found, judged at the layer's minimum width or one cut")

    over = [layer for layer, entry in worst.items() if entry[0] > 1.0]
    if not readable or not worst:
        print("CURRENT FAIL: the current files could not be read")
        return 1
    if over:
        print(f"CURRENT FAIL: over the technology LEF's DC limit on {', '.join(sorted(over))}")
        return 1
    print(f"CURRENT PASS: worst {max(entry[0] for entry in worst.values()):.3f} of the technology LEF's DC limit")
    return 0


sys.exit(main())
