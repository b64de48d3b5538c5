#!/usr/bin/env python3
# Usage: design.py DESIGN.json SOURCE_DIR BENCH_RUNS.txt OUT.json
#
# The sign-off run of the change reads the patched copy, so the paths of the design file
# point into it, and the change's own bench runs follow the released ones.
import json
import sys

if len(sys.argv) != 5:
    raise SystemExit("usage: design.py DESIGN.json SOURCE_DIR BENCH_RUNS.txt OUT.json")
source, folder, runs_path, out = sys.argv[1:]
design = json.load(open(source))

runs = [line.split("#")[0].strip() for line in open(runs_path)]
runs = [line for line in runs if line]
if not runs:
    raise SystemExit(f"{runs_path}: no bench run")

design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["bench"]["plusargs"] = design["bench"]["plusargs"] + runs
design["model"] = f"{folder}/{design['model']}"

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
