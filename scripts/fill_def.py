"""Copy of the final DEF with the metal fill of the streamed layout as a FILLS section."""

import argparse
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from fill import LAYERS  # noqa: E402

# Routing layers only: Activ fill has no part in extraction
FILL_LAYERS = [spec for spec in LAYERS if spec["name"].startswith(("Metal", "TopMetal"))]


def rectangles(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return []
    region = db.Region(top.begin_shapes_rec(index))
    boxes = []
    for polygon in region.each():
        if polygon.is_box():
            boxes.append(polygon.bbox())
            continue
        for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
            if not part.is_box():
                raise SystemExit(f"fill_def: fill piece at {part.bbox()} is not Manhattan")
            boxes.append(part.bbox())
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds", help="filled layout stream")
    parser.add_argument("def_in", help="final DEF, without fill")
    parser.add_argument("def_out")
    args = parser.parse_args()

    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # The DEF must share the stream's grid, since the shapes go over unscaled
    with open(args.def_in) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                def_units = int(words[3])
                break
    if round(1.0 / layout.dbu) != def_units:
        raise SystemExit(f"fill_def: stream grid {layout.dbu} um against {def_units} DEF units per um")

    sections = []
    total = 0
    for spec in FILL_LAYERS:
        boxes = rectangles(layout, top, spec["fill"])
        area = sum(box.area() for box in boxes) / def_units**2
        print(f"fill_def: {spec['name']:<9} {len(boxes)} rectangles, {area:.0f} um2")
        if not boxes:
            continue
        body = "\n".join(f"    RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} )" for box in boxes)
        sections.append(f"- LAYER {spec['name']}\n{body} ;")
        total += len(boxes)
    if total == 0:
        raise SystemExit(f"fill_def: {args.gds} holds no metal fill")

    # FILLS comes after BLOCKAGES and before SPECIALNETS in the DEF order
    written = False
    with open(args.def_in) as source, open(args.def_out, "w") as target:
        for line in source:
            if line.startswith("FILLS "):
                raise SystemExit(f"fill_def: {args.def_in} already holds fill")
            if line.startswith("SPECIALNETS ") and not written:
                target.write(f"FILLS {len(sections)} ;\n")
                target.write("\n".join(sections))
                target.write("\nEND FILLS\n\n")
                written = True
            target.write(line)
    if not written:
        raise SystemExit(f"fill_def: no SPECIALNETS section in {args.def_in}")
    print(f"fill_def: {total} fill rectangles written to {args.def_out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
