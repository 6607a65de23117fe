#!/usr/bin/env python3
"""Cells, flops and area of a flat pfb netlist by unit of the plan."""

import argparse
import os
import re
import sys
from collections import defaultdict

UNITS = [
    ("lanes", {"pfb_lane", "pfb_multiplier"}),
    ("sequencer", {"pfb_sequencer"}),
    ("model unit", {"pfb_model", "pfb_cordic"}),
    ("reciprocal", {"pfb_reciprocal"}),
    ("C/N0", {"pfb_cn0"}),
    ("intake", {"pfb_intake"}),
    ("result", {"pfb_result"}),
    ("register file", {"pfb_regfile"}),
    ("crossing", {"pfb_cfg_cdc"}),
    ("idle control", {"pfb_wake"}),
    ("wrappers", {"pfb_sram_256x64", "pfb_sram_256x48", "pfb_clock_gate", "pfb_sync", "pfb_reset_sync"}),
]


def top_instances(rtl):
    """Instance name (generate index dropped) to module, for the instances in the top's text."""
    text = re.sub(r"//.*", "", open(rtl).read())
    found = {}
    for module, name in re.findall(r"\b(pfb_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s+(u_\w+)\s*\(", text):
        found[name] = module
    return found


def areas(liberty):
    """Cell name to area; a macro's area may follow groups of its own."""
    text = open(liberty).read()
    found = {}
    for header in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        area = re.compile(r"\barea\s*:\s*([\d.]+)").search(text, header.end())
        found[header.group(1)] = float(area.group(1)) if area else 0.0
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl/pfb.sv")
    parser.add_argument("--liberty", default=os.environ.get("STDCELL_SLOW_LIB"))
    parser.add_argument("--macro-liberty", nargs="*", default=os.environ.get("SRAM_SLOW_LIBS", "").split())
    parser.add_argument("-o", "--output", help="also write the table and verdict to this file")
    args = parser.parse_args()
    if not args.liberty or not args.macro_liberty:
        sys.exit("cell_count: FAIL no Liberty given (--liberty and --macro-liberty, or STDCELL_SLOW_LIB and SRAM_SLOW_LIBS)")

    modules = top_instances(args.rtl)
    unit_of = {module: unit for unit, names in UNITS for module in names}
    cell_area = areas(args.liberty)
    macro_area = {}
    for path in args.macro_liberty:
        macro_area.update(areas(path))

    # Every instance is counted, so that a generic or unknown cell cannot hide
    counts = defaultdict(lambda: [0, 0, 0, 0.0])
    unmapped = []
    unplaced = []
    text = open(args.netlist).read()
    for master, name in re.findall(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master == "module":
            continue
        name = name.lstrip("\\")
        if master in macro_area:
            unit = "SRAM macros"
        elif master in cell_area:
            head = re.sub(r"\[\d+\]", "", name.split(".")[0])
            if head.startswith("g_") and "." in name:
                head = name.split(".")[1]
            unit = unit_of.get(modules.get(head)) if "." in name else "top level"
            if unit is None:
                unplaced.append(name)
                continue
        else:
            unmapped.append((name, master))
            continue
        entry = counts[unit]
        entry[0] += 1
        if re.match(r"sg13g2_s?df", master):
            entry[1] += 1
        if re.match(r"sg13g2_(buf|inv)_", master):
            entry[2] += 1
        entry[3] += cell_area.get(master, macro_area.get(master, 0.0))

    lines = []
    order = [unit for unit, _ in UNITS] + ["top level", "SRAM macros"]
    lines.append(f"{'unit':<16}{'cells':>9}{'flops':>9}{'buf/inv':>9}{'area um2':>13}")
    total = [0, 0, 0, 0.0]
    for unit in order:
        if unit not in counts:
            continue
        cells, flops, buffers, area = counts[unit]
        if unit != "SRAM macros":
            total = [total[0] + cells, total[1] + flops, total[2] + buffers, total[3] + area]
        lines.append(f"{unit:<16}{cells:>9}{flops:>9}{buffers:>9}{area:>13.0f}")
    lines.append(f"{'cells in all':<16}{total[0]:>9}{total[1]:>9}{total[2]:>9}{total[3]:>13.0f}")

    failures = []
    if total[0] == 0:
        failures.append(f"no standard cell found in {args.netlist}")
    if unmapped:
        name, master = unmapped[0]
        failures.append(f"{len(unmapped)} instances of cells in no library, such as {name} ({master})")
    if unplaced:
        failures.append(f"{len(unplaced)} cells under an instance of no unit, such as {unplaced[0]}")
    lines += [f"cell_count: FAIL {text}" for text in failures] or ["cell_count: PASS every cell in a library and a unit"]

    print("\n".join(lines))
    if args.output:
        with open(args.output, "w") as stream:
            stream.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
