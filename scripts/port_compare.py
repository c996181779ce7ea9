#!/usr/bin/env python3
# Port slack under the standalone constraints against the committed ones
# usage: port_compare.py LABEL COMMITTED.slack STANDALONE.slack

import sys

LIMIT_PS = 0.01

label, committed_path, standalone_path = sys.argv[1:4]


def fail(text):
    print(f"FAIL {label}: {text}")
    sys.exit(1)


def read(path):
    """Port to (setup, hold), each a float in ps or None without a path."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"no slack table ({error.strerror}: {path})")
    rows = [line for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != "port setup hold":
        fail(f"{path} has no header line")
    slacks = {}
    for line in rows[1:]:
        fields = line.split()
        try:
            if len(fields) != 3:
                raise ValueError
            slacks[fields[0]] = tuple(None if value == "none" else float(value) for value in fields[1:])
        except ValueError:
            fail(f"unparsed line in {path}: {line}")
    if not slacks:
        fail(f"{path} lists no port")
    return slacks


committed = read(committed_path)
standalone = read(standalone_path)
if committed.keys() != standalone.keys():
    only = sorted(committed.keys() ^ standalone.keys())
    fail(f"the tables list different ports, {len(only)} in one only, the first {only[0]}")

# Every port and side: a slack under one set and not the other, or apart
# by more than the limit.
problems = []
largest = (-1.0, "", "")
timed = 0
for port in sorted(committed):
    for side, ours, theirs in zip(("setup", "hold"), committed[port], standalone[port]):
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            problems.append(f"{port} {side} has a slack under the {'standalone' if ours is None else 'committed'} constraints only")
            continue
        timed += 1
        difference = abs(ours - theirs)
        if difference > largest[0]:
            largest = (difference, port, side)
        if difference > LIMIT_PS:
            problems.append(f"{port} {side} {ours:.4f} ps committed, {theirs:.4f} ps standalone")

if not timed:
    fail(f"none of the {len(committed)} ports has a slack under both sets")
# Ports that no path starts or ends at under either set, such as the unread
# data bits, are counted but cannot be compared.
untimed = sum(1 for port in committed if committed[port] == standalone[port] == (None, None))
summary = (f"largest difference {largest[0]:.4f} ps at {largest[1]} ({largest[2]}), {len(committed)} ports, "
           f"{timed} slacks under both sets, {untimed} ports with no path under either")
if problems:
    print(f"FAIL {label}: {summary}, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}: {problems[0]}")
    sys.exit(1)
print(f"PASS {label}: {summary}")
