#!/usr/bin/env python3
# Cells that each B0 change costs, from per-module statistics of A0 and B0
# usage: gate_budget.py A0_STAT A0_ROOT B0_STAT B0_ROOT PATCH LIMIT NAME=FILE,FILE ...
#
# A change is charged twice over, and each figure must stay within the
# limit: the cells of the modules that only B0 has (its spare cells), and
# the net difference over every module in the files that it touches.

import json
import re
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def load(path):
    modules = json.loads(Path(path).read_text())["modules"]
    if not modules:
        sys.exit(f"FAIL {path}: no modules")
    counts = {}
    for name, data in modules.items():
        if "num_cells_by_type" not in data:
            sys.exit(f"FAIL {path}: module {name} has no cell counts")
        counts[name.lstrip("\\")] = data["num_cells_by_type"]
    return counts


# module name to its source file, relative to the tree's root
def sources(root):
    found = {}
    for path in sorted(Path(root, "rtl").glob("*.v")):
        for name in MODULE.findall(path.read_text()):
            found[name] = f"rtl/{path.name}"
    return found


# Instances of our own modules are counted where they are synthesised, so
# only kit cells and macros count here.
def own_cells(counts, names):
    return {kind: n for kind, n in counts.items() if kind.lstrip("\\").split("$")[0] not in names}


def total(counts):
    return sum(counts.values())


def main():
    a0_stat, a0_root, b0_stat, b0_root, patch, limit = sys.argv[1:7]
    limit = int(limit)
    changes = {}
    for spec in sys.argv[7:]:
        name, files = spec.split("=", 1)
        changes[name] = files.split(",")
    owner = {f: name for name, files in changes.items() for f in files}

    a0 = load(a0_stat)
    b0 = load(b0_stat)
    a0_files = sources(a0_root)
    b0_files = sources(b0_root)
    files = {**a0_files, **b0_files}
    failed = False

    # every RTL file that the patch touches belongs to one change
    touched = re.findall(r"^\+\+\+ b/(rtl/\S+)", Path(patch).read_text(), re.M)
    if not touched:
        print(f"FAIL {patch}: no RTL file changed")
        failed = True
    for path in touched:
        if path not in owner:
            print(f"FAIL {path}: changed by the patch but part of no change")
            failed = True

    # per change: instances, A0 and B0 cells, cells of the new modules
    summary = {name: {"instances": 0, "a0": 0, "b0": 0, "new": 0, "cells": {}} for name in changes}
    untouched = []
    for instance in sorted(set(a0) | set(b0)):
        module = instance.split("$")[0]
        path = files.get(module)
        if path is None:
            print(f"FAIL {instance}: module {module} is in no RTL file")
            failed = True
            continue
        before = total(own_cells(a0.get(instance, {}), files))
        after_cells = own_cells(b0.get(instance, {}), files)
        after = total(after_cells)
        change = owner.get(path)
        if change is None:
            if before != after:
                untouched.append((instance, before, after))
            continue
        entry = summary[change]
        entry["instances"] += 1
        entry["a0"] += before
        entry["b0"] += after
        if module not in a0_files:
            entry["new"] += after
            for kind, n in after_cells.items():
                entry["cells"][kind] = entry["cells"].get(kind, 0) + n

    print(f"{'change':<18} {'instances':>9} {'A0 cells':>9} {'B0 cells':>9} {'net':>5} {'new':>5} {'budget':>6}")
    for name, entry in summary.items():
        net = entry["b0"] - entry["a0"]
        print(f"{name:<18} {entry['instances']:>9} {entry['a0']:>9} {entry['b0']:>9} {net:>5} "
              f"{entry['new']:>5} {limit:>6}")
    for name, entry in summary.items():
        kinds = ", ".join(f"{n} {kind}" for kind, n in sorted(entry["cells"].items()))
        print(f"{name} new cells: {kinds or 'none'}")

    # The patch does not touch these files, so a difference here comes from
    # synthesis itself, whose choices follow the whole design.
    for instance, before, after in untouched:
        print(f"note: {instance} has {before} cells in A0 and {after} in B0, from a file that "
              f"no change touches")

    for name, entry in summary.items():
        net = entry["b0"] - entry["a0"]
        if entry["new"] == 0:
            print(f"FAIL {name}: no new module of {', '.join(changes[name])} was synthesised")
            failed = True
        elif entry["new"] > limit or net > limit:
            print(f"FAIL {name}: {entry['new']} new cells and a net difference of {net}, "
                  f"over the budget of {limit}")
            failed = True
        else:
            print(f"PASS {name}: {entry['new']} new cells and a net difference of {net}, budget {limit}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
