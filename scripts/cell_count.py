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
    text = open(liberty).read()
    return {name: float(area) for name, area in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?area\s*:\s*([\d.]+)", text)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl/pfb.sv")
    parser.add_argument("--liberty", default=os.environ.get("STDCELL_SLOW_LIB"))
    args = parser.parse_args()

    modules = top_instances(args.rtl)
    unit_of = {module: unit for unit, names in UNITS for module in names}
    cell_area = areas(args.liberty)

    counts = defaultdict(lambda: [0, 0, 0, 0.0])
    text = open(args.netlist).read()
    for master, name in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        name = name.lstrip("\\")
        head = re.sub(r"\[\d+\]", "", name.split(".")[0])
        if head.startswith("g_") and "." in name:
            head = name.split(".")[1]
        module = modules.get(head)
        unit = unit_of.get(module, "top level") if "." in name else "top level"
        if master.startswith("RM_"):
            unit = "SRAM macros"
        entry = counts[unit]
        entry[0] += 1
        if re.match(r"sg13g2_s?df", master):
            entry[1] += 1
        if re.match(r"sg13g2_(buf|inv)_", master):
            entry[2] += 1
        entry[3] += cell_area.get(master, 0.0)

    order = [unit for unit, _ in UNITS] + ["top level", "SRAM macros"]
    print(f"{'unit':<16}{'cells':>9}{'flops':>9}{'buf/inv':>9}{'area um2':>13}")
    total = [0, 0, 0, 0.0]
    for unit in order:
        if unit not in counts:
            continue
        cells, flops, buffers, area = counts[unit]
        if unit != "SRAM macros":
            total = [total[0] + cells, total[1] + flops, total[2] + buffers, total[3] + area]
        print(f"{unit:<16}{cells:>9}{flops:>9}{buffers:>9}{area:>13.0f}")
    print(f"{'cells in all':<16}{total[0]:>9}{total[1]:>9}{total[2]:>9}{total[3]:>13.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
