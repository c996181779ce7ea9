#!/usr/bin/env python3
# Bench files, defines and workload plusargs of a design JSON, one a line
# usage: power_bench.py DESIGN_JSON top|files|inc|defines|workload|sdc

import json
import sys

design_file, item = sys.argv[1:3]
with open(design_file) as source:
    design = json.load(source)
bench = design.get("bench") or {}

if item == "top":
    if not bench.get("top"):
        sys.exit(f"FAIL bench: {design_file} names no bench top")
    print(bench["top"])

elif item == "files":
    files = bench.get("files") or []
    if not files:
        sys.exit(f"FAIL bench: {design_file} names no bench files")
    print("\n".join(files))

elif item == "inc":
    for folder in bench.get("inc") or []:
        print(folder)

elif item == "defines":
    for define in bench.get("defines") or []:
        print(define)

# The workload is the run named after it, else the first, and the first
# clock's period goes last, as the sign-off bench adds it.
elif item == "workload":
    runs = bench.get("plusargs") or []
    named = [run for run in runs if "workload" in run]
    if not runs:
        sys.exit(f"FAIL bench: {design_file} has no bench runs")
    clocks = design.get("clocks") or []
    if not clocks or clocks[0].get("period_ns") is None:
        sys.exit(f"FAIL bench: {design_file} gives no clock period")
    print(" ".join(((named or runs)[0].split()) + [f"+period_ns={clocks[0]['period_ns']}"]))

# the functional mode's constraints, which come first
elif item == "sdc":
    sdc = (design.get("flow") or {}).get("sdc") or []
    if not sdc:
        sys.exit(f"FAIL bench: {design_file} names no SDC")
    print(sdc[0])

else:
    sys.exit(f"power_bench.py: unknown item {item}")
