"""Supply grid current density of a sign-off run's static analysis against the kit's limits."""
import argparse
import collections
import csv
import hashlib
import json
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("run", help="output folder of a sign-off run that ran power and ir")
parser.add_argument("database", help="the final database that the run analysed")
parser.add_argument("tech_lef", help="technology LEF with DCCURRENTDENSITY per layer")
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()

errors = []
bucket_size = 4000
header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for chunk in iter(lambda: data.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def buckets(x0, y0, x1, y1):
    for bx in range(x0 // bucket_size, x1 // bucket_size + 1):
        for by in range(y0 // bucket_size, y1 // bucket_size + 1):
            yield bx, by


def inside(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def distance(rect, point):
    return max(rect[0] - point[0], point[0] - rect[2], rect[1] - point[1], point[1] - rect[3], 0)


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


# Inputs
files = [os.path.join(args.run, "report.json"), os.path.join(args.run, "layout", "final.odb"),
         args.database, args.tech_lef]
files += [os.path.join(args.run, "ir", f"{net}.current.csv") for net in args.nets]
missing = [path for path in files if not os.path.isfile(path)]
if missing:
    for path in missing:
        print(f"FAIL: missing {path}")
    sys.exit(1)

# Corner and power of the run
report = json.load(open(files[0]))
power = report.get("checks", {}).get("power", {})
corner = None
for item in power.get("items", []):
    match = re.search(r"corner (\S+)", item.get("text", ""))
    if item.get("name") == "total" and match:
        corner = match.group(1)
power_mw = power.get("figures", {}).get("power_mw", {}).get("value")
if power.get("status") != "pass" or report.get("checks", {}).get("ir", {}).get("status") != "pass":
    errors.append("the run's power or ir check did not pass")
if not corner or not isinstance(power_mw, (int, float)):
    corner = power_mw = None
    errors.append("the run's report gives no corner or power")
print(f"run {args.run}: corner {corner}, power {power_mw:.2f} mW" if corner and power_mw else f"run {args.run}")

# The solver's currents belong to the run's own copy of the layout
if sha256(args.database) != sha256(files[1]):
    errors.append(f"{args.database} is not the layout that the run analysed")

# Limits
# The technology LEF gives the process specification's figures, in mA per um of width and
# in mA per cut. The specification's fixed caps for narrow lines are looser than the width
# figures, so those apply at every width. Only the single AVERAGE form is read.
limits = {}
layer = None
for number, line in enumerate(open(args.tech_lef), 1):
    line = line.split("#")[0].strip()
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        layer = words[1]
    elif words and words[0] == "END":
        layer = None
    elif words and words[0] == "DCCURRENTDENSITY":
        match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
        if layer is None or not match:
            errors.append(f"{args.tech_lef}:{number}: unread limit '{line}'")
        else:
            limits[layer] = float(match.group(1))

# Layout
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
levels = {item.getName(): item.getRoutingLevel() for item in tech.getLayers() if item.getType() == "ROUTING"}


def load_net(name):
    net = block.findNet(name)
    if net is None:
        errors.append(f"{name}: no such net in {args.database}")
        return {}, [], {}
    shapes = collections.defaultdict(list)
    vias = []

    # Straps, rails, fill patches and block pins
    for wire in net.getSWires():
        for box in wire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if not box.isVia():
                shapes[box.getTechLayer().getName()].append(rect)
                continue
            via = box.getBlockVia() or box.getTechVia()
            cuts = [item for item in via.getBoxes() if item.getTechLayer().getType() == "CUT"]
            if not cuts:
                errors.append(f"{name}: via {via.getName()} without cuts")
                continue
            layers = frozenset((via.getBottomLayer().getName(), via.getTopLayer().getName()))
            vias.append((layers, rect, cuts[0].getTechLayer().getName(), len(cuts)))
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                shapes[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    # Supply pins of cells and SRAMs
    for term in net.getITerms():
        transform = term.getInst().getTransform()
        for pin in term.getMTerm().getMPins():
            for box in pin.getGeometry():
                if box.isVia():
                    errors.append(f"{name}: via in pin {term.getName()} not modelled")
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                rect = (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))
                shapes[box.getTechLayer().getName()].append(rect)

    shape_index = {layer: collections.defaultdict(list) for layer in shapes}
    for layer, rects in shapes.items():
        for rect in rects:
            for key in buckets(*rect):
                shape_index[layer][key].append(rect)
    via_index = collections.defaultdict(list)
    for number, via in enumerate(vias):
        for key in buckets(*via[1]):
            via_index[key].append(number)
    return shape_index, vias, via_index


def point_key(point):
    return point[0] // bucket_size, point[1] // bucket_size


# Check each rail
worst_overall = None
for net in args.nets:
    shape_index, vias, via_index = load_net(net)
    wires = collections.defaultdict(lambda: None)
    wire_count = collections.Counter()
    via_current = collections.defaultdict(float)
    rows = unparsed = unmatched = near = shared = 0
    near_worst = shared_worst = 0.0
    unmatched_examples = []

    with open(os.path.join(args.run, "ir", f"{net}.current.csv"), newline="") as table:
        reader = csv.reader(table)
        if next(reader, None) != header:
            errors.append(f"{net}: current table without the expected header")
            continue
        for row in reader:
            rows += 1
            try:
                if len(row) != 7 or row[0] not in levels or row[3] not in levels:
                    raise ValueError
                start = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                end = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                current = abs(float(row[6]))
            except ValueError:
                unparsed += 1
                if len(unmatched_examples) < 5:
                    unmatched_examples.append("unparsed: " + ",".join(row))
                continue

            # Wire segment: the widest shape that holds both ends, else two shapes that touch
            if row[0] == row[3]:
                index = shape_index.get(row[0], {})
                first = [rect for rect in index.get(point_key(start), []) if inside(rect, start)]
                second = [rect for rect in index.get(point_key(end), []) if inside(rect, end)]
                common = [width(rect) for rect in first if rect in second]
                if common:
                    best = max(common)
                else:
                    joined = [min(width(a), width(b)) for a in first for b in second if overlap(a, b)]
                    best = max(joined) if joined else None
                if best is None:
                    unmatched += 1
                    if len(unmatched_examples) < 5:
                        unmatched_examples.append("no wire: " + ",".join(row))
                    continue
                ratio = current * 1000 / (best / dbu) / limits.get(row[0], float("nan"))
                place = ((start[0] + end[0]) / 2 / dbu, (start[1] + end[1]) / 2 / dbu)
                wire_count[row[0]] += 1
                if wires[row[0]] is None or ratio > wires[row[0]][0]:
                    wires[row[0]] = (ratio, place, current, best / dbu)
                continue

            # Via: the one of this layer pair that holds most of the row's two nodes
            if abs(levels[row[0]] - levels[row[3]]) != 1:
                unmatched += 1
                if len(unmatched_examples) < 5:
                    unmatched_examples.append("layers not adjacent: " + ",".join(row))
                continue
            pair = frozenset((row[0], row[3]))
            nearby = set()
            for point in (start, end):
                bx, by = point_key(point)
                for dx in (-1, 0, 1):
                    for dy in (-1, 0, 1):
                        nearby.update(number for number in via_index.get((bx + dx, by + dy), []) if vias[number][0] == pair)
            scores = {number: sum(inside(vias[number][1], point) for point in (start, end)) for number in nearby}
            best_score = max(scores.values(), default=0)
            if best_score == 0:
                # The solver also joins a via to nodes just beside it, so such a row goes to
                # the nearest via of its layer pair, up to one bucket away.
                scores = {number: -max(distance(vias[number][1], start), distance(vias[number][1], end)) for number in nearby}
                best_score = max(scores.values(), default=-bucket_size - 1)
                if best_score < -bucket_size:
                    unmatched += 1
                    if len(unmatched_examples) < 5:
                        unmatched_examples.append("no via: " + ",".join(row))
                    continue
                near += 1
                near_worst = max(near_worst, -best_score / dbu)
            chosen = [number for number, score in scores.items() if score == best_score]

            # The solver can split one via array over several node pairs, so the rows of a
            # via add up before the via is held to its cut count. A row that two vias hold
            # equally counts in full on both.
            if len(chosen) > 1:
                shared += 1
                shared_worst = max(shared_worst, current)
            for number in chosen:
                via_current[number] += current

    # Worst via of each cut layer
    cuts = {}
    cut_count = collections.Counter()
    for number, current in via_current.items():
        _, rect, cut_layer, count = vias[number]
        ratio = current * 1000 / count / limits.get(cut_layer, float("nan"))
        place = ((rect[0] + rect[2]) / 2 / dbu, (rect[1] + rect[3]) / 2 / dbu)
        cut_count[cut_layer] += 1
        if cut_layer not in cuts or ratio > cuts[cut_layer][0]:
            cuts[cut_layer] = (ratio, place, current, count)

    print(f"\n{net}: {rows} rows, {sum(wire_count.values())} wire segments, {len(via_current)} vias, "
          f"{unparsed} unparsed, {unmatched} unmatched")
    print(f"  via rows: {near} beside their via (at most {near_worst:.2f} um away), "
          f"{shared} held by two vias (at most {shared_worst * 1000:.4f} mA)")
    for example in unmatched_examples:
        print(f"  {example}")
    if rows == 0:
        errors.append(f"{net}: current table without rows")
    if unparsed or unmatched:
        errors.append(f"{net}: {unparsed} unparsed and {unmatched} unmatched rows")
    print(f"  {'layer':10} {'limit':>13} {'items':>7} {'worst':>8}  {'at x, y (um)':>20}  {'current':>10}  per")
    for name, worst, count, unit in ([(layer, wires[layer], wire_count[layer], "mA/um") for layer in sorted(wire_count, key=levels.get)]
                                     + [(layer, cuts[layer], cut_count[layer], "mA/cut") for layer in sorted(cuts)]):
        ratio, place, current, size = worst
        if name not in limits:
            errors.append(f"{net}: no current limit for {name}")
            print(f"  {name:10} {'none':>13} {count:7d}")
            continue
        per = f"{size:.2f} um" if unit == "mA/um" else f"{size} cuts"
        print(f"  {name:10} {limits[name]:6g} {unit:>6} {count:7d} {ratio:8.4f}  {place[0]:9.2f} {place[1]:9.2f}  "
              f"{current * 1000:7.4f} mA  {per}")
        if worst_overall is None or ratio > worst_overall[0]:
            worst_overall = (ratio, net, name, place)

# Verdict
if worst_overall is not None:
    ratio, net, name, place = worst_overall
    print(f"\nworst: {net} {name} at ({place[0]:.2f}, {place[1]:.2f}) um, {ratio:.4f} of its limit, "
          f"margin {(1 - ratio) * 100:.1f}%")
    if ratio > 1:
        errors.append(f"{net} {name} at ({place[0]:.2f}, {place[1]:.2f}) um is {ratio:.3f} times its limit")
else:
    errors.append("no segment or via was checked")
for error in errors:
    print(f"FAIL: {error}")
print("current density: " + ("FAIL" if errors else "PASS") + (f" at corner {corner}" if corner else ""))
sys.exit(1 if errors else 0)
