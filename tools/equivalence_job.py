#!/usr/bin/env python3
"""Write the equivalence job for the placed netlist: a copy of the netlist without scan_out, and job.yaml."""

import os
import re
import sys


def main():
    netlist, folder = sys.argv[1], sys.argv[2]
    text = open(netlist).read()
    head = re.search(r"module pfb\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
    text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
    text, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", text)
    if count != 1:
        sys.exit("equivalence_job: the netlist declares no output scan_out[7:0]")
    open(os.path.join(folder, "in", "net.v"), "w").write(text)

    libraries = [os.environ["STDCELL_SLOW_LIB"]] + os.environ["SRAM_SLOW_LIBS"].split()
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'pfb'",
        "verilog_design2_top: 'pfb'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: ['clk', 'cfg_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        f"threads: {os.environ.get('THREADS', '4')}",
        "budget_wall_s: 1800",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
