#!/usr/bin/env python3
"""Design description of the functional ECO: the release's, with the patched RTL and bench copies."""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the release")
    parser.add_argument("--rtl", required=True, help="folder that holds the patched copy of rtl/")
    parser.add_argument("--bench", required=True, help="folder that holds the patched copies of tb/ and tests/")
    parser.add_argument("--runs", nargs="*", default=[], help="plusargs of bench runs that the patch adds")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    def moved(path, folder):
        top, _, rest = path.partition("/")
        target = os.path.join(folder, top, rest)
        if not os.path.isfile(target):
            raise SystemExit(f"eco_design: {target} is missing")
        return target

    design["files"] = [moved(path, args.rtl) if path.startswith("rtl/") else path for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.bench) if path.startswith("tb/") else path for path in bench["files"]]
    bench["data"] = [os.path.join(args.bench, path) for path in bench["data"]]
    for path in bench["data"]:
        if not os.path.isdir(path):
            raise SystemExit(f"eco_design: {path} is missing")
    # The added runs read their cases from the patched folder. The release's
    # runs keep their plusargs, which the power check names as its workload,
    # and read the release's cases, which the patched generator leaves as
    # they are.
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        raise SystemExit("eco_design: the bench data holds no single tests/cases folder")
    for run in bench["plusargs"]:
        name = run.split("+case=")[1].split()[0]
        if open(os.path.join(cases[0], name + ".hex")).read() != open(os.path.join("tests/cases", name + ".hex")).read():
            raise SystemExit(f"eco_design: the patched case {name} differs from the release's")
    bench["plusargs"] = bench["plusargs"] + [f"{run} +cases={cases[0]}" for run in args.runs]
    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")


if __name__ == "__main__":
    main()
