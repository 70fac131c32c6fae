#!/usr/bin/env python3
"""Design file of the patched copy"""

# The sign-off command reads a design file's paths from the project's root, so each path of the copy's
# design.json is led into the copy.

import json
import os
import sys

source, tree, out = sys.argv[1:4]
# An optional fourth argument names the layout settings file inside the copy
flow_config = sys.argv[4] if len(sys.argv) > 4 else None
prefix = os.path.relpath(tree)
design = json.load(open(source))


def moved(path):
    return os.path.join(prefix, path)


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench.get(key, [])]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
flow = design.get("flow", {})
if flow_config:
    flow["config"] = flow_config
if flow.get("config"):
    flow["config"] = moved(flow["config"])
flow["sdc"] = [moved(path) for path in flow.get("sdc", [])]

with open(out, "w") as channel:
    json.dump(design, channel, indent=2)
    channel.write("\n")
print(f"eco-tree: wrote {out} with paths under {prefix}")
