"""Density of the filled layout over the block's L, globally and in every 800 um window."""

import multiprocessing
import os
import sys

import klayout.db as db

# Layer, the datatypes that count, the datatype taken away (slits), global
# range and window range in %, each under the kit's rule name. Activ counts
# its mask datatype as well.
LAYERS = [
    ("Activ", 1, (0, 20, 22), None, ("AFil.g", 35, "AFil.g1", 55), ("AFil.g2", 25, "AFil.g3", 65)),
    ("GatPoly", 5, (0, 22), None, ("GFil.g", 15, None, None), None),
    ("Metal1", 8, (0, 22), 24, ("M1.j", 35, "M1.k", 60), ("M1Fil.h", 25, "M1Fil.k", 75)),
    ("Metal2", 10, (0, 22), 24, ("M2.j", 35, "M2.k", 60), ("M2Fil.h", 25, "M2Fil.k", 75)),
    ("Metal3", 30, (0, 22), 24, ("M3.j", 35, "M3.k", 60), ("M3Fil.h", 25, "M3Fil.k", 75)),
    ("Metal4", 50, (0, 22), 24, ("M4.j", 35, "M4.k", 60), ("M4Fil.h", 25, "M4Fil.k", 75)),
    ("Metal5", 67, (0, 22), 24, ("M5.j", 35, "M5.k", 60), ("M5Fil.h", 25, "M5Fil.k", 75)),
    ("TopMetal1", 126, (0, 22), 24, ("TM1.c", 25, "TM1.d", 70), None),
]
TOP_LEVEL = ("TopMetal2", 134, (0, 22), 24, None, None)
WINDOW = 800.0
STEP = 400.0
BOUNDARY = (189, 0)


def die_outline(def_file, dbu):
    numbers = None
    scale = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = 1.0 / (int(words[3]) * dbu)
            if words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                break
    if numbers is None or scale is None:
        sys.exit(f"density: no UNITS or DIEAREA in {def_file}")
    points = [db.Point(round(x * scale), round(y * scale)) for x, y in zip(numbers[0::2], numbers[1::2])]
    if len(points) == 2:
        return db.Region(db.Box(points[0], points[1]))
    return db.Region(db.Polygon(points))


def starts(low, high, um):
    """Window origins along one axis: a 400 um step from the low edge, and one window ending on the high edge."""
    size = round(WINDOW * um)
    step = round(STEP * um)
    if high - low <= size:
        return [low]
    count = 1 + (high - low - size) // step
    origins = [low + index * step for index in range(count)]
    if origins[-1] + size < high:
        origins.append(high - size)
    return origins


def material(layout, top, store, number, datatypes, slit):
    region = None
    found = False
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes = db.Region(top.begin_shapes_rec(index), store)
            region = shapes if region is None else region + shapes
            if datatype == 0:
                found = True
    if region is None:
        return db.Region(), False
    if slit is not None and layout.find_layer(number, slit) is not None:
        region -= db.Region(top.begin_shapes_rec(layout.find_layer(number, slit)), store)
    return region.merged(), found


def percent(value):
    return f"{100 * value:6.2f}%"


def windows(die, um):
    frame = die.bbox()
    size = round(WINDOW * um)
    for x in starts(frame.left, frame.right, um):
        for y in starts(frame.bottom, frame.top, um):
            box = db.Box(x, y, x + size, y + size)
            inside = (die & db.Region(box)).area()
            if inside > 0:
                yield box, inside


def measure(job):
    """Lines and failure count of one layer."""
    gds_file, def_file, (name, number, datatypes, slit, global_rule, window_rule) = job
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    um = 1.0 / layout.dbu
    die = die_outline(def_file, layout.dbu)
    die_area = die.area()
    # Hierarchical regions merge the cells' shapes far faster than flat ones
    store = db.DeepShapeStore()
    shapes, found = material(layout, top, store, number, datatypes, slit)
    if not found:
        if global_rule is None:
            return [f"density: {name:<9} global {percent(0.0)}, top level, not judged"], 0
        return [f"density: FAIL {name} has no drawn shapes"], 1
    shapes &= die
    ratio = shapes.area() / die_area
    line = f"density: {name:<9} global {percent(ratio)}"
    if global_rule is None:
        return [f"{line}, top level, not judged"], 0

    low_name, low, high_name, high = global_rule
    verdicts = []
    if ratio < low / 100:
        verdicts.append(f"{low_name} {low}%")
    if high is not None and ratio > high / 100:
        verdicts.append(f"{high_name} {high}%")

    bad = []
    if window_rule is not None:
        window_low_name, window_low, window_high_name, window_high = window_rule
        measured = [(shapes.area(box) / inside, box, inside) for box, inside in windows(die, um)]
        least = min(measured, key=lambda item: item[0])
        most = max(measured, key=lambda item: item[0])
        line += f", windows {percent(least[0])} to {percent(most[0])} (most at {corner(most[1], um)})"
        for value, box, inside in measured:
            if value < window_low / 100:
                bad.append((window_low_name, window_low, value, box, inside))
            if value > window_high / 100:
                bad.append((window_high_name, window_high, value, box, inside))
        if bad:
            verdicts.append(f"{len(bad)} windows")

    lines = [f"{line}  {'FAIL ' + ', '.join(verdicts) if verdicts else 'pass'}"]
    for rule, limit, value, box, inside in bad:
        lines.append(
            f"density:   {rule} {limit}%: {percent(value)} in {corner(box, um)}, {100 * inside / box.area():.0f}% of it in the L"
        )
    return lines, len(verdicts)


def corner(box, um):
    return f"({box.left / um:.2f}, {box.bottom / um:.2f})-({box.right / um:.2f}, {box.top / um:.2f})"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_density.py LAYOUT.gds LAYOUT.def")
    gds_file, def_file = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    um = 1.0 / layout.dbu
    die = die_outline(def_file, layout.dbu)
    failures = 0

    # The kit's deck measures against prBoundary, so it must be the DEF's L
    boundary_index = layout.find_layer(*BOUNDARY)
    if boundary_index is None:
        print("density: no prBoundary, densities taken over the DEF's die")
    elif not (db.Region(top.shapes(boundary_index)) ^ die).is_empty():
        print("density: FAIL prBoundary differs from the DEF's die")
        failures += 1
    count = len(list(windows(die, um)))
    print(f"density: L {die.area() / um**2:.0f} um2, {count} windows of {WINDOW:.0f} um in it")
    del layout

    # One layer per process
    jobs = [(gds_file, def_file, layer) for layer in LAYERS + [TOP_LEVEL]]
    with multiprocessing.Pool(int(os.environ.get("THREADS", "4"))) as pool:
        for lines, count in pool.map(measure, jobs):
            print("\n".join(lines))
            failures += count

    print(f"density: {'FAIL' if failures else 'PASS'}, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
