"""Read the block's GDS back and check its outline and the notch against the final DEF and the abstract."""

import os
import re
import sys

import klayout.db as db


def die_polygon(def_file):
    with open(def_file) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                unit = int(match.group(1))
            match = re.match(r"DIEAREA (.*);", line)
            if match:
                values = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
                points = [db.Point(x * 1000 // unit, y * 1000 // unit) for x, y in zip(values[0::2], values[1::2])]
                if len(points) == 2:
                    return db.Polygon(db.Box(points[0], points[1]))
                return db.Polygon(points)
    sys.exit(f"gds: no DIEAREA in {def_file}")


def layer_spacing(tech_lef):
    """Least spacing of each routing layer, in nm."""
    spacing = {}
    text = open(tech_lef).read()
    for name, body in re.findall(r"\nLAYER\s+(\w+)\s*\n(.*?)\nEND\s+\1\b", text, re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        match = re.search(r"\n\s*SPACING\s+([0-9.]+)\s*;", body) or re.search(r"WIDTH\s+0\.00\s+([0-9.]+)", body)
        spacing[name] = round(float(match.group(1)) * 1000)
    return spacing


def metal_layers(map_file):
    """GDS layer number of each routing layer's drawn shapes."""
    layers = {}
    for line in open(map_file):
        fields = line.split()
        if len(fields) == 4 and "NET" in fields[1].split(",") and fields[3] == "0":
            layers[fields[0]] = int(fields[2])
    return layers


def edge_pins(lef_file, notch):
    """Pin shapes of the abstract that touch the notch, by layer."""
    pins = {}
    name = layer = None
    in_port = False
    for line in open(lef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            name = words[1]
        elif words[0] == "PORT":
            in_port = True
        elif words[0] == "END" and in_port:
            in_port = False
        elif in_port and words[0] == "LAYER":
            layer = words[1]
        elif in_port and words[0] == "RECT":
            box = db.Box(*(round(float(value) * 1000) for value in words[1:5]))
            if box.touches(notch) and not box.overlaps(notch):
                pins.setdefault(layer, []).append((name, box))
    return pins


def main():
    gds_file, lef_file, def_file = sys.argv[1:4]
    layout = db.Layout()
    layout.read(gds_file)
    if layout.dbu != 0.001:
        sys.exit(f"gds: database unit {layout.dbu} um, expected 0.001")
    failures = []

    top = layout.top_cells()
    if len(top) != 1 or top[0].name != "pfb":
        sys.exit(f"gds: expected the one top cell pfb, found {[cell.name for cell in top]}")
    top = top[0]

    # Outline
    die = die_polygon(def_file)
    box = top.bbox()
    if box != die.bbox():
        failures.append(f"bounding box {box} um/1000, die {die.bbox()}")
    notch = db.Region(die.bbox()) - db.Region(die)
    if notch.count() != 1:
        sys.exit(f"gds: the die polygon leaves {notch.count()} notch regions")
    notch_box = notch.bbox()
    print(f"views: pfb.gds top cell {top.name}, {box.width() / 1000:.2f} x {box.height() / 1000:.2f} um,"
          f" {layout.cells()} cells, notch {notch_box.width() / 1000:.2f} x {notch_box.height() / 1000:.2f} um")

    # Metal in the notch, and near its edges
    # Only the measurement and aiding pins may come nearer to the notch than
    # their layer's spacing, and every one of them must end on its edge. Every
    # datatype counts, fill among them.
    spacing = layer_spacing(os.environ["TECH_LEF"])
    pins = edge_pins(lef_file, notch_box)
    for name, number in metal_layers(os.environ["LAYER_MAP"]).items():
        indexes = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]
        inside = db.Region()
        for index in indexes:
            inside += db.Region(top.begin_shapes_rec_overlapping(index, notch_box))
        inside &= notch
        if not inside.is_empty():
            failures.append(f"{name} has {inside.area() / 1e6:.3f} um2 in the notch")

        band = (db.Region(notch_box.enlarged(spacing[name], spacing[name])) & db.Region(die)) - notch
        near = db.Region()
        for index in indexes:
            near += db.Region(top.begin_shapes_rec_overlapping(index, band.bbox()))
        near &= band
        near.merge()
        expected = pins.get(name, [])
        stray = [polygon for polygon in near.each() if not any(polygon.bbox().overlaps(pin) for _, pin in expected)]
        if stray:
            failures.append(f"{name} has {len(stray)} shapes within {spacing[name] / 1000} um of the notch"
                            f" that are no pins, first at {stray[0].bbox()}")
        landed = [pin for pin_name, pin in expected if not (near & db.Region(pin)).is_empty()]
        if len(landed) != len(expected):
            failures.append(f"{name}: {len(expected) - len(landed)} of the abstract's notch pins have no metal")
        if expected or not near.is_empty():
            print(f"views: pfb.gds {name}: {near.count()} shapes within {spacing[name] / 1000} um of the notch,"
                  f" {len(landed)} pins of the abstract")

    for failure in failures:
        print(f"views: pfb.gds: {failure}")
    if failures:
        sys.exit(f"views: pfb.gds fails {len(failures)} checks")


if __name__ == "__main__":
    main()
