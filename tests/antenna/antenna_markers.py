"""Markers of the stricter antenna deck, grouped by gate and traced to their pins"""

import re
import sys
import xml.etree.ElementTree as ElementTree

# The sign-off tool's notes on IHP let a ratio up to 220 stand against the kit's 200
STAND_FACTOR = 1.1

METAL_SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
LAYER_ORDER = list(METAL_SUMS) + list(VIA_SUMS)
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio",
                "tm2_ratio", "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio",
                "tv2_ratio"]
NEAR = 10.0


class ReportError(Exception):
    pass


def category_limits(root):
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        text = category.findtext("description") or ""
        number = re.search(r"[=:]\s*([0-9.]+?)\.?\s*$", text)
        limits[name] = float(number.group(1)) if number else None
    return limits


def parse_polygon(text):
    match = re.fullmatch(r"(?:polygon|box): \((.*)\)", text)
    if not match:
        raise ReportError(f"not a polygon: {text}")
    points = []
    for pair in re.split(r"[;/]", match.group(1)):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    return points


def parse_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise ReportError(f"{path}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        raise ReportError(f"{path}: no categories or items")
    limits = category_limits(root)
    items = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        if category not in limits:
            raise ReportError(f"item of unknown category {category!r}")
        points = None
        values = {}
        for value in item.find("values"):
            text = value.text or ""
            number = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if number:
                values[number.group(1)] = float(number.group(2))
            elif points is None:
                points = parse_polygon(text)
            else:
                raise ReportError(f"{category}: unexpected value {text}")
        if points is None:
            raise ReportError(f"{category}: item without a shape")
        items.append((category, limits[category], points, values))
    return items


def item_ratio(category, values):
    family, _, layer = category.partition("_")
    sums = METAL_SUMS if family in ("Ant.b", "Ant.e") else VIA_SUMS
    if layer not in sums:
        return None, layer
    if sums[layer] not in values:
        raise ReportError(f"{category}: no {sums[layer]} value")
    return values[sums[layer]], layer


# The deck puts one item for each gate polygon and each layer on which the cumulative
# ratio stands over the limit. Items of one gate carry the same per-layer ratios.
def group_markers(items):
    markers = []
    for category, limit, points, values in items:
        ratio, layer = item_ratio(category, values)
        family = category.partition("_")[0]
        key = (family, tuple(round(values.get(name, -1.0), 6) for name in LAYER_RATIOS))
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        box = [min(xs), min(ys), max(xs), max(ys)]
        for marker in markers:
            near = (box[0] - NEAR <= marker["box"][2] and marker["box"][0] - NEAR <= box[2]
                    and box[1] - NEAR <= marker["box"][3] and marker["box"][1] - NEAR <= box[3])
            if marker["key"] == key and near and ratio is not None:
                break
        else:
            marker = {"key": key, "box": box, "ratio": ratio, "limit": limit, "layer": layer,
                      "category": category}
            markers.append(marker)
        marker["box"] = [min(marker["box"][0], box[0]), min(marker["box"][1], box[1]),
                         max(marker["box"][2], box[2]), max(marker["box"][3], box[3])]
        if ratio is not None and (marker["ratio"] is None or ratio > marker["ratio"]):
            marker["ratio"] = ratio
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) < LAYER_ORDER.index(marker["layer"]):
            marker["layer"] = layer
            marker["category"] = category
            marker["limit"] = limit
    return markers


def write_markers(lyrdb, path):
    markers = group_markers(parse_items(lyrdb))
    with open(path, "w") as out:
        out.write("marker\tcategory\tratio\tlimit\tx\ty\n")
        for number, marker in enumerate(markers):
            x = (marker["box"][0] + marker["box"][2]) / 2
            y = (marker["box"][1] + marker["box"][3]) / 2
            ratio = "-" if marker["ratio"] is None else f"{marker['ratio']:.1f}"
            limit = "-" if marker["limit"] is None else f"{marker['limit']:.1f}"
            out.write(f"{number}\t{marker['category']}\t{ratio}\t{limit}\t{x:.3f}\t{y:.3f}\n")
    print(f"{len(markers)} markers from {lyrdb}")


# Tracing inside a master
# Layers of the IHP stream: (drawing, label) for each conductor, bottom up.
CONDUCTORS = [("poly", (5, 0), None), ("cont", (6, 0), None), ("metal1", (8, 0), (8, 25)),
              ("via1", (19, 0), None), ("metal2", (10, 0), (10, 25)), ("via2", (29, 0), None),
              ("metal3", (30, 0), (30, 25)), ("via3", (49, 0), None),
              ("metal4", (50, 0), (50, 25))]


# A gate's pin is found in the layout of its cell or SRAM, by following the gate's
# polygon up through that master's metal to a pin label.
class Master:
    def __init__(self, db, layout, cell):
        flat = db.Layout()
        flat.dbu = layout.dbu
        top = flat.create_cell(cell.name)
        top.copy_tree(cell)
        self.dbu = flat.dbu
        self.db = db
        self.layers = []
        self.labels = []
        for name, drawing, label in CONDUCTORS:
            region = db.Region(top.begin_shapes_rec(flat.layer(*drawing)))
            region.merge()
            self.layers.append(region)
            texts = []
            if label:
                # Only the master's own labels name its pins; a sub-cell's labels name
                # internal nets.
                for shape in cell.shapes(layout.layer(*label)).each():
                    if shape.is_text():
                        texts.append((shape.text.x, shape.text.y, shape.text.string))
            self.labels.append(texts)

    def pins_at(self, x, y):
        db = self.db
        seed = db.Region(db.Box(round(x / self.dbu) - 5, round(y / self.dbu) - 5,
                                round(x / self.dbu) + 5, round(y / self.dbu) + 5))
        reached = [db.Region() for _ in self.layers]
        reached[0] = self.layers[0].interacting(seed)
        if reached[0].is_empty():
            return set()
        changed = True
        while changed:
            changed = False
            for index in range(len(self.layers)):
                grown = db.Region()
                if index > 0 and not reached[index - 1].is_empty():
                    grown += self.layers[index].interacting(reached[index - 1])
                if index + 1 < len(self.layers) and not reached[index + 1].is_empty():
                    grown += self.layers[index].interacting(reached[index + 1])
                grown -= reached[index]
                if not grown.is_empty():
                    reached[index] = (reached[index] + grown).merged()
                    changed = True
        names = set()
        for region, texts in zip(reached, self.labels):
            for text_x, text_y, name in texts:
                if region.interacting(db.Region(db.Box(text_x - 1, text_y - 1, text_x + 1, text_y + 1))).count():
                    names.add(name.replace("<", "[").replace(">", "]"))
        return names


def local_point(orient, x, y, left, bottom, width, height):
    dx, dy = x - left, y - bottom
    if orient == "R0":
        return dx, dy
    if orient == "MX":
        return dx, height - dy
    if orient == "MY":
        return width - dx, dy
    if orient == "R180":
        return width - dx, height - dy
    raise ReportError(f"orientation {orient} is not handled")


def read_table(path):
    with open(path) as table:
        lines = table.read().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def write_report(markers_path, cells_path, libraries):
    import klayout.db as db

    layouts = []
    for path in libraries:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    masters = {}

    def master(name):
        if name not in masters:
            for layout in layouts:
                if layout.has_cell(name):
                    masters[name] = Master(db, layout, layout.cell(name))
                    break
            else:
                raise ReportError(f"no layout of {name}")
        return masters[name]

    markers = read_table(markers_path)
    pins = {}
    for row in read_table(cells_path):
        pins.setdefault(row["marker"], []).append(row)
    rows = []
    for marker in markers:
        ratio = None if marker["ratio"] == "-" else float(marker["ratio"])
        limit = None if marker["limit"] == "-" else float(marker["limit"])
        x, y = float(marker["x"]), float(marker["y"])
        candidates = pins.get(marker["marker"])
        if not candidates:
            raise ReportError(f"marker {marker['marker']} at {x:.2f},{y:.2f}: no instance with inputs")
        first = candidates[0]
        local = local_point(first["orient"], x, y, float(first["x"]), float(first["y"]),
                            float(first["width"]), float(first["height"]))
        names = master(first["master"]).pins_at(*local)
        chosen = [row for row in candidates if row["pin"] in names]
        if len(chosen) != 1:
            raise ReportError(f"marker {marker['marker']} in {first['instance']} ({first['master']}):"
                              f" gate reaches pins {sorted(names)}")
        rows.append((ratio, limit, marker["category"], chosen[0], x, y))

    rows.sort(key=lambda row: -1.0 if row[0] is None else -row[0])
    print(f"{'ratio':>7} {'limit':>6}  {'rule':<16} {'cell or pin':<56} {'net':<48} {'x':>9} {'y':>9}")
    over_limit = 0
    failing = 0
    for ratio, limit, category, pin, x, y in rows:
        place = f"{pin['instance']}/{pin['pin']} ({pin['master']})"
        ratio_text = "-" if ratio is None else f"{ratio:.1f}"
        limit_text = "-" if limit is None else f"{limit:.0f}"
        print(f"{ratio_text:>7} {limit_text:>6}  {category:<16} {place:<56} {pin['net']:<48} {x:>9.2f} {y:>9.2f}")
        if ratio is None or limit is None or ratio > limit:
            over_limit += 1
        if ratio is None or limit is None or ratio > limit * STAND_FACTOR:
            failing += 1
    print(f"markers {len(rows)}, over the limit {over_limit}, over {STAND_FACTOR:.1f} times the limit"
          f" or without a ratio {failing}")
    if failing:
        print("ANTENNA STRICT FAIL")
        return 1
    print("ANTENNA STRICT PASS")
    return 0


def main():
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "markers":
            write_markers(sys.argv[2], sys.argv[3])
            return 0
        if len(sys.argv) >= 5 and sys.argv[1] == "report":
            return write_report(sys.argv[2], sys.argv[3], sys.argv[4:])
    except (ReportError, ValueError, KeyError, IndexError) as error:
        print(f"ANTENNA STRICT FAIL: {error}")
        return 1
    print("usage: antenna_markers.py markers LYRDB MARKERS | report MARKERS CELLS GDS...")
    return 1


if __name__ == "__main__":
    sys.exit(main())
