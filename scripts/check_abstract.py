# ==============================================================================
# check_abstract.py  Abstract held to the L outline and notch pins
# ==============================================================================

# Run as: python3 scripts/check_abstract.py --lef handoff/base/wds.lef
#             --floorplan flow/floorplan.py

import argparse
import importlib.util
import re
import sys

DBU            = 1000        # LEF values are whole database units
COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]

failures = []


def report(name, ok, text):
    print(f"{'PASS' if ok else 'FAIL'}  {name:<14} {text}")
    if not ok:
        failures.append(name)


def units(value):
    return round(float(value) * DBU)

# ------------------------------------------------------------------------------
# LEF reader
# ------------------------------------------------------------------------------

def read_lef(path, macro):
    """SIZE, pin shapes and obstruction shapes of one macro, in database units."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"check_abstract: FAIL  {error}")
    found = re.search(rf"^MACRO {macro}\n(.*?)^END {macro}\n", text, re.S | re.M)
    if not found:
        raise SystemExit(f"check_abstract: {path} has no MACRO {macro}")
    size = None
    pins = {}
    obstructions = {}
    section = None
    pin = None
    layer = None
    for number, line in enumerate(found.group(1).splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (units(words[1]), units(words[3]))
        elif keyword == "PIN" and section is None:
            section, pin = "pin", words[1]
            pins[pin] = []
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
            section = None
        elif keyword == "END" and section == "obs" and len(words) == 1:
            section = None
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section in ("pin", "obs"):
            values = [units(word) for word in words[1:words.index(";")]]
            if keyword == "RECT":
                x0, y0, x1, y1 = values
                values = [x0, y0, x1, y0, x1, y1, x0, y1]
            if len(values) < 6 or len(values) % 2:
                raise SystemExit(f"check_abstract: {path}: unreadable shape in MACRO {macro}, line {number}")
            polygon = list(zip(values[0::2], values[1::2]))
            if section == "pin":
                pins[pin].append((layer, polygon))
            else:
                obstructions.setdefault(layer, []).append(polygon)
    if size is None:
        raise SystemExit(f"check_abstract: {path}: MACRO {macro} has no SIZE")
    return size, pins, obstructions

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def area(polygon):
    total = 0
    for index, (x0, y0) in enumerate(polygon):
        x1, y1 = polygon[(index + 1) % len(polygon)]
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def clip(polygon, box):
    """Part of a polygon inside a rectangle (Sutherland-Hodgman)."""
    x0, y0, x1, y1 = box
    edges = [(lambda p: p[0] >= x0, lambda p, q: (x0, p[1] + (q[1] - p[1]) * (x0 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[0] <= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
             (lambda p: p[1] >= y0, lambda p, q: (p[0] + (q[0] - p[0]) * (y0 - p[1]) / (q[1] - p[1]), y0)),
             (lambda p: p[1] <= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1))]
    points = polygon
    for inside, cross in edges:
        if not points:
            break
        kept = []
        for index, current in enumerate(points):
            previous = points[index - 1]
            if inside(current):
                if not inside(previous):
                    kept.append(cross(previous, current))
                kept.append(current)
            elif inside(previous):
                kept.append(cross(previous, current))
        points = kept
    return points


def overlap(polygon, box):
    points = clip(polygon, box)
    return area(points) if len(points) >= 3 else 0


def bounds(polygon):
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    return min(xs), min(ys), max(xs), max(ys)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--floorplan", required=True, help="floorplan generator, for the outline and pins")
    parser.add_argument("--macro", default="wds")
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("floorplan", args.floorplan)
    plan = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(plan)
    outline = plan.Outline()
    channel, places = plan.bank_layout(outline)
    planned = plan.pin_plan(outline, places)

    die = (0, 0, units(outline.die_x1), units(outline.die_y1))
    notch = tuple(units(value) for value in outline.notch())
    l_area = area([(0, 0), (die[2], 0), (die[2], die[3]), (0, die[3])]) - \
        area([(notch[0], notch[1]), (notch[2], notch[1]), (notch[2], notch[3]), (notch[0], notch[3])])
    size, pins, obstructions = read_lef(args.lef, args.macro)
    print(f"check_abstract: {args.lef}, notch ({notch[0] / DBU:.3f}, {notch[1] / DBU:.3f})-"
          f"({notch[2] / DBU:.3f}, {notch[3] / DBU:.3f})")

    # Bounding box
    report("size", size == (die[2], die[3]),
           f"SIZE {size[0] / DBU:.3f} x {size[1] / DBU:.3f} um, die {die[2] / DBU:.3f} x {die[3] / DBU:.3f} um")

    # Nothing over the notch on any layer
    covered = []
    for layer, shapes in sorted(obstructions.items()):
        inside = sum(overlap(shape, notch) for shape in shapes)
        if inside:
            covered.append(f"{layer} {inside / DBU / DBU:.3f} um2")
    report("notch_free", not covered, "no obstruction in the notch" if not covered else
           "obstructed in the notch: " + ", ".join(covered))

    # The L as an OVERLAP shape
    shapes = obstructions.get("OVERLAP", [])
    total = sum(area(shape) for shape in shapes)
    within = sum(overlap(shape, die) for shape in shapes)
    report("overlap", bool(shapes) and total == l_area and within == l_area,
           f"OVERLAP {total / DBU / DBU:.3f} um2 in {len(shapes)} shapes, L {l_area / DBU / DBU:.3f} um2")

    # Every layer to the straps' covers the L less the pins
    thin = []
    for layer in COVERED_LAYERS:
        cover = sum(overlap(shape, die) for shape in obstructions.get(layer, []))
        holes = sum(overlap(polygon, die) for shapes in pins.values() for pin_layer, polygon in shapes
                    if pin_layer == layer)
        if cover + holes < l_area:
            thin.append(f"{layer} {(l_area - cover - holes) / DBU / DBU:.3f} um2 open")
    report("cover", not thin, f"{COVERED_LAYERS[0]} to {COVERED_LAYERS[-1]} cover the L less the pins" if not thin
           else "; ".join(thin))

    # Notch pins reach the notch, and nothing covers them
    bad = []
    notch_pins = [(name, layer) for name, layer, _, _, side in planned if side == "notch"]
    for name, layer in notch_pins:
        shapes = [polygon for pin_layer, polygon in pins.get(name, []) if pin_layer == layer]
        if not shapes:
            bad.append(f"{name} has no {layer} shape")
            continue
        for polygon in shapes:
            x0, y0, x1, y1 = bounds(polygon)
            if not ((x1 == notch[0] and y0 >= notch[1]) or (y1 == notch[1] and x0 >= notch[0])):
                bad.append(f"{name} does not reach the notch edge")
            hidden = sum(overlap(shape, (x0, y0, x1, y1)) for shape in obstructions.get(layer, []))
            if hidden:
                bad.append(f"{name} covered on {layer}")
    report("notch_pins", bool(notch_pins) and not bad,
           f"{len(notch_pins)} pins on the notch edges reachable from the notch" if not bad
           else "; ".join(bad[:8]) + (f" and {len(bad) - 8} more" if len(bad) > 8 else ""))

    print(f"check_abstract: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
