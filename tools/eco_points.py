#!/usr/bin/env python3
"""Registers whose next state the functional ECO changes, by eqcheck: the patched netlist against the layout's."""

import json
import os
import re
import subprocess
import sys


def without_scan_out(source, target):
    text = open(source).read()
    head = re.search(r"module pfb\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
    text, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
    if count != 1:
        sys.exit(f"eco_points: {source} declares no output scan_out[7:0]")
    open(target, "w").write(text)


def main():
    patched, layout, folder, points = sys.argv[1:5]
    os.makedirs(os.path.join(folder, "in"), exist_ok=True)
    without_scan_out(patched, os.path.join(folder, "in", "patched.v"))
    without_scan_out(layout, os.path.join(folder, "in", "layout.v"))

    # Registers are paired by name, and the scan lockup latch of the layout
    # has no partner. mode replace lets the diagnosis list every point that
    # differs, where a strict pairing stops at the first.
    libraries = [os.environ["STDCELL_SLOW_LIB"]] + os.environ["SRAM_SLOW_LIBS"].split()
    job = [
        "input_paths: ['in/patched.v', 'in/layout.v']",
        "verilog_design1_top: 'pfb'",
        "verilog_design2_top: 'pfb'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        "clock: ['clk', 'cfg_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"threads: {os.environ.get('THREADS', '4')}",
        "max_reported_differences: 1000",
        "budget_wall_s: 1800",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")
    with open(os.path.join(folder, "run.log"), "w") as log:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    if code not in (0, 1):
        sys.exit(f"eco_points: eqcheck ended with {code}, see {folder}/run.log")
    report = json.load(open(os.path.join(folder, "report.json")))
    diagnosis = report.get("diagnosis") or {}
    if code == 1 and (diagnosis.get("undecided") or not diagnosis.get("failing")):
        sys.exit(f"eco_points: the differences are not all listed, see {folder}/run.log")

    lines = []
    for point in diagnosis.get("failing", []) if code == 1 else []:
        name, _, kind = point["golden"].rpartition(":")
        if kind != "data" or point["candidate"] != point["golden"]:
            sys.exit(f"eco_points: {point['golden']} against {point['candidate']} is no register's next state")
        lines.append(f"{name} D\n")
    open(points, "w").write("".join(sorted(lines)))
    print(f"eco_points: {len(lines)} registers change their next state")


if __name__ == "__main__":
    main()
