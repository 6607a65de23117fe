#!/usr/bin/env python3
"""Idle state against the same RTL with its four stage gates held open, every output and cycle."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODELS = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_CORE = "RM_IHPSG13_1P_core_behavioral_bm_bist"
SUFFIX = "_open"
STAGE_ENABLES = ["intake_enable", "sequencer_enable", "common_enable", "lane_enable"]
KINDS = ["random", "directed"]

# Faults for the design copy, each an exact text and its replacement in pfb_wake.sv
FAULTS = {
    "no_port_wake": ("assign intake_enable = ~settled | meas_valid | aid_valid | cfg_pending;",
                     "assign intake_enable = ~settled | cfg_pending;"),
    "idle_delay_8": ("parameter int IDLE_DELAY = 64", "parameter int IDLE_DELAY = 8"),
}


class CopyError(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise CopyError(f"{where}: '{old}' found {count} times, wants exactly 1")
    return text.replace(old, new)


def tie_open(text, where):
    """Every stage enable's assignment in pfb_wake becomes a constant 1."""
    for enable in STAGE_ENABLES:
        pattern = re.compile(rf"^(\s*assign\s+{enable}\s*=)[^;]*;", re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            raise CopyError(f"{where}: the assignment of {enable} found {len(found)} times, wants exactly 1")
        text = pattern.sub(lambda match: match.group(1) + " 1'b1;", text)
    return text


def write_copies(files, out, fault):
    """Design copy (only with a fault) and the reference copy, whose modules all carry SUFFIX."""
    texts = {path: open(os.path.join(ROOT, path)).read() for path in files}
    modules = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, re.M)})
    if "pfb_wake" not in modules or "pfb" not in modules:
        raise CopyError("the design's file list has no module pfb_wake or pfb")
    rename = re.compile(r"\b(" + "|".join(modules) + r")\b")

    design = [os.path.join(ROOT, path) for path in files]
    if fault:
        folder = os.path.join(out, "design")
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        design = []
        old, new = FAULTS[fault]
        for path, text in texts.items():
            if os.path.basename(path) == "pfb_wake.sv":
                text = replace_once(text, old, new, path)
            design.append(os.path.join(folder, os.path.basename(path)))
            open(design[-1], "w").write(text)

    # Packages stay shared, since they hold no logic
    folder = os.path.join(out, "reference")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    reference = []
    wake_tied = False
    for path, text in texts.items():
        if not re.search(r"^\s*module\s", text, re.M):
            continue
        if os.path.basename(path) == "pfb_wake.sv":
            text = tie_open(text, path)
            wake_tied = True
        text = rename.sub(lambda match: match.group(1) + SUFFIX, text)
        reference.append(os.path.join(folder, os.path.basename(path)))
        open(reference[-1], "w").write(text)
    if not wake_tied:
        raise CopyError("no file pfb_wake.sv in the design's file list")
    return design, reference


def run_one(binary, out, kind, seed, cycles):
    log = os.path.join(out, f"{kind}_{seed}.log")
    with open(log, "w") as stream:
        code = subprocess.run([binary, f"+seed={seed}", f"+cycles={cycles}", f"+{kind}"],
                              stdout=stream, stderr=subprocess.STDOUT).returncode
    return kind, seed, code, open(log).read(), log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, default=[1, 2, 3, 4])
    parser.add_argument("--cycles", type=int, default=int(os.environ.get("LOCKSTEP_CYCLES", 400000)),
                        help="compute cycles of each run")
    parser.add_argument("--kinds", nargs="+", choices=KINDS, default=KINDS)
    parser.add_argument("--fault", choices=sorted(FAULTS), help="damage the design copy so that the check must fail")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("LANES", 4)))
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # Design and reference copies
    setup = json.load(open(os.path.join(ROOT, "design.json")))
    try:
        design, reference = write_copies(setup["files"], os.path.abspath(args.out), args.fault)
    except CopyError as error:
        print(f"idle_lockstep: FAIL {error}")
        return 1
    models = [os.path.join(SRAM_MODELS, f"{name}.v") for name in [SRAM_CORE] + setup["macros"]]
    missing = [path for path in models if not os.path.exists(path)]
    if missing:
        print(f"idle_lockstep: FAIL no SRAM model {missing[0]}")
        return 1

    # Testbench build
    build = os.path.join(args.out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    sources = design + reference + models
    sources += [os.path.join(ROOT, "tb/cells_lockstep.sv"), os.path.join(ROOT, "tb/idle_lockstep_tb.sv")]
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "--threads", "1",
               "--top-module", "idle_lockstep_tb", "-DFUNCTIONAL", "--timescale", "1ps/1ps", f"-GLANES={args.lanes}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", build, "-o", "idle_lockstep_tb"] + sources
    log = os.path.join(args.out, "build.log")
    with open(log, "w") as stream:
        code = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    if code != 0:
        print(open(log).read()[-3000:])
        print(f"idle_lockstep: FAIL the testbench did not build, see {log}")
        return 1
    built = time.time()

    # Runs, one per kind and seed
    binary = os.path.join(build, "idle_lockstep_tb")
    jobs = [(kind, seed) for seed in args.seeds for kind in args.kinds]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run_one(binary, args.out, job[0], job[1], args.cycles), jobs))
    finished = time.time()

    failed = 0
    totals = {"cycles": 0, "sleeps": 0, "mismatches": 0}
    for kind, seed, code, text, log in results:
        # First compare that differs, with its ports
        shown = 0
        for line in text.splitlines():
            if line.startswith("idle_lockstep_tb: MISMATCH before"):
                shown += 1
            if shown == 1 and line.startswith("idle_lockstep_tb: MISMATCH"):
                print(line)
        summary = re.search(r"^idle_lockstep_tb: (\d+) cycles, (\d+) sleeps, wakes (.*?), (\d+) records, "
                            r"(\d+) result beats, (\d+) mismatches$", text, re.M)
        passed = (code == 0 and summary and summary.group(6) == "0"
                  and re.search(r"^idle_lockstep_tb: PASS$", text, re.M))
        if summary:
            cycles, sleeps, wakes, records, beats, mismatches = summary.groups()
            print(f"idle_lockstep: {kind} seed {seed}: {int(cycles):,} cycles, {int(sleeps):,} sleeps, "
                  f"wakes {wakes}, {int(records):,} records, {int(beats):,} result beats, "
                  f"{int(mismatches):,} mismatches")
            totals["cycles"] += int(cycles)
            totals["sleeps"] += int(sleeps)
            totals["mismatches"] += int(mismatches)
        else:
            print(f"idle_lockstep: {kind} seed {seed}: no summary line, exit status {code}")
        events = re.search(r"^idle_lockstep_tb: events (.*)$", text, re.M)
        if events:
            print(f"idle_lockstep: {kind} seed {seed}: events {events.group(1)}")
        for line in text.splitlines():
            if line.startswith("idle_lockstep_tb: FAIL"):
                print(line)
        if not passed:
            failed += 1
            print(f"idle_lockstep: {kind} seed {seed} FAIL, see {log}")

    print(f"idle_lockstep: build {built - start:.0f} s, runs {finished - built:.0f} s")
    verdict = "FAIL" if failed else "PASS"
    fault = f", fault {args.fault}" if args.fault else ""
    print(f"idle_lockstep: {verdict} {len(results) - failed} of {len(results)} runs, {totals['cycles']:,} cycles, "
          f"{totals['sleeps']:,} sleeps, {totals['mismatches']:,} mismatches{fault}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
