#!/usr/bin/env python3
# Bad candidates for the drop-in check, made from a copy of the reference views
# usage: dropin_case.py REFERENCE_DIR OUT_DIR moved-pin|late-insertion|m7-obstruction|shifted-arc

import os
import re
import shutil
import sys

MOVED_PIN = "gnt_valid"
M4_PITCH_UM = 0.048
LATE_CORNER = "TT"
LATE_PS = 15.0
RESERVED_TRACK_UM = 100.816
SHIFTED_PIN = "gnt_valid"
SHIFTED_CORNER = "TT"
SHIFTED_PS = 11.0

reference, out, case = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
for name in ["wfq_slice.lef"] + [f"wfq_slice_{corner}.lib" for corner in ("SS", "TT", "FF")]:
    shutil.copyfile(os.path.join(reference, name), os.path.join(out, name))


def edit(name, change):
    path = os.path.join(out, name)
    with open(path) as file:
        text = file.read()
    text, count = change(text)
    if not count:
        sys.exit(f"dropin_case.py: nothing to change in {path} for {case}")
    with open(path, "w") as file:
        file.write(text)
    print(f"{case}: {count} changes in {path}")


# one west-edge pin up by one M4 track
def moved_pin(text):
    pin = re.compile(rf"(  PIN {re.escape(MOVED_PIN)}\n.*?  END {re.escape(MOVED_PIN)}\n)", re.S)

    def shift(match):
        def rect(found):
            left, bottom, right, top = (float(value) for value in found.groups())
            return f"RECT  {left:g} {bottom + M4_PITCH_UM:.3f} {right:g} {top + M4_PITCH_UM:.3f} ;"
        return re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rect, match.group(1))

    return pin.subn(shift, text)


# every clock insertion figure of one corner later
def late_insertion(text):
    group = re.compile(r"(timing_type : (?:min|max)_clock_tree_path;.*?\n      \})", re.S)

    def shift(match):
        return re.sub(r'values\("([-0-9.]+)"\)', lambda found: f'values("{float(found.group(1)) + LATE_PS:.5f}")',
                      match.group(1))

    return group.subn(shift, text)


# one obstruction strip stretched over the reserved track beside it
def m7_obstruction(text):
    strip = re.compile(rf"RECT  (\d+\.\d+) 0\.000 {RESERVED_TRACK_UM - 0.048:.3f} 167\.670 ;")
    return strip.subn(lambda found: f"RECT  {found.group(1)} 0.000 {RESERVED_TRACK_UM:.3f} 167.670 ;", text)


# one output's clock-to-output rise later at one corner
def shifted_arc(text):
    start = text.find(f'    pin("{SHIFTED_PIN}") {{\n')
    if start < 0:
        return text, 0
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    table = re.compile(r'(        cell_rise\(\w+\) \{\n(?:          index_\d\("[^"]*"\);\n)*          values\(")([^"]*)"')

    def shift(match):
        values = ",".join(f"{float(value) + SHIFTED_PS:.5f}" for value in match.group(2).split(","))
        return f'{match.group(1)}{values}"'

    block, count = table.subn(shift, text[start:end])
    return text[:start] + block + text[end:], count


if case == "moved-pin":
    edit("wfq_slice.lef", moved_pin)
elif case == "late-insertion":
    edit(f"wfq_slice_{LATE_CORNER}.lib", late_insertion)
elif case == "m7-obstruction":
    edit("wfq_slice.lef", m7_obstruction)
elif case == "shifted-arc":
    edit(f"wfq_slice_{SHIFTED_CORNER}.lib", shifted_arc)
else:
    sys.exit(f"dropin_case.py: unknown case {case}")
