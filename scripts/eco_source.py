#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_source.py : design.json of the change's source copy
# ---------------------------------------------------------------------------

import json
import sys

design, copy = sys.argv[1], sys.argv[2].rstrip("/")
data = json.load(open(design))

# Sources of the RTL, model and testbench are read from the copy; the
# documents, constraints and flow settings stay those of the project
def moved(path):
    if path.split("/")[0] in ("rtl", "model", "tb"):
        return "%s/%s" % (copy, path)
    return path

data["files"] = [moved(path) for path in data["files"]]
data["inc"] = [moved(path) for path in data.get("inc", [])]
data["bench"]["files"] = [moved(path) for path in data["bench"]["files"]]
data["bench"]["inc"] = [moved(path) for path in data["bench"].get("inc", [])]
data["model"] = moved(data["model"])
json.dump(data, sys.stdout, indent=2)
sys.stdout.write("\n")
