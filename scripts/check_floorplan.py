#!/usr/bin/env python3
"""Hold a placed DEF of pfb and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# DEF orientation names
R0 = "N"
MX = "FS"

# Pin edges by port name
PIN_EDGES = [
    (r"^meas_", "notch_bottom"),
    (r"^aid_", "notch_west"),
    (r"^res_", "bottom"),
    (r"^(clk|rst_n)$", "bottom"),
    (r"^(reg_|bist_|scan_in|scan_out|scan_en$|test_mode$|cfg_clk$|cfg_rst_n$)", "left"),
]
PIN_LAYERS = {"Metal3", "Metal4"}

# Outline targets of the specification, which the settings must carry unchanged
ASPECT = 1.3
NOTCH_WIDTH = 0.35
NOTCH_HEIGHT = 0.40
UTILIZATION = 52.0
SCAN_CHAINS = 8


def setting(name):
    value = os.environ.get(name)
    if value is None:
        sys.exit(f"check_floorplan: {name} is not set; run it through 'make check'")
    return value


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def sections(text):
    found = {}
    for name in ["COMPONENTS", "PINS", "NETS"]:
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


class Design:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        points = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
        self.die = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
        parts = sections(text)
        self.components = []
        for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?:\s+\+ (?!PLACED|FIXED)\S+(?: \S+)?)*\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", parts["COMPONENTS"], re.M
        ):
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            x0, y0 = int(x) / self.units, int(y) / self.units
            self.components.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height, orient))
        unplaced = re.findall(r"^\s*- \S+ (\S+)(?:\s+\+ (?!PLACED|FIXED)\S+(?: \S+)?)*\s*;", parts["COMPONENTS"], re.M)
        self.unplaced = len(unplaced)
        self.unplaced_area = sum(sizes[master][0] * sizes[master][1] for master in unplaced)
        self.pins = []
        for block in re.split(r"^\s*- ", parts["PINS"], flags=re.M)[1:]:
            name = block.split()[0]
            if "+ SPECIAL" in block:
                continue
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
            if not layer or not place:
                self.pins.append((name, None, None, None))
                continue
            lx0, ly0, lx1, ly1 = (int(v) / self.units for v in layer.groups()[1:])
            px, py = int(place.group(1)) / self.units, int(place.group(2)) / self.units
            box = (px + min(lx0, lx1), py + min(ly0, ly1), px + max(lx0, lx1), py + max(ly0, ly1))
            self.pins.append((name, layer.group(1), box, place.group(3)))
        self.nets = {}
        self.wire_layers = set()
        for block in re.split(r"^\s*- ", parts["NETS"], flags=re.M)[1:]:
            name = block.split()[0]
            connections = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])]
            self.nets[name] = connections
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", block))

    def bbox(self):
        xs = [x for x, _ in self.die]
        ys = [y for _, y in self.die]
        return min(xs), min(ys), max(xs), max(ys)

    def notch(self):
        """The rectangle of the bounding box that the L leaves out, at the top right."""
        x0, y0, x1, y1 = self.bbox()
        inner = [(x, y) for x, y in self.die if x0 < x < x1 and y0 < y < y1]
        if len(inner) != 1:
            return None
        notch_x = min(x for x, y in self.die if y == y1 and x > x0)
        notch_y = max(y for x, y in self.die if x == x1 and y < y1)
        return notch_x, notch_y, x1, y1


def overlap(a, b, tolerance=1e-6):
    return a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance


class Report:
    def __init__(self):
        self.failed = []

    def item(self, name, ok, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        if not ok:
            self.failed.append(name)


def check_utilization(report, design, target, tolerance, margin, macros):
    x0, y0, x1, y1 = design.bbox()
    notch = design.notch()
    notch_area = (notch[2] - notch[0]) * (notch[3] - notch[1]) if notch else 0.0
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) - notch_area
    cells = sum((c[4] - c[2]) * (c[5] - c[3]) for c in design.components) + design.unplaced_area
    share = 100.0 * cells / core
    report.item("utilization", abs(share - target) <= tolerance,
                f"{share:.1f}% of the L-shaped core ({cells:.0f} of {core:.0f} um2, macros included), target {target:g} +- {tolerance:g}%")
    return share


def check_outline(report, design):
    problems = []
    for name, target in (("DIE_ASPECT", ASPECT), ("NOTCH_WIDTH", NOTCH_WIDTH), ("NOTCH_HEIGHT", NOTCH_HEIGHT),
                         ("CORE_UTILIZATION", UTILIZATION)):
        if abs(float(setting(name)) - target) > 1e-9:
            problems.append(f"the settings have {name} = {setting(name)}, target {target:g}")
    notch = design.notch()
    if notch is None:
        report.item("outline", False, "; ".join(problems + ["the die is not an L with a notch at the top right"]))
        return
    x0, y0, x1, y1 = design.bbox()
    width, height = x1 - x0, y1 - y0
    shares = ((x1 - notch[0]) / width, (y1 - notch[1]) / height)
    # The die is snapped to the row and site grid, which moves each share by well under 0.5%
    if abs(width / height / ASPECT - 1) > 0.01:
        problems.append(f"the box is {width / height:.3f}:1")
    if abs(shares[0] - NOTCH_WIDTH) > 0.005 or abs(shares[1] - NOTCH_HEIGHT) > 0.005:
        problems.append(f"the notch takes {100 * shares[0]:.1f}% of the width and {100 * shares[1]:.1f}% of the height")
    report.item("outline", not problems, "; ".join(problems) if problems else
                f"box {width:.2f} x {height:.2f} um ({width / height:.3f}:1), notch {100 * shares[0]:.1f}% of the width "
                f"and {100 * shares[1]:.1f}% of the height, targets {ASPECT:g}:1, {100 * NOTCH_WIDTH:g}% and {100 * NOTCH_HEIGHT:g}%")


def check_notch(report, design, margin):
    notch = design.notch()
    if notch is None:
        report.item("notch", False, "the die is not an L with a notch at the top right")
        return
    corner = (notch[0] - margin, notch[1] - margin, notch[2], notch[3])
    inside = [c[0] for c in design.components if overlap(c[2:6], corner)]
    report.item("notch", not inside, f"{len(inside)} instances in the notch and its margin" + (f", such as {inside[0]}" if inside else ""))


def find_macros(design, macro_names):
    found = {}
    for component in design.components:
        if component[1] not in macro_names:
            continue
        name = component[0]
        lane = re.match(r"^g_lane\[(\d+)\]\.u_cov\.u_macro$", name)
        role = re.match(r"^u_(meas_buf|state|noise)\.u_macro$", name)
        if lane:
            found[("cov", int(lane.group(1)))] = component
        elif role:
            found[(role.group(1), 0)] = component
        else:
            found[("unknown", name)] = component
    return found


def check_macros(report, design, macros, halo, margin):
    x0, y0, x1, y1 = design.bbox()
    notch = design.notch()
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    corner_x, corner_y = notch[0] - margin, notch[1] - margin
    step = 0.48

    problems = []
    for key, component in sorted(macros.items(), key=str):
        name, _, mx0, my0, mx1, my1, orient = component
        if key[0] == "unknown":
            problems.append(f"{name} has no planned place")
        elif key[0] == "cov":
            lane = key[1]
            want = R0 if lane % 2 else MX
            if orient != want:
                problems.append(f"{name} is {orient}, wants {want}")
            if core[2] - mx1 > step:
                problems.append(f"{name} is not east-aligned ({core[2] - mx1:.2f} um from the core edge)")
            if my1 + halo > corner_y + 1e-6:
                problems.append(f"{name} reaches into the notch's margin")
        elif key[0] == "state":
            if orient != MX:
                problems.append(f"{name} is {orient}, wants {MX} (pins north)")
            if my0 - core[1] > 3.78 or mx0 - core[0] > step:
                problems.append(f"{name} is not at the bottom edge's west end")
        elif key[0] == "noise":
            if orient != R0:
                problems.append(f"{name} is {orient}, wants {R0} (pins south)")
            if core[3] - my1 > 3.78 or mx0 - core[0] > step:
                problems.append(f"{name} is not at the top edge's west end")
        elif key[0] == "meas_buf":
            if orient != R0:
                problems.append(f"{name} is {orient}, wants {R0} (pins south)")
            if abs(my0 - corner_y) > 3.78 or mx1 > corner_x + 1e-6 or corner_x - mx1 > step:
                problems.append(f"{name} is not just above the notch's inner corner")
    lanes = sorted(k[1] for k in macros if k[0] == "cov")
    for role in ("meas_buf", "state", "noise"):
        if (role, 0) not in macros:
            problems.append(f"u_{role}.u_macro is missing")
    if not lanes:
        problems.append("no covariance bank")
    # pairs face one channel, lower bank mirrored
    for lane in lanes:
        if lane % 2 == 0 and ("cov", lane + 1) in macros:
            lower, upper = macros[("cov", lane)], macros[("cov", lane + 1)]
            channel = upper[3] - lower[5] - 2 * halo
            if channel < 80.0 - 1e-6:
                problems.append(f"banks of lanes {lane} and {lane + 1} leave {channel:.1f} um of rows between their halos")
    report.item("macro orientation and place", not problems, "; ".join(problems) if problems else
                f"{len(lanes)} covariance banks in pairs, state, noise and buffer banks as planned")

    # legality
    problems = []
    grid = 0.005
    items = list(macros.values())
    for index, component in enumerate(items):
        name, _, mx0, my0, mx1, my1, _ = component
        for value in (mx0, my0):
            if abs(value / grid - round(value / grid)) > 1e-6:
                problems.append(f"{name} is off the manufacturing grid")
        if mx0 < core[0] - 1e-6 or my0 < core[1] - 1e-6 or mx1 > core[2] + 1e-6 or my1 > core[3] + 1e-6:
            problems.append(f"{name} lies outside the core")
        if mx1 > corner_x + 1e-6 and my1 > corner_y + 1e-6:
            problems.append(f"{name} lies in the notch")
        for other in items[index + 1:]:
            if overlap(component[2:6], other[2:6]):
                problems.append(f"{name} overlaps {other[0]}")
    report.item("macro legality", not problems, "; ".join(problems) if problems else "inside the core, on grid, no overlap")

    # halos
    busy = []
    macro_set = {c[0] for c in items}
    for component in items:
        keep_out = (component[2] - halo, component[3] - halo, component[4] + halo, component[5] + halo)
        for cell in design.components:
            if cell[0] in macro_set:
                continue
            if overlap(cell[2:6], keep_out):
                busy.append((component[0], cell[0]))
    report.item("halos", not busy, f"{len(busy)} cells inside a {halo:g} um halo" + (f", such as {busy[0][1]} at {busy[0][0]}" if busy else ""))


def pin_edge(box, design):
    x0, y0, x1, y1 = design.bbox()
    notch = design.notch()
    tolerance = 1e-6
    if abs(box[1] - y0) < tolerance:
        return "bottom"
    if abs(box[0] - x0) < tolerance:
        return "left"
    if abs(box[3] - y1) < tolerance:
        return "top"
    if abs(box[2] - x1) < tolerance:
        return "right"
    if notch and abs(box[3] - notch[1]) < tolerance and box[0] >= notch[0] - tolerance:
        return "notch_bottom"
    if notch and abs(box[2] - notch[0]) < tolerance and box[1] >= notch[1] - tolerance:
        return "notch_west"
    return "inside"


def check_pins(report, design):
    problems = []
    counts = defaultdict(int)
    for name, layer, box, _ in design.pins:
        plain = name.replace("\\", "")
        want = next((edge for pattern, edge in PIN_EDGES if re.search(pattern, plain)), None)
        if box is None:
            problems.append(f"{plain} is not placed")
            continue
        edge = pin_edge(box, design)
        counts[edge] += 1
        if want is None:
            problems.append(f"{plain} has no planned edge")
        elif edge != want:
            problems.append(f"{plain} is on the {edge} edge, wants {want}")
        if layer not in PIN_LAYERS:
            problems.append(f"{plain} is on {layer}")
    summary = ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items()))
    report.item("pin sides", not problems, ("; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")) if problems else summary)


def check_layers(report, design, top_layer):
    problems = []
    if top_layer not in LAYER_ORDER or LAYER_ORDER.index(top_layer) > LAYER_ORDER.index("Metal5"):
        problems.append(f"the settings route signals up to {top_layer}")
    high = sorted(layer for layer in design.wire_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5"))
    if high:
        problems.append(f"signal wires on {', '.join(high)}")
    pins = sorted({layer for _, layer, _, _ in design.pins if layer and LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5")})
    if pins:
        problems.append(f"signal pins on {', '.join(pins)}")
    report.item("routing layers", not problems, "; ".join(problems) if problems else f"signals on Metal1 to {top_layer}")


def trace_chains(design, count):
    """Flop counts of the chains scan_in[i] to scan_out[i], or None where a chain is not stitched.
    Links may pass buffers and inverters, and a chain may pass one lockup latch."""
    masters = {c[0]: c[1] for c in design.components}
    sinks = defaultdict(list)
    outputs = {}
    port_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin.replace("\\", "")] = net
                sinks[net].append(("PIN", pin.replace("\\", "")))
                continue
            master = masters.get(inst, "")
            if pin in ("Q", "X", "Y"):
                outputs[(inst, pin)] = net
            if pin == "SCD" or (pin == "D" and "dllrq" in master) or (pin == "A" and re.search(r"_(buf|inv|dlygate)", master)):
                sinks[net].append((inst, pin))

    def reach(net):
        found, ports, queue = [], [], [net]
        while queue:
            current = queue.pop()
            for inst, pin in sinks.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "A":
                    following = outputs.get((inst, "X")) or outputs.get((inst, "Y"))
                    if following:
                        queue.append(following)
                else:
                    found.append((inst, pin))
        return found, ports

    lengths = []
    for chain in range(count):
        net = port_net.get(f"scan_in[{chain}]")
        end = f"scan_out[{chain}]"
        flops = 0
        seen = set()
        length = None
        while net is not None:
            found, ports = reach(net)
            if end in ports and not found:
                length = flops if flops > 0 else None
                break
            if len(found) != 1 or found[0][0] in seen:
                break
            inst, pin = found[0]
            seen.add(inst)
            if pin == "SCD":
                flops += 1
            net = outputs.get((inst, "Q"))
        lengths.append(length)
    return lengths


def check_scan(report, design, count, balance, required):
    if count != SCAN_CHAINS:
        report.item("scan chains", False, f"the settings ask for {count} chains, target {SCAN_CHAINS}")
        return
    lengths = trace_chains(design, count)
    if all(length is None for length in lengths):
        text = "chains are not stitched yet"
        if required:
            report.item("scan chains", False, text)
        else:
            print(f"NOTE scan chains: {text}")
        return
    problems = [f"scan_in[{i}] reaches no scan_out[{i}]" for i, length in enumerate(lengths) if length is None]
    found = [length for length in lengths if length is not None]
    spread = (max(found) - min(found)) / max(found) if found else 1.0
    if spread > balance:
        problems.append(f"lengths differ by {100 * spread:.1f}%")
    report.item("scan chains", not problems, ("; ".join(problems) + "; " if problems else "") +
                f"{len(found)} chains of {min(found) if found else 0} to {max(found) if found else 0} flops")


def check_spare_flops(report, design):
    """Spare flops stay off the chains (specification, Spare cells): each one's
    scan input, scan enable, data and clock on a tie-low net, its output open."""
    masters = {c[0]: c[1] for c in design.components}
    tie_nets = set()
    pins = defaultdict(dict)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pins[inst][pin] = net
            if masters.get(inst) == "sg13g2_tielo" and pin == "L_LO":
                tie_nets.add(net)
    spares = sorted(name for name, master in masters.items() if name.startswith("spare_") and master.startswith("sg13g2_sdf"))
    wrong = []
    for name in spares:
        held = all(pins[name].get(pin) in tie_nets for pin in ("D", "SCD", "SCE", "CLK"))
        open_output = all(pins[name].get(pin) is None for pin in ("Q", "Q_N"))
        if not held or not open_output:
            wrong.append(name)
    if not spares:
        print("NOTE spare flops: none in the layout")
        return
    report.item("spare flops off the chains", not wrong,
                f"{len(spares) - len(wrong)} of {len(spares)} spare scan flops with scan input, scan enable, data and clock "
                f"tied low and the output open" + (f"; not so: {', '.join(wrong[:5])}" if wrong else ""))


def check_gate_test_enables(report, design):
    """Every clock gate's test enable comes from scan_en, through buffers or an even number of inverters."""
    masters = {c[0]: c[1] for c in design.components}
    driver = {}
    inputs = defaultdict(dict)
    gates = []
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                driver[net] = ("PIN", pin.replace("\\", ""))
                continue
            master = masters.get(inst, "")
            if pin in ("X", "Y", "Q", "GCLK"):
                driver[net] = (inst, pin)
            else:
                inputs[inst][pin] = net
            if master == "sg13g2_slgcp_1" and pin == "SCE" and not inst.startswith("spare_"):
                gates.append((inst, net))
    wrong = []
    for inst, net in gates:
        inverted = False
        for _ in range(64):
            source, pin = driver.get(net, (None, None))
            master = masters.get(source, "")
            if source == "PIN":
                break
            if re.search(r"_(buf|inv)_", master):
                inverted ^= "_inv_" in master
                net = inputs[source].get("A")
                continue
            source = None
            break
        if source != "PIN" or pin != "scan_en" or inverted:
            wrong.append(inst)
    if not gates:
        report.item("clock gate test enables", False, "no clock gate found")
        return
    spares = sum(1 for c in design.components if c[1] == "sg13g2_slgcp_1" and c[0].startswith("spare_"))
    report.item("clock gate test enables", not wrong,
                f"{len(gates) - len(wrong)} of {len(gates)} gates take scan_en" +
                (f" ({spares} spare gates, all inputs tied, are the spare check's)" if spares else "") +
                (f"; not so: {', '.join(wrong[:5])}" + (" and more" if len(wrong) > 5 else "") if wrong else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="floorplan DEF for the utilization at floorplan (default: the placed DEF)")
    parser.add_argument("--scan", action="store_true", help="fail when the scan chains are not stitched")
    args = parser.parse_args()

    lefs = [setting("SC_LEF")] + setting("SRAM_LEFS").split()
    sizes = read_lef_sizes(lefs)
    macro_names = {name for path in setting("SRAM_LEFS").split() for name in read_lef_sizes([path])}
    margin = float(setting("CORE_MARGIN"))
    halo = float(setting("MACRO_HALO"))
    chains = int(setting("SCAN_CHAINS_CLK")) + int(setting("SCAN_CHAINS_CFG_CLK"))

    design = Design(args.def_file, sizes)
    report = Report()
    if design.unplaced:
        report.item("placement", False, f"{design.unplaced} instances are not placed")

    floorplan = Design(args.floorplan, sizes) if args.floorplan else design
    macros = find_macros(design, macro_names)
    check_utilization(report, floorplan, UTILIZATION, 3.0, margin, macros)
    if args.floorplan:
        x0, y0, x1, y1 = design.bbox()
        notch = design.notch()
        core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) - (notch[2] - notch[0]) * (notch[3] - notch[1])
        cells = sum((c[4] - c[2]) * (c[5] - c[3]) for c in design.components)
        print(f"NOTE utilization after placement: {100.0 * cells / core:.1f}%")
    check_outline(report, design)
    check_notch(report, design, margin)
    check_macros(report, design, macros, halo, margin)
    check_pins(report, design)
    check_layers(report, design, setting("MAX_ROUTING_LAYER"))
    check_scan(report, design, chains, 0.10, args.scan)
    check_spare_flops(report, design)
    check_gate_test_enables(report, design)

    if report.failed:
        print(f"FLOORPLAN CHECK FAIL: {', '.join(report.failed)}")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
