#!/usr/bin/env python3
"""Compare the timing models with the netlist, port by port.

Reads the tables that flow/check_models.tcl writes into one folder
(netlist_CORNER.txt, model_func_CORNER.txt, model_shift_CORNER.txt for the
slow and fast corners) and sets each figure of the model beside the
netlist's under the same top-level conditions. A difference beyond the
tolerance of the integration notes ("Timing models against the netlist")
fails, in either direction, and so does a figure that one side has and the
other has not, a port that a table leaves out, or a line that is not
understood. Prints the worst difference by port group, mode and corner,
then every failure; exits 1 on any failure.
"""

import argparse
import math
import os
import re
import sys

CORNERS = ("slow", "fast")
MODES = ("func", "shift")
CONDITIONS = ("sdc", "edge")
KINDS = ("setup", "hold", "late", "early", "insertion_early", "insertion_late")

# Tolerance (integration notes, "Timing models against the netlist"): a
# fixed part for the tables' interpolation and a part that grows with the
# arc, in either direction. An input's setup or hold check may also be
# pessimistic by up to INPUT_FOLD more, because the model folds all the
# registers that the input reaches into one arc, pairing the earliest data
# with the latest clock among them; it may never be optimistic by more
# than the tolerance.
TOLERANCE_FIXED = 0.010
TOLERANCE_SHARE = 0.01
INPUT_FOLD = 0.050

# Sign of a difference (model minus netlist) that makes the model optimistic
OPTIMISTIC = {"setup": 1, "hold": 1, "late": -1, "early": 1}

GROUPS = (
    ("measurement", re.compile(r"^meas_")),
    ("aiding", re.compile(r"^aid_")),
    ("result", re.compile(r"^res_")),
    ("register", re.compile(r"^reg_")),
    ("bist", re.compile(r"^bist_")),
    ("scan", re.compile(r"^(scan_in|scan_out)\b")),
    ("test", re.compile(r"^(scan_en|test_mode)$")),
    ("reset", re.compile(r"^(rst_n|cfg_rst_n)$")),
    ("clock", re.compile(r"^(clk|cfg_clk)$")),
)

LINE = re.compile(r"^(\w+)_(sdc|edge) (\w+) (\S+) (none|-?\d+(?:\.\d+)?)$")


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.search(port):
            return name
    return None


def read_table(path, side, corner, figures, problems):
    if not os.path.exists(path):
        problems.append(f"{path} is missing")
        return
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        problems.append(f"{path} has no header")
        return
    for number, line in enumerate(lines[1:], start=2):
        match = LINE.match(line)
        if not match:
            problems.append(f"{path}:{number}: not understood: {line}")
            continue
        mode, condition, kind, port, value = match.groups()
        if mode not in MODES or kind not in KINDS:
            problems.append(f"{path}:{number}: unknown mode or figure: {line}")
            continue
        key = (corner, mode, condition, kind, port)
        if key in figures[side]:
            problems.append(f"{path}:{number}: second line for {key}")
            continue
        figures[side][key] = None if value == "none" else float(value)


# The share is taken of the arc that a figure stands for: an output's
# arrival, an insertion delay, a hold slack's size (the hold arc at delay 0)
# and, for setup, the period less the slack (the setup arc). The periods and
# the ports' clocks are those of flow/check_models.tcl.
PERIODS = {("func", "clk"): 6.788, ("func", "cfg_clk"): 20.0, ("shift", "clk"): 40.0, ("shift", "cfg_clk"): 40.0}
CFG_CLK_PORT = re.compile(r"^(reg_(req|we|addr|wdata|ack|rdata)(\[\d+\])?|scan_out\[7\]|cfg_rst_n)$")


def arc_of(mode, kind, port, figure):
    if kind == "setup":
        clock = "cfg_clk" if CFG_CLK_PORT.match(port) else "clk"
        return PERIODS[(mode, clock)] - figure
    return figure


def tolerance(reference):
    return TOLERANCE_FIXED + TOLERANCE_SHARE * abs(reference)


def limit_for(kind, difference, reference):
    """The largest difference allowed for this figure in this direction."""
    limit = tolerance(reference)
    if kind in ("setup", "hold") and difference * OPTIMISTIC[kind] < 0:
        limit += INPUT_FOLD
    return limit


def direction(kind, difference):
    if kind not in OPTIMISTIC or difference == 0:
        return ""
    return "optimistic" if difference * OPTIMISTIC[kind] > 0 else "pessimistic"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("folder", help="folder of the tables")
    args = parser.parse_args()

    figures = {"netlist": {}, "model": {}}
    problems = []
    for corner in CORNERS:
        read_table(os.path.join(args.folder, f"netlist_{corner}.txt"), "netlist", corner, figures, problems)
        for mode in MODES:
            read_table(os.path.join(args.folder, f"model_{mode}_{corner}.txt"), "model", corner, figures, problems)

    keys = set(figures["netlist"]) | set(figures["model"])
    for key in sorted(keys):
        for side in ("netlist", "model"):
            if key not in figures[side]:
                problems.append(f"{side} has no line for {' '.join(key)}")

    failures = []
    worst = {}
    counts = {}
    for key in sorted(keys):
        corner, mode, condition, kind, port = key
        if key not in figures["netlist"] or key not in figures["model"]:
            continue
        group = group_of(port)
        if group is None:
            problems.append(f"port {port} belongs to no group")
            continue
        netlist = figures["netlist"][key]
        model = figures["model"][key]
        slot = (group, mode, corner)
        count = counts.setdefault(slot, {"compared": 0, "neither": 0})
        if netlist is None and model is None:
            count["neither"] += 1
            continue
        if netlist is None or model is None:
            failures.append(f"{corner} {mode} {condition} {kind} {port}: netlist "
                            f"{'none' if netlist is None else f'{netlist:.4f}'}, model "
                            f"{'none' if model is None else f'{model:.4f}'}")
            continue
        count["compared"] += 1
        difference = model - netlist
        limit = limit_for(kind, difference, arc_of(mode, kind, port, netlist))
        if not math.isfinite(difference) or abs(difference) > limit:
            failures.append(f"{corner} {mode} {condition} {kind} {port}: model {model:.4f}, netlist {netlist:.4f}, "
                            f"difference {difference * 1000:+.1f} ps ({direction(kind, difference) or 'insertion'}), "
                            f"allowed {limit * 1000:.1f} ps")
        # Worst by its share of what is allowed
        best = worst.get(slot)
        if best is None or abs(difference) / limit > abs(best[0]) / best[1]:
            worst[slot] = (difference, limit, condition, kind, port)

    print("Timing models against the netlist: model minus netlist, worst by port group, mode and corner")
    print(f"tolerance {TOLERANCE_FIXED * 1000:.0f} ps + {TOLERANCE_SHARE * 100:.0f}% of the netlist's arc, "
          f"and {INPUT_FOLD * 1000:.0f} ps more where an input check is pessimistic")
    print("worst: the difference nearest its limit; neither: figures that both sides leave without a path")
    print()
    print(f"{'group':<12} {'mode':<6} {'corner':<6} {'figures':>7} {'neither':>7} {'worst (ps)':>10} "
          f"{'allowed':>8}  where")
    for group, _ in GROUPS:
        for mode in MODES:
            for corner in CORNERS:
                slot = (group, mode, corner)
                if slot not in counts:
                    continue
                count = counts[slot]
                if slot in worst:
                    difference, limit, condition, kind, port = worst[slot]
                    text = (f"{difference * 1000:>+10.1f} {limit * 1000:>8.1f}  {kind} {port} ({condition}"
                            f"{', ' + direction(kind, difference) if direction(kind, difference) else ''})")
                else:
                    text = f"{'-':>10} {'-':>8}"
                print(f"{group:<12} {mode:<6} {corner:<6} {count['compared']:>7} {count['neither']:>7} {text}")
    print()
    for problem in problems:
        print(f"models: {problem}")
    for failure in failures:
        print(f"models: beyond tolerance or one-sided: {failure}")
    total = sum(count["compared"] for count in counts.values())
    if problems or failures or total == 0:
        print(f"models: FAIL, {len(failures)} figures beyond tolerance or one-sided, {len(problems)} problems, "
              f"{total} compared")
        return 1
    print(f"models: PASS, {total} figures compared, every one within tolerance")
    return 0


if __name__ == "__main__":
    sys.exit(main())
