"""Table of the timing summaries of flow/fill_timing.tcl without and with fill."""

import argparse
import re
import sys
from pathlib import Path

SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]


def summary(path):
    figures = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(setup|hold)\s+slack\s+(\S+)\s+(.*)", line)
        if match:
            figures[match[1]] = (float(match[2]), match[3])
            continue
        match = re.match(r"accumulate lane (\d+) slack\s+(\S+) loop\s+(\S+)", line)
        if match:
            figures[f"accumulate lane {match[1]}"] = (float(match[2]), "")
            figures[f"accumulate loop {match[1]}"] = (float(match[3]), "")
            continue
        match = re.match(r"latency (\S+)\s+flops\s+\d+ min\s+(\S+) mean\s+(\S+) max\s+(\S+) spread\s+(\S+)", line)
        if match:
            for name, value in zip(("min", "mean", "max", "spread"), match.groups()[1:]):
                figures[f"{match[1]} latency {name}"] = (float(value), "")
    if "setup" not in figures or "hold" not in figures:
        raise SystemExit(f"fill_timing_table: {path} holds no setup and hold slack")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("without", type=Path, help="folder of the run without fill")
    parser.add_argument("with_fill", type=Path, help="folder of the run with fill")
    args = parser.parse_args()

    print(f"{'session':<11} {'figure':<22} {'without':>8} {'with':>8} {'change':>8}  worst path with fill")
    negative = []
    for session in SESSIONS:
        without = summary(args.without / f"{session}.rpt")
        with_fill = summary(args.with_fill / f"{session}.rpt")
        if without.keys() != with_fill.keys():
            raise SystemExit(f"fill_timing_table: {session} reports different figures in the two runs")
        for figure, (value, path) in without.items():
            filled, filled_path = with_fill[figure]
            print(f"{session:<11} {figure:<22} {value:8.3f} {filled:8.3f} {filled - value:+8.3f}  {filled_path}")
            if figure in ("setup", "hold") and filled < 0:
                negative.append(f"{session} {figure} {filled:.3f}")

    # With the fill as grounded metal, no setup or hold slack may be negative
    if negative:
        print("fill_timing_table: negative slack with fill: " + ", ".join(negative))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
