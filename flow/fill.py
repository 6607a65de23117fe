"""Activ, metal and TopMetal1 fill of the streamed layout, for the kit's density rules."""

import sys
import time

import klayout.db as db

# Fill of each layer, sizes in um. A mesh of square cells (side, gap) is cut
# by the layer's keep-out, and what is left of each cell after an opening to
# the minimum fill width is its fill. Pieces of neighbouring cells stay a gap
# apart, and no piece is wider than a cell. Pieces that still come closer
# than the fill spacing, around a corner of the keep-out, are dropped in
# pairs.
#
# The rules (the kit's layout rules, sections 5.6, 5.18 and 5.23):
#   Activ fill: 1 to 5 wide, 0.42 apart, 0.42 from Activ, 1.1 from GatPoly
#   and Cont, 1.0 from NWell; global Activ 35 to 55%, 25 to 65% in any
#   800 um window.
#   Metal1 to Metal5 fill: 1 to 5 wide, 0.42 apart and from the drawn metal;
#   global 35 to 60%, 25 to 75% in any 800 um window.
#   TopMetal1 fill: 5 to 10 wide, 3 apart and from the drawn TopMetal1;
#   global 25 to 70%.
#
# Cells and macros are Activ keep-outs whole, since no device layer may be
# drawn over a cell, and their outlines sized by 1.1 um also keep the fill
# clear of the GatPoly, Cont and NWell inside them. The SRAM macros keep
# metal fill off Metal1 to Metal4, where their abstract blocks routing.
# Metal1's mesh has the row pitch, with its gaps on the rails. Metal5 and
# TopMetal1 are mostly free, so their meshes are sparser, to stay well under
# the global maximum. The cap of a layer bounds drawn shapes and fill in each
# window's part inside the L, 5 points under the window maximum.
ROW_PITCH = 3.78
ROW_ORIGIN = 15.12
LAYERS = [
    {"name": "Activ", "fill": (1, 22), "keep": [(1, 0)], "space": 0.42, "cells": 1.1, "macros": 1.1,
     "mesh": (5.0, 0.6, 5.0, 0.6), "width": 1.0, "spacing": 0.42, "cap": 0.60},
    {"name": "Metal1", "fill": (8, 22), "keep": [(8, 0), (8, 2)], "space": 0.45, "macros": 0.45,
     "mesh": (5.0, 0.45, ROW_PITCH - 0.42, 0.42), "origin": ROW_ORIGIN - 0.21, "width": 1.0, "spacing": 0.42,
     "cap": 0.70},
    {"name": "Metal2", "fill": (10, 22), "keep": [(10, 0), (10, 2)], "space": 0.42, "macros": 0.42,
     "mesh": (5.0, 0.42, 5.0, 0.42), "width": 1.0, "spacing": 0.42, "cap": 0.70},
    {"name": "Metal3", "fill": (30, 22), "keep": [(30, 0), (30, 2)], "space": 0.42, "macros": 0.42,
     "mesh": (5.0, 0.42, 5.0, 0.42), "width": 1.0, "spacing": 0.42, "cap": 0.70},
    {"name": "Metal4", "fill": (50, 22), "keep": [(50, 0), (50, 2)], "space": 0.42, "macros": 0.42,
     "mesh": (5.0, 0.42, 5.0, 0.42), "width": 1.0, "spacing": 0.42, "cap": 0.70},
    {"name": "Metal5", "fill": (67, 22), "keep": [(67, 0), (67, 2)], "space": 0.45,
     "mesh": (4.5, 0.6, 4.5, 0.6), "width": 1.0, "spacing": 0.42, "cap": 0.70},
    {"name": "TopMetal1", "fill": (126, 22), "keep": [(126, 0), (126, 2)], "space": 3.0,
     "mesh": (6.0, 4.0, 6.0, 4.0), "width": 5.0, "spacing": 3.0},
]

# Fill stays inside the die's edge by its largest keep-out distance, and by
# 1 um at least, so that it keeps its spacing to whatever abuts the block at
# the top level (TopMetal1 fill, for one, stays 3 um inside)
EDGE_MARGIN = 1.0
MACROS = ("RM_IHPSG13_1P_",)
BOUNDARY = (189, 0)

# Protected wires
# The clock nets and the nets of setup-critical paths (flow/fill_keepout.tcl)
# keep fill further away. Fill at the drawn spacing, timed as grounded metal,
# cost the worst setup path 0.36 ns at the slow corner. A spacing of 2 um on
# every wire's own layer took that to 0.11 ns, and the rest came from fill
# on the layers above and below the wire. Fill therefore stays PROTECT_SPACE
# from a protected wire on its own layer, and PROTECT_MARGIN beyond its
# footprint on the routing layers next to it, about twice the oxide between
# two metal layers, so that the fringe of the wire's field ends inside it.
PROTECT_SPACE = 2.0
PROTECT_MARGIN = 1.0
ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Density windows of the kit's deck
WINDOW = 800.0
WINDOW_STEP = 400.0


def die_outline(def_file, dbu):
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = 1.0 / (int(words[3]) * dbu)
            if words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                break
    points = [db.Point(round(x * scale), round(y * scale)) for x, y in zip(numbers[0::2], numbers[1::2])]
    if len(points) == 2:
        return db.Polygon(db.Box(points[0], points[1]))
    return db.Polygon(points)


def protected_wires(files, dbu):
    """Wire rectangles of the nets that fill keeps away from, by layer, from the keep-out files of the final step."""
    wires = {name: db.Region() for name in ROUTING}
    for name in files:
        with open(name) as stream:
            for line in stream:
                words = line.split()
                if not words or words[0] in ("#", "net"):
                    continue
                if words[0] == "units":
                    scale = 1.0 / (int(words[1]) * dbu)
                    continue
                box = db.Box(*(round(int(word) * scale) for word in words[1:5]))
                wires[words[0]].insert(box)
    for region in wires.values():
        region.merge()
    return wires


def drawn(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = True
    return region


def outlines(top, wanted):
    boxes = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA_"):
            continue
        if wanted(name):
            boxes.insert(instance.bbox())
    return boxes


def mesh(frame, spec, um):
    side_x, gap_x, side_y, gap_y = (round(value * um) for value in spec["mesh"])
    origin = round(spec.get("origin", 0.0) * um)
    cells = db.Region()
    for x in range(frame.left - frame.left % (side_x + gap_x), frame.right, side_x + gap_x):
        for y in range(origin + (frame.bottom - origin) // (side_y + gap_y) * (side_y + gap_y), frame.top, side_y + gap_y):
            cells.insert(db.Box(x + gap_x // 2, y + gap_y // 2, x + gap_x // 2 + side_x, y + gap_y // 2 + side_y))
    return cells


def fill_pieces(pieces, spec, um):
    width = round(spec["width"] * um)
    spacing = round(spec["spacing"] * um)
    pieces = pieces.sized(-width // 2).sized(width // 2)

    # Where a piece narrows to less than the width across a corner, its
    # largest rectangle takes its place
    narrow = pieces.interacting(pieces.width_check(width).polygons(1))
    boxes = db.Region()
    for piece in narrow.each():
        box = max((part.bbox() for part in piece.decompose_convex()), key=lambda part: part.area())
        if min(box.width(), box.height()) >= width:
            boxes.insert(box)
    pieces = (pieces - narrow) + boxes

    close = pieces.space_check(spacing).polygons(1)
    return pieces - pieces.interacting(close)


def windows(die, um):
    """The density windows of the kit's deck: 800 um, stepped by 400 um from the lower left, plus a row and a column
    that end on the far edges."""
    size = round(WINDOW * um)
    step = round(WINDOW_STEP * um)

    def starts(low, high):
        if high - low <= size:
            return [low]
        origins = [low + index * step for index in range(1 + (high - low - size) // step)]
        if origins[-1] + size < high:
            origins.append(high - size)
        return origins

    frame = die.bbox()
    for x in starts(frame.left, frame.right):
        for y in starts(frame.bottom, frame.top):
            box = db.Box(x, y, x + size, y + size)
            part = die & db.Region(box)
            if not part.is_empty():
                yield box, part


def thin_dense_windows(fill, drawn_shapes, die, spec, um):
    # A window whose part inside the L holds little drawn metal, such as the
    # strip under the notch, takes the mesh's open coverage, which is over the
    # kit's window maximum on Metal2 to Metal4. There one mesh cell in every m
    # loses its fill, with m chosen to bring the window under the cap.
    pitch_x = round((spec["mesh"][0] + spec["mesh"][1]) * um)
    pitch_y = round((spec["mesh"][2] + spec["mesh"][3]) * um)
    origin = round(spec.get("origin", 0.0) * um)
    for box, part in windows(die, um):
        area = part.area()
        fill_area = fill.area(box)
        density = (drawn_shapes.area(box) + fill_area) / area
        if density <= spec["cap"]:
            continue
        period = max(2, int(fill_area / area / (density - spec["cap"])))
        dropped = db.Region()
        for piece in fill.inside(part).each():
            center = piece.bbox().center()
            if (center.x // pitch_x + 2 * ((center.y - origin) // pitch_y)) % period == 0:
                dropped.insert(piece)
        fill -= dropped
        after = (drawn_shapes.area(box) + fill.area(box)) / area
        print(
            f"fill: {spec['name']:<9} window ({box.left / um:.0f}, {box.bottom / um:.0f})-({box.right / um:.0f}, "
            f"{box.top / um:.0f}) from {100 * density:.1f}% to {100 * after:.1f}% over its part in the L, "
            f"fill dropped in one cell of {period}"
        )
    return fill


def main():
    gds_in, def_file, gds_out = sys.argv[1:4]
    keepout_files = sys.argv[4:]
    start = time.time()
    layout = db.Layout()
    layout.read(gds_in)
    top = layout.top_cell()
    um = 1.0 / layout.dbu

    outline = die_outline(def_file, layout.dbu)
    die = db.Region(outline)
    die_area = die.area() / um**2
    cells = outlines(top, lambda name: not name.startswith(MACROS))
    macros = outlines(top, lambda name: name.startswith(MACROS))
    print(f"fill: die {die_area:.0f} um2, {cells.count()} cells, {macros.count()} macros, read in {time.time() - start:.0f} s")

    # The kit's density deck takes the chip area from prBoundary, so the
    # notch that the block leaves to its neighbour stays out of the global
    # densities
    top.shapes(layout.layer(*BOUNDARY)).insert(outline)

    wires = protected_wires(keepout_files, layout.dbu)
    if keepout_files:
        print(
            "fill: protected wires "
            + ", ".join(f"{name} {region.area() / um**2:.0f} um2" for name, region in wires.items())
        )

    frame = die.bbox()
    for spec in LAYERS:
        begin = time.time()
        drawn_area = 0.0
        drawn_shapes = db.Region()
        keep = db.Region()
        for layer in spec["keep"]:
            shapes = drawn(layout, top, layer)
            if layer[1] == 0:
                drawn_shapes = shapes
                drawn_area = shapes.area() / um**2
            keep += shapes.sized(round(spec["space"] * um))
        if "cells" in spec:
            keep += cells.sized(round(spec["cells"] * um))
        if "macros" in spec:
            keep += macros.sized(round(spec["macros"] * um))
        if spec["name"] in ROUTING:
            level = ROUTING.index(spec["name"])
            keep += wires[spec["name"]].sized(round(PROTECT_SPACE * um))
            for other in ROUTING[max(0, level - 1) : level + 2]:
                if other != spec["name"]:
                    keep += wires[other].sized(round(PROTECT_MARGIN * um))

        margin = max(EDGE_MARGIN, spec["space"], spec.get("cells", 0.0))
        inside = die.sized(-round(margin * um))
        fill = fill_pieces((mesh(frame, spec, um) - keep) & inside, spec, um)
        if "cap" in spec:
            fill = thin_dense_windows(fill, drawn_shapes, die, spec, um)
        top.shapes(layout.layer(*spec["fill"])).insert(fill)
        fill_area = fill.area() / um**2
        print(
            f"fill: {spec['name']:<9} drawn {100 * drawn_area / die_area:5.2f}%, fill {100 * fill_area / die_area:5.2f}%, "
            f"{fill.count()} shapes, {time.time() - begin:.0f} s"
        )

    layout.write(gds_out)
    print(f"fill: written to {gds_out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
