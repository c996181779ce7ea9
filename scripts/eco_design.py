#!/usr/bin/env python3
# The patched copy's design JSON with its paths named from the project's root
# usage: eco_design.py TREE OUT

import json
import sys

tree, out = sys.argv[1:3]
with open(f"{tree}/design.json") as source:
    design = json.load(source)


def moved(value):
    if value is None:
        return None
    if isinstance(value, list):
        return [moved(item) for item in value]
    return f"{tree}/{value}"


for key in ("files", "inc", "spec", "model"):
    if key in design:
        design[key] = moved(design[key])
bench = design.get("bench", {})
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = moved(bench[key])
flow = design.get("flow", {})
for key in ("config", "sdc"):
    if key in flow:
        flow[key] = moved(flow[key])

with open(out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
