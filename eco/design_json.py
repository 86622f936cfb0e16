#!/usr/bin/env python3
# Design description of the patched sources

import json
import sys

# Point every source, bench and data path of the copy's description at the copy
source = sys.argv[1]
with open(f"{source}/design.json") as handle:
    design = json.load(handle)
design["files"] = [f"{source}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{source}/{path}" for path in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{path}" for path in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{run} +cases={source}/tests/cases/" for run in design["bench"]["plusargs"]]
design["model"] = f"{source}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
