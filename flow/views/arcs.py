#!/usr/bin/env python3
# A few arcs of each timing model, side by side, at the constraints' 5 fF
# usage: arcs.py wfq_slice_SS.lib wfq_slice_TT.lib ...

import re
import sys

LOAD_FF = 5.0
ARCS = [
    ("clk", "min_clock_tree_path", "cell_rise", "clock insertion, early"),
    ("clk", "max_clock_tree_path", "cell_rise", "clock insertion, late"),
    ("gnt_valid", "rising_edge", "cell_rise", "clk to gnt_valid rise"),
    ("gnt_data[0]", "rising_edge", "cell_fall", "clk to gnt_data[0] fall"),
    ("rpl_valid", "rising_edge", "cell_rise", "clk to rpl_valid rise"),
    ("evt_valid", "setup_rising", "rise_constraint", "evt_valid setup"),
    ("evt_valid", "hold_rising", "rise_constraint", "evt_valid hold"),
    ("deq_data[0]", "setup_rising", "rise_constraint", "deq_data[0] setup"),
    ("rpl_ready", "hold_rising", "fall_constraint", "rpl_ready hold"),
]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+", text)]


def group_end(text, start):
    """Position of the brace that closes the group opened before start."""
    depth = 1
    for at in range(start, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return at
    raise ValueError("unbalanced braces")


def read_pins(path):
    """Pin name to a list of (timing type, {table: (index, values)})."""
    with open(path) as file:
        text = file.read()
    pins = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        body = text[pin.end():group_end(text, pin.end())]
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            group = body[timing.end():group_end(body, timing.end())]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            tables = {}
            for table in re.finditer(r'(\w+)\(\w+\)\s*\{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\)', group):
                index = numbers(table.group(2)) if table.group(2) else []
                tables[table.group(1)] = (index, numbers(table.group(3)))
            arcs.append((kind, tables))
        pins[pin.group(1)] = arcs
    return pins


def at_load(index, values):
    if not index:
        return values[0]
    for i in range(len(index) - 1):
        if index[i] <= LOAD_FF <= index[i + 1] or i == len(index) - 2:
            share = (LOAD_FF - index[i]) / (index[i + 1] - index[i])
            return values[i] + share * (values[i + 1] - values[i])


models = [(re.search(r"_([A-Z]+)\.lib$", path).group(1), read_pins(path)) for path in sys.argv[1:]]
print(f"{'arc (ps)':28}" + "".join(f"{corner:>10}" for corner, _ in models))
for pin, kind, table, label in ARCS:
    row = f"{label:28}"
    for corner, pins in models:
        found = [tables[table] for arc_kind, tables in pins.get(pin, []) if arc_kind == kind and table in tables]
        row += f"{at_load(*found[0]):10.1f}" if found else f"{'none':>10}"
    print(row)
