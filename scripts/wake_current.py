#!/usr/bin/env python3
"""Supply current of each compute stage, and the steps of the staggered wake-up.

Reads the sign-off power check's per-instance table of one window and the
final DEF. A clock buffer or clock gate belongs to the stage whose gate it lies
behind, found by tracing the clock nets from each stage gate's output. Other
cells belong to a stage by their instance path. The step of a wake-up edge is
the current of the stage that first runs at that edge, taken at the window's
mean power; the first cycles after a wake carry clock power and little data,
so the busy window gives an upper bound.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

STAGES = (
    ("intake", "u_intake_gate", ("u_intake.", "u_meas_buf.")),
    ("sequencer", "u_sequencer_gate", ("u_sequencer.", "u_state.", "u_noise.")),
    ("common", "u_common_gate", ("u_result.", "u_model.", "u_reciprocal.", "u_cn0.", "pair_", "g_pair", "lane_rd_init", "u_read_gate.")),
    ("lane", "u_lane_gate", ("g_lane",)),
)
WAKE_EDGE = {"intake": "n", "sequencer": "n+1", "common": "n+2", "lane": "n+3"}
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|slgcp)_")
SUPPLY_V = 1.2


def read_def(path):
    """Instance masters, and for each net its driver and loads."""
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {name.replace("\\", ""): master for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M)}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    driven_by = {}
    loads = defaultdict(list)
    for block in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
        name = block.split()[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]):
            inst = inst.replace("\\", "")
            if inst == "PIN":
                continue
            if pin in ("X", "Y", "GCLK"):
                driven_by[name] = inst
            else:
                loads[name].append((inst, pin))
    outputs = defaultdict(list)
    for net, inst in driven_by.items():
        outputs[inst].append(net)
    return masters, loads, outputs


def clock_cells_behind(gate, masters, loads, outputs):
    """Clock buffers, inverters and gates fed from a stage gate's output."""
    found = set()
    queue = list(outputs.get(gate, []))
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads[net]:
            if pin in ("A", "CLK") and CLOCK_CELL.match(masters.get(inst, "")) and inst not in found:
                found.add(inst)
                queue.extend(outputs.get(inst, []))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of the sign-off power check")
    parser.add_argument("def_file", help="final DEF")
    args = parser.parse_args()

    masters, loads, outputs = read_def(args.def_file)
    owner = {}
    for stage, gate, _ in STAGES:
        gate_cell = f"{gate}.u_cell"
        if gate_cell not in masters:
            sys.exit(f"wake_current: no stage gate {gate_cell} in the DEF")
        owner[gate_cell] = stage
        for inst in clock_cells_behind(gate_cell, masters, loads, outputs):
            owner.setdefault(inst, stage)

    power = defaultdict(float)
    count = defaultdict(int)
    rows = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            inst = row["instance"]
            stage = owner.get(inst)
            if stage is None:
                stage = next((name for name, _, prefixes in STAGES if inst.startswith(prefixes)), "always on and other")
            power[stage] += float(row["total_w"])
            count[stage] += 1
    if rows == 0:
        sys.exit("wake_current: the instance table is empty")

    total = sum(power.values())
    print(f"{'stage':22s} {'first edge':>10s} {'cells':>8s} {'mW':>9s} {'mA':>8s}")
    for stage, _, _ in STAGES:
        print(f"{stage:22s} {WAKE_EDGE[stage]:>10s} {count[stage]:8d} {power[stage] * 1e3:9.3f} {power[stage] / SUPPLY_V * 1e3:8.2f}")
    other = "always on and other"
    print(f"{other:22s} {'':>10s} {count[other]:8d} {power[other] * 1e3:9.3f} {power[other] / SUPPLY_V * 1e3:8.2f}")
    print(f"{'all':22s} {'':>10s} {sum(count.values()):8d} {total * 1e3:9.3f} {total / SUPPLY_V * 1e3:8.2f}")
    largest = max(power[stage] for stage, _, _ in STAGES)
    print(f"largest step at one edge: {largest / SUPPLY_V * 1e3:.2f} mA, against {total / SUPPLY_V * 1e3:.2f} mA if all stages woke at once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
