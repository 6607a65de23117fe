#!/usr/bin/env python3
"""Hold the spare cells and the revision field of a placed or final DEF of pfb
to the specification (sections Spare cells and Revision field).

Spare cells: each cluster spare_cNNN_ holds exactly the kinds and counts of
the specification's table; every spare is fixed, inside the core's rows and
outside the notch and the macros' keep-outs; every input of a spare is tied to
a tie-low cell of its own cluster, so that no spare is a sink of a clock tree,
and no spare output drives a net; every placed logic cell lies within the
reach of a cluster (Manhattan distance between cell centre and cluster
centre); and, given the list that placement wrote, no spare was moved,
resized, removed or added since.

Revision field: sixteen tie cells u_regfile.u_revision.g_bit[i].u_high and
.u_low, fixed, each pair side by side in one row and all in one place; each
bit's read net is on exactly one of the two, and the value that the nets give
is the specification's.

--list writes the chip's list of the spares: kind, instance, location;
--map a map of the clusters over the die in tiles of 200 um.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, Report, overlap, read_lef_sizes, setting  # noqa: E402

# Specification, Spare cells: kinds and counts of one cluster, with the input
# pins that a tie-low cell holds
CLUSTER = {
    "sg13g2_sdfrbp_1": (2, ("D", "SCD", "SCE", "CLK", "RESET_B")),
    "sg13g2_slgcp_1": (1, ("GATE", "SCE", "CLK")),
    "sg13g2_mux2_1": (1, ("A0", "A1", "S")),
    "sg13g2_a21oi_1": (1, ("A1", "A2", "B1")),
    "sg13g2_o21ai_1": (1, ("A1", "A2", "B1")),
    "sg13g2_xor2_1": (1, ("A", "B")),
    "sg13g2_nand2_1": (2, ("A", "B")),
    "sg13g2_nor2_1": (2, ("A", "B")),
    "sg13g2_inv_1": (2, ("A",)),
    "sg13g2_inv_4": (1, ("A",)),
    "sg13g2_buf_1": (1, ("A",)),
    "sg13g2_buf_4": (1, ("A",)),
    "sg13g2_tiehi": (1, ()),
    "sg13g2_tielo": (5, ()),
}
TIE_FANOUT = 8
OUTPUTS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
REVISION_VALUE = 0x01
REVISION_SPAN_UM = 40.0
# Cells that are not logic: fill, and the antenna diodes of repair
NOT_LOGIC = re.compile(r"^sg13g2_(fill_|decap_|antennanp)")


def statuses(path):
    text = open(path).read()
    found = {}
    for name, status in re.findall(r"^\s*- (\S+) \S+(?:\s+\+ (?!PLACED|FIXED)\S+(?: \S+)?)*\s+\+ (PLACED|FIXED) ", text, re.M):
        found[name.replace("\\", "")] = status
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="placed or final DEF")
    parser.add_argument("--placed", help="spare list that placement wrote, to hold the spares unchanged against")
    parser.add_argument("--list", help="write the chip's list of the spares here")
    parser.add_argument("--map", help="write a map of the clusters here")
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=REVISION_VALUE,
                        help="revision value that the field must give (default: the specification's, 0x%02x)" % REVISION_VALUE)
    args = parser.parse_args()

    reach = float(setting("SPARE_REACH"))
    halo = float(setting("MACRO_HALO"))
    margin = float(setting("CORE_MARGIN"))
    lefs = [setting("SC_LEF")] + setting("SRAM_LEFS").split()
    sizes = read_lef_sizes(lefs)
    macro_names = {name for path in setting("SRAM_LEFS").split() for name in read_lef_sizes([path])}

    design = Design(args.def_file, sizes)
    status = statuses(args.def_file)
    report = Report()
    components = {c[0]: c for c in design.components}
    pins_of = defaultdict(dict)
    net_pins = {}
    for net, connections in design.nets.items():
        net_pins[net] = connections
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst][pin] = net

    # Clusters
    clusters = defaultdict(list)
    bad_names = []
    for name, master, *_ in design.components:
        if name.startswith("spare_"):
            found = re.match(r"^spare_c(\d{3})_", name)
            if found:
                clusters[found.group(1)].append(name)
            else:
                bad_names.append(name)
    if not clusters:
        report.item("spare clusters", False, "no spare cell in the layout")
        print("SPARE CHECK FAIL: spare clusters")
        return 1
    wrong = []
    for number, names in sorted(clusters.items()):
        counts = defaultdict(int)
        for name in names:
            counts[components[name][1]] += 1
        expected = {master: count for master, (count, _) in CLUSTER.items()}
        if dict(counts) != expected:
            diff = sorted(set(counts) | set(expected))
            wrong.append(f"c{number}: " + ", ".join(f"{m[7:]} {counts.get(m, 0)}/{expected.get(m, 0)}" for m in diff
                                                   if counts.get(m, 0) != expected.get(m, 0)))
    per_cluster = sum(count for count, _ in CLUSTER.values())
    report.item("spare clusters", not wrong and not bad_names,
                (f"{len(wrong)} clusters differ from the specification: {'; '.join(wrong[:4])}" if wrong else
                 f"{len(clusters)} clusters of {per_cluster} cells, each with every kind in the specification's count") +
                (f"; spares outside any cluster: {', '.join(bad_names[:4])}" if bad_names else ""))

    # Placement: fixed, in the core's L, outside the notch and the keep-outs
    spares = [name for names in clusters.values() for name in names] + bad_names
    x0, y0, x1, y1 = design.bbox()
    notch = design.notch()
    corner = (notch[0] - margin, notch[1] - margin, notch[2], notch[3])
    keepouts = []
    for c in design.components:
        if c[1] in macro_names:
            keepouts.append((c[0], (c[2] - halo, c[3] - halo, c[4] + halo, c[5] + halo)))
    problems = []
    for name in spares:
        c = components[name]
        box = c[2:6]
        if status.get(name) != "FIXED":
            problems.append(f"{name} is {status.get(name, 'not placed')}")
        if box[0] < x0 + margin - 1e-6 or box[1] < y0 + margin - 1e-6 or box[2] > x1 - margin + 1e-6 or box[3] > y1 - margin + 1e-6:
            problems.append(f"{name} lies outside the core")
        if overlap(box, corner):
            problems.append(f"{name} lies in the notch")
        for macro, keepout in keepouts:
            if overlap(box, keepout):
                problems.append(f"{name} lies in the keep-out of {macro}")
    report.item("spare placement", not problems,
                "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "") if problems else
                f"{len(spares)} spares fixed in the core, none in the notch or a macro's keep-out of {halo:g} um")

    # Ties: every spare input on a tie-low net of its cluster, no output used
    problems = []
    tie_loads = defaultdict(int)
    on_clock = []
    for number, names in clusters.items():
        ties = {pins_of[n].get("L_LO"): n for n in names if components[n][1] == "sg13g2_tielo"}
        for name in names:
            master = components[name][1]
            count, inputs = CLUSTER.get(master, (0, ()))
            for pin in inputs:
                net = pins_of[name].get(pin)
                if net is None or net not in ties:
                    problems.append(f"{name}/{pin} is on {net or 'no net'}, not a tie-low cell of its cluster")
                    if pin in ("CLK", "GATE"):
                        on_clock.append(f"{name}/{pin}")
                    continue
                tie_loads[ties[net]] += 1
                others = [(i, p) for i, p in net_pins[net] if i != ties[net] and not i.startswith(f"spare_c{number}_")]
                if others:
                    problems.append(f"{net} also reaches {others[0][0]}/{others[0][1]}")
            for pin, net in pins_of[name].items():
                if pin in OUTPUTS and master != "sg13g2_tielo" and net is not None:
                    problems.append(f"{name}/{pin} drives {net}")
    heavy = [tie for tie, load in tie_loads.items() if load > TIE_FANOUT]
    if heavy:
        problems.append(f"{len(heavy)} tie cells hold more than {TIE_FANOUT} pins, such as {heavy[0]}")
    report.item("spare inputs tied", not problems,
                "; ".join(sorted(set(problems))[:5]) if problems else
                f"{sum(tie_loads.values())} inputs on {len(tie_loads)} tie-low cells of their clusters, at most "
                f"{max(tie_loads.values())} each; outputs open")
    report.item("spares off the clock trees", not on_clock,
                f"clock pins not tied: {', '.join(on_clock[:5])}" if on_clock else
                "every spare flop's and clock gate's clock pin is tied low, so no spare is a sink")

    # Reach
    centres = []
    for number, names in clusters.items():
        boxes = [components[n][2:6] for n in names]
        centres.append(((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    grid = defaultdict(list)
    for cx, cy in centres:
        grid[(int(cx // reach), int(cy // reach))].append((cx, cy))
    far = []
    logic = 0
    worst = 0.0
    for name, master, bx0, by0, bx1, by1, _ in design.components:
        if name.startswith("spare_") or master in macro_names or NOT_LOGIC.match(master):
            continue
        logic += 1
        x, y = (bx0 + bx1) / 2, (by0 + by1) / 2
        best = None
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                for cx, cy in grid.get((int(x // reach) + di, int(y // reach) + dj), []):
                    d = abs(cx - x) + abs(cy - y)
                    best = d if best is None or d < best else best
        if best is None or best > reach:
            far.append(name)
        else:
            worst = max(worst, best)
    report.item("spare reach", not far,
                f"{len(far)} of {logic} logic cells lie further than {reach:g} um from every cluster, such as {far[0]}" if far else
                f"{logic} logic cells within {reach:g} um of a cluster, the furthest {worst:.1f} um")

    # Against placement's list
    if args.placed:
        placed = {}
        for line in open(args.placed):
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orient = line.split()
            placed[name] = (master, float(x), float(y), orient)
        now = {name: (components[name][1], components[name][2], components[name][3], components[name][6]) for name in spares}
        missing = sorted(set(placed) - set(now))
        added = sorted(set(now) - set(placed))
        changed = [n for n in sorted(set(placed) & set(now))
                   if placed[n][0] != now[n][0] or abs(placed[n][1] - now[n][1]) > 1e-3 or abs(placed[n][2] - now[n][2]) > 1e-3]
        problems = []
        if missing:
            problems.append(f"{len(missing)} removed, such as {missing[0]}")
        if added:
            problems.append(f"{len(added)} not in placement's list, such as {added[0]}")
        if changed:
            problems.append(f"{len(changed)} moved or resized, such as {changed[0]}")
        report.item("spares as placed", not problems,
                    "; ".join(problems) if problems else f"all {len(placed)} spares of placement's list in place, in the same cells")

    # Revision field
    problems = []
    cells = {}
    for name, master, bx0, by0, bx1, by1, _ in design.components:
        found = re.match(r"^u_regfile\.u_revision\.g_bit\[(\d)\]\.u_(high|low)$", name)
        if found:
            cells[(int(found.group(1)), found.group(2))] = (name, master, bx0, by0, bx1, by1)
    value = 0
    for bit in range(8):
        high, low = cells.get((bit, "high")), cells.get((bit, "low"))
        if not high or not low:
            problems.append(f"bit {bit} lacks a tie cell")
            continue
        if high[1] != "sg13g2_tiehi" or low[1] != "sg13g2_tielo":
            problems.append(f"bit {bit}'s cells are {high[1]} and {low[1]}")
        for cell in (high, low):
            if status.get(cell[0]) != "FIXED":
                problems.append(f"{cell[0]} is not fixed")
        if abs(high[3] - low[3]) > 1e-6 or min(abs(high[4] - low[2]), abs(low[4] - high[2])) > 1e-6:
            problems.append(f"bit {bit}'s cells are not side by side")
        used = []
        for cell, pin in ((high, "L_HI"), (low, "L_LO")):
            net = pins_of[cell[0]].get(pin)
            if net is not None and any(i != cell[0] for i, _ in net_pins[net]):
                used.append(cell)
        if len(used) != 1:
            problems.append(f"bit {bit}'s read net is on {len(used)} of its two cells")
        elif used[0] is high:
            value |= 1 << bit
    if cells:
        xs = [c[2] for c in cells.values()] + [c[4] for c in cells.values()]
        ys = [c[3] for c in cells.values()] + [c[5] for c in cells.values()]
        if max(xs) - min(xs) > REVISION_SPAN_UM or max(ys) - min(ys) > REVISION_SPAN_UM:
            problems.append(f"the cells spread over {max(xs) - min(xs):.1f} x {max(ys) - min(ys):.1f} um")
        where = f"at ({min(xs):.2f}, {min(ys):.2f})"
    if not problems and value != args.revision:
        problems.append(f"the nets give 0x{value:02x}, expected 0x{args.revision:02x}")
    report.item("revision field", not problems, "; ".join(problems[:5]) if problems else
                f"16 tie cells fixed {where}, pairs side by side, value 0x{value:02x}")

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("# Spare cells of pfb, from the final DEF (scripts/check_spares.py --list)\n")
            handle.write("# cluster kind instance x_um y_um orientation (lower left corner)\n")
            for number, names in sorted(clusters.items()):
                for name in sorted(names):
                    c = components[name]
                    handle.write(f"c{number} {c[1]} {name} {c[2]:.3f} {c[3]:.3f} {c[6]}\n")

    if args.map:
        tile = 200.0
        columns = int((x1 - x0) // tile) + 1
        rows = int((y1 - y0) // tile) + 1
        count = defaultdict(int)
        for cx, cy in centres:
            count[(int((cx - x0) // tile), int((cy - y0) // tile))] += 1
        macro_area = defaultdict(float)
        for _, keepout in keepouts:
            kx0, ky0, kx1, ky1 = keepout
            for i in range(columns):
                for j in range(rows):
                    tx0, ty0 = x0 + i * tile, y0 + j * tile
                    w = max(0.0, min(kx1, tx0 + tile) - max(kx0, tx0))
                    h = max(0.0, min(ky1, ty0 + tile) - max(ky0, ty0))
                    macro_area[(i, j)] += w * h
        with open(args.map, "w") as handle:
            handle.write("# Spare clusters of pfb by tile of 200 x 200 um, from the final DEF (scripts/check_spares.py --map)\n")
            handle.write("# digit: clusters whose centre lies in the tile; '.': none; 'M': half or more of the tile in a\n")
            handle.write("# macro or its keep-out; blank: the notch. Top row first, x from left to right.\n")
            for j in reversed(range(rows)):
                line = ""
                for i in range(columns):
                    tx, ty = x0 + (i + 0.5) * tile, y0 + (j + 0.5) * tile
                    if tx > notch[0] and ty > notch[1]:
                        line += " "
                    elif count[(i, j)]:
                        line += str(min(9, count[(i, j)]))
                    elif macro_area[(i, j)] >= 0.5 * tile * tile:
                        line += "M"
                    else:
                        line += "."
                handle.write(f"{y0 + j * tile:6.0f} {line}\n")

    if report.failed:
        print(f"SPARE CHECK FAIL: {', '.join(report.failed)}")
        return 1
    print("SPARE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
