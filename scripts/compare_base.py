#!/usr/bin/env python3
"""Compare two streamed layouts of pfb layer by layer, to show that a change
touched metal and via masks only.

Layers are compared whole (every shape of the top cell and all below it, by
XOR in KLayout's hierarchical mode). Metal1 to TopMetal2 and Via1 to TopVia2
(GDS layers 8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133 and 134, every
datatype) are the metal and via masks; every other layer is a base layer and
must be identical. Fails where a base layer differs, where the two top cells
differ in name or box, or where no metal or via layer differs at all (the
change did not reach the layout).

    compare_base.py RELEASE.gds CHANGED.gds
"""

import sys

import klayout.db as db

METAL_AND_VIA = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    layouts = []
    for path in sys.argv[1:3]:
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"compare_base: {path} has {len(tops)} top cells")
        layouts.append(layout)
    first, second = layouts
    top1, top2 = first.top_cells()[0], second.top_cells()[0]
    problems = []
    if top1.name != top2.name or top1.dbbox() != top2.dbbox():
        problems.append(f"top cells differ: {top1.name} {top1.dbbox()} against {top2.name} {top2.dbbox()}")

    layers = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = True
    store = db.DeepShapeStore()
    base_same = 0
    metal_differ = []
    for layer, datatype in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.top_cells()[0]
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        area = difference.area() / (first.dbu ** -2)
        if layer in METAL_AND_VIA:
            if not difference.is_empty():
                metal_differ.append(f"{layer}/{datatype} {area:.3f} um2")
            print(f"metal/via {layer}/{datatype}: {'differs, ' + format(area, '.3f') + ' um2' if not difference.is_empty() else 'same'}")
        else:
            print(f"base {layer}/{datatype}: {'DIFFERS, ' + format(area, '.3f') + ' um2' if not difference.is_empty() else 'same'}")
            if difference.is_empty():
                base_same += 1
            else:
                problems.append(f"base layer {layer}/{datatype} differs by {area:.3f} um2")
    if not metal_differ:
        problems.append("no metal or via layer differs")
    if problems:
        print("COMPARE FAIL: " + "; ".join(problems))
        return 1
    print(f"COMPARE PASS: {base_same} base layers identical; metal and via layers that differ: {', '.join(metal_differ)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
