#!/usr/bin/env python3
"""Scan shift of the placed pfb netlist in Verilator, against the chains of the placed DEF."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SCAN_MASTER = re.compile(r"^sg13g2_sdf")
LOCKUP_MASTER = re.compile(r"^sg13g2_dllrq_")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER_MASTER = re.compile(r"^sg13g2_inv_")


class Layout:
    """Cells and nets of a DEF, with DEF escapes taken out of the names."""

    def __init__(self, path):
        text = open(path).read()
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
        self.master = {name.replace("\\", ""): master
                       for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M)}
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_net = {}
        self.pins = defaultdict(dict)
        for block in re.split(r"^\s*- ", nets, flags=re.M)[1:]:
            net = block.split(None, 1)[0]
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split(" + ")[0]):
                inst = inst.replace("\\", "")
                pin = pin.replace("\\", "")
                if inst == "PIN":
                    self.port_net[pin] = net
                    self.loads[net].append(("PIN", pin))
                    continue
                self.pins[inst][pin] = net
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def cells(self, pattern):
        return sorted(name for name, master in self.master.items() if re.search(pattern, master))

    def chain_ends(self, net):
        """Scan inputs, lockup latches and ports fed by a net through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, parity = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin, parity))
                    continue
                master = self.master.get(inst, "")
                if BUFFER_MASTER.search(master) and pin == "A":
                    queue.append((self.pins[inst].get("X"), parity))
                elif INVERTER_MASTER.search(master) and pin == "A":
                    queue.append((self.pins[inst].get("Y"), parity ^ 1))
                elif SCAN_MASTER.search(master) and pin == "SCD":
                    found.append((inst, pin, parity))
                elif LOCKUP_MASTER.search(master) and pin == "D":
                    found.append((inst, pin, parity))
        return found

    def trace(self, chain):
        """Flops of one chain from scan_in to scan_out, each with the inversions before it."""
        net = self.port_net.get(f"scan_in[{chain}]")
        if net is None:
            raise ValueError(f"no port scan_in[{chain}]")
        flops, latches, parity = [], [], 0
        visited = set()
        while True:
            ends = self.chain_ends(net)
            if len(ends) != 1:
                where = flops[-1][0] if flops else f"scan_in[{chain}]"
                names = ", ".join(f"{inst} {pin}" for inst, pin, _ in ends) or "nothing"
                raise ValueError(f"chain {chain}: after {where} the chain reaches {names}")
            inst, pin, step = ends[0]
            parity ^= step
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} ends at {pin}")
                return flops, latches, parity
            if inst in visited:
                raise ValueError(f"chain {chain} loops at {inst}")
            visited.add(inst)
            if pin == "SCD":
                flops.append((inst, parity))
            else:
                latches.append((inst, len(flops)))
            net = self.pins[inst].get("Q")


def escaped(name):
    return "\\" + name + " "


def write_chains(path, chains, macros):
    """Chain lengths, inversions and probes of every scan flop and macro enable, for the testbench."""
    longest = max(len(flops) for flops, _, _ in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int MACROS = {len(macros)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(flops)) for flops, _, _ in chains) + "};",
        "localparam bit OUT_INVERTED [CHAINS] = '{" + ", ".join(str(parity) for _, _, parity in chains) + "};",
        "localparam string MACRO_NAME [MACROS] = '{" + ", ".join(f'"{name}"' for name in macros) + "};",
        "",
        "logic [LONGEST-1:0] inverted [CHAINS];",
        "logic [LONGEST-1:0] used [CHAINS];",
        "wire [LONGEST-1:0] state [CHAINS];",
        "",
    ]
    for index, (flops, _, _) in enumerate(chains):
        mask = "".join(str(parity) for _, parity in reversed(flops))
        lines.append(f"assign inverted[{index}] = {longest}'b{mask};")
        lines.append(f"assign used[{index}] = {{{longest}{{1'b1}}}} >> {longest - len(flops)};")
        probes = [f"dut.{escaped(inst)}.Q" for inst, _ in reversed(flops)]
        if len(flops) < longest:
            probes.insert(0, f"{longest - len(flops)}'b0")
        lines.append(f"assign state[{index}] = {{" + ",\n    ".join(probes) + "};")
        lines.append("")
    lines.append("wire [MACROS-1:0] macro_men = {" +
                 ", ".join(f"dut.{escaped(name)}.A_MEN" for name in reversed(macros)) + "};")
    lines.append("wire [MACROS-1:0] macro_bist_men = {" +
                 ", ".join(f"dut.{escaped(name)}.A_BIST_MEN" for name in reversed(macros)) + "};")
    open(path, "w").write("\n".join(lines) + "\n")


def cell_models(out, liberty):
    """Standard cells as Yosys reads them from the Liberty; the clock gate comes with the testbench."""
    path = os.path.join(out, "cells.v")
    if not os.path.exists(path) or os.path.getmtime(path) < os.path.getmtime(liberty):
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {path}"],
                       check=True, env=dict(os.environ, TMPDIR="/tmp"))
    return path


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", default=os.environ.get("STDCELL_SLOW_LIB"))
    parser.add_argument("--extra", type=int, default=400, help="cycles checked after the longest chain has filled")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--saif", help="also write the shift's switching activity to this SAIF file "
                        "(tb/scan_power_tb.sv around the shift bench)")
    args = parser.parse_args()
    if not args.liberty:
        sys.exit("scan_shift: no Liberty given (--liberty or STDCELL_SLOW_LIB)")
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Chains of the placed DEF
    layout = Layout(args.layout)
    count = sum(1 for port in layout.port_net if port.startswith("scan_in["))
    chains = []
    try:
        for index in range(count):
            chains.append(layout.trace(index))
    except ValueError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    macros = layout.cells(r"^RM_")
    listed = {inst for flops, _, _ in chains for inst, _ in flops}
    # Spare flops stay off the chains (specification, Spare cells); the
    # floorplan and scan check holds each one's inputs tied
    spares = [name for name in layout.cells(SCAN_MASTER.pattern) if name not in listed and name.startswith("spare_")]
    loose = [name for name in layout.cells(SCAN_MASTER.pattern) if name not in listed and not name.startswith("spare_")]
    with open(os.path.join(args.out, "chains.txt"), "w") as stream:
        for index, (flops, latches, _) in enumerate(chains):
            for position, (inst, parity) in enumerate(flops):
                stream.write(f"{index} {position} {inst}{' inverted' if parity else ''}\n")
            for inst, position in latches:
                stream.write(f"{index} lockup {inst} before {position}\n")
    for index, (flops, latches, parity) in enumerate(chains):
        crossing = f", lockup latch before flop {latches[0][1]}" if latches else ""
        print(f"scan_shift: chain {index} has {len(flops)} flops{crossing}{', inverted' if parity else ''}")
    if spares:
        print(f"scan_shift: {len(spares)} spare flops off the chains, as the specification has them")
    if loose:
        print(f"scan_shift: FAIL {len(loose)} scan flops are on no chain, {loose[0]} first")
        return 1
    write_chains(os.path.join(args.out, "scan_chains.svh"), chains, macros)
    traced = time.time()

    # Testbench build
    models = sorted({layout.master[name] for name in macros})
    sources = [cell_models(args.out, args.liberty), os.path.join(ROOT, "tb/scan_shift_tb.sv"), os.path.abspath(args.netlist)]
    top = "scan_shift_tb"
    tracing = []
    if args.saif:
        top = "scan_power_tb"
        sources.insert(2, os.path.join(ROOT, "tb/scan_power_tb.sv"))
        tracing = ["--trace-saif", "--trace-underscore"]
    sources += [os.path.join(SRAM_MODELS, f"{model}.v") for model in models]
    sources.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    build = os.path.join(args.out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
               "--top-module", top, "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY",
               "+incdir+" + os.path.abspath(args.out), f"-GEXTRA={args.extra}",
               "--Mdir", build, "-o", top] + tracing + sources
    log = os.path.join(args.out, "build.log")
    if run(command, log) != 0:
        print(open(log).read()[-3000:])
        print(f"scan_shift: FAIL the testbench did not build, see {log}")
        return 1
    built = time.time()

    # Shift
    log = os.path.join(args.out, "run.log")
    command = [os.path.join(build, top), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", f"+seed={args.seed}"]
    if args.saif:
        command.append(f"+saif={os.path.abspath(args.saif)}")
    code = run(command, log)
    finished = time.time()
    text = open(log).read()
    names = {}
    for index, (flops, _, _) in enumerate(chains):
        for position, (inst, _) in enumerate(flops):
            names[(index, position)] = inst
    for line in text.splitlines():
        found = re.search(r"chain (\d+) flop (\d+)", line)
        if found:
            line += f" ({names.get((int(found.group(1)), int(found.group(2))), '?')})"
        if not line.startswith("- "):
            print(line)
    print(f"scan_shift: trace {traced - start:.0f} s, build {built - traced:.0f} s, shift {finished - built:.0f} s")
    passed = code == 0 and re.search(r"^scan_shift_tb: PASS", text, re.M) and not re.search(r"FAIL", text)
    if args.saif and not (os.path.exists(args.saif) and os.path.getsize(args.saif) > 0):
        print(f"scan_shift: FAIL no activity in {args.saif}")
        passed = False
    print(f"scan_shift: {'PASS' if passed else 'FAIL'} {count} chains, {sum(len(c[0]) for c in chains)} flops, "
          f"{len(macros)} macros")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
