#!/usr/bin/env python3
# ============================================================================
# design.py : design file of the ECO revision from the base one
# ============================================================================
import json
import sys

source, rtl, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

# Patched RTL, and a bench that knows which revision it checks
design["files"] = [rtl + name[len("rtl"):] if name.startswith("rtl/") else name for name in design["files"]]
bench = design["bench"]
bench["defines"] = sorted(set(bench.get("defines") or []) | {"TMS_ECO"})

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
