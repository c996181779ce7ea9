#!/usr/bin/env python3
# Power of a sign-off instance table by cell class
# usage: power_classes.py INSTANCES.tsv CLOCK_CELLS.tsv

import collections
import csv
import sys


def fail(message):
    print(f"FAIL power classes: {message}")
    sys.exit(1)


def cell_class(name, cell, clock):
    if name in clock:
        return clock[name]
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "taps and fill"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if "spare" in name:
        return "spare cells"
    if cell.startswith(("SDF", "DFF")):
        return "flops"
    if cell.startswith("HB") or name.startswith("hold"):
        return "hold cells"
    return "other logic"


if len(sys.argv) != 3:
    fail("usage: power_classes.py INSTANCES.tsv CLOCK_CELLS.tsv")
try:
    with open(sys.argv[2]) as source:
        clock = {row["instance"].replace("\\", ""): row["class"] for row in csv.DictReader(source, delimiter="\t")}
    with open(sys.argv[1]) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
except (OSError, KeyError) as error:
    fail(str(error))
if not clock or not rows:
    fail("an empty table")

power = collections.defaultdict(float)
count = collections.Counter()
masters = collections.defaultdict(collections.Counter)
for row in rows:
    try:
        name = row["instance"].replace("\\", "")
        total = float(row["total_w"])
    except (KeyError, ValueError) as error:
        fail(f"unreadable row {row}: {error}")
    cls = cell_class(name, row["cell"], clock)
    power[cls] += total * 1e3
    count[cls] += 1
    masters[cls][row["cell"].replace("_ASAP7_75t", "")] += 1
missing = set(clock) - {row["instance"].replace("\\", "") for row in rows}
if missing:
    fail(f"{len(missing)} clock cells are not in the instance table, e.g. {sorted(missing)[0]}")

print(f"{'class':<20} {'count':>7} {'mW':>8}   masters")
order = ["clock buffer", "clock dummy load", "clock gate", "flops", "hold cells", "spare cells",
         "other logic", "taps and fill", "SRAMs"]
for cls in order:
    top = ", ".join(f"{m} {n}" for m, n in masters[cls].most_common(3))
    print(f"{cls:<20} {count[cls]:>7} {power[cls]:>8.3f}   {top}")
cells = sum(power[c] for c in order if c != "SRAMs")
print(f"{'standard cells':<20} {sum(count[c] for c in order if c != 'SRAMs'):>7} {cells:>8.3f}")
