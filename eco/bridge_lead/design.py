#!/usr/bin/env python3
# Usage: design.py DESIGN.json SOURCE_DIR OUT.json
#
# The sign-off run of the change reads the patched copy, so the paths of the design file
# point into it. The bench keeps release 1.4's twelve runs, the most that it may have; the
# change's own run is the configuration's extra bench.
import json
import sys

if len(sys.argv) != 4:
    raise SystemExit("usage: design.py DESIGN.json SOURCE_DIR OUT.json")
source, folder, out = sys.argv[1:]
design = json.load(open(source))

design["files"] = [f"{folder}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{folder}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{folder}/{design['model']}"

with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
