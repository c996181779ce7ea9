#!/usr/bin/env python3
# Power by group and by cell class, and the activity coverage, of one estimate
# usage: power_report.py OUT LIMITS

import collections
import re
import sys
import tomllib

out, limits_file = sys.argv[1:3]
COVERAGE_LIMIT = 95.0
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read(name):
    try:
        with open(f"{out}/{name}") as source:
            return source.read()
    except OSError:
        fail(f"power: {out}/{name} is missing")
        return ""


# groups of the power report, from watts to mW
groups = {}
for line in read("power.rpt").splitlines():
    match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
    if match:
        groups[match.group(1).lower()] = [float(value) * 1e3 for value in match.group(2, 3, 4, 5)]
for group in ("sequential", "combinational", "clock", "macro", "pad", "total"):
    if group not in groups:
        fail(f"power: no {group} row in {out}/power.rpt")

# activity origins of the pins
origins = {}
for line in read("annotation.rpt").splitlines():
    match = re.match(r"^\s*(\w+)\s+(\d+)\s*$", line)
    if match:
        origins[match.group(1)] = int(match.group(2))
    elif line.strip():
        fail(f"activity: unparsed line in {out}/annotation.rpt: {line.strip()}")
pins = sum(origins.values())
simulated = origins.get("saif", 0) + origins.get("vcd", 0)
if pins == 0:
    fail(f"activity: {out}/annotation.rpt counts no pins")
    coverage = 0.0
else:
    coverage = 100.0 * simulated / pins

# instances, by cell class
classes = collections.OrderedDict(
    (name, {"count": 0, "mw": 0.0, "masters": collections.Counter()})
    for name in ("clock buffers and inverters", "clock dummy loads", "clock gates", "flops", "hold cells", "spare cells",
                 "other logic", "macros"))
macro_counts = collections.Counter()
instance_total = 0.0
rows = read("instances.tsv").splitlines()
HEADER = ["instance", "master", "buffer", "clock_output", "loads", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
if rows and rows[0].split("\t") != HEADER:
    fail(f"power: {out}/instances.tsv has an unknown header")
for row in rows[1:]:
    fields = row.split("\t")
    if len(fields) != len(HEADER):
        fail(f"power: unparsed row in {out}/instances.tsv: {row}")
        continue
    name, master, buffer, clock_output, loads = fields[:5]
    total = float(fields[8])
    instance_total += total
    kind = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    if master.startswith("fakeram"):
        cell_class = "macros"
        macro_counts[master] += 1
    elif kind.startswith("ICG"):
        cell_class = "clock gates"
    elif re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", kind):
        cell_class = "flops"
    elif clock_output == "1" and loads == "0":
        cell_class = "clock dummy loads"
    elif clock_output == "1" and buffer == "1":
        cell_class = "clock buffers and inverters"
    elif name.startswith("hold") or kind.startswith("HB"):
        cell_class = "hold cells"
    elif name.startswith("spare_"):
        cell_class = "spare cells"
    else:
        cell_class = "other logic"
    classes[cell_class]["count"] += 1
    classes[cell_class]["mw"] += total
    classes[cell_class]["masters"][kind] += 1
if len(rows) < 2:
    fail(f"power: {out}/instances.tsv lists no instance")
if "total" in groups and abs(instance_total - groups["total"][3]) > 0.001 * groups["total"][3]:
    fail(f"power: the instances add up to {instance_total:.3f} mW, the report to {groups['total'][3]:.3f} mW")

# The macro budgets stand for the arrays' own power, which the macros'
# Liberty views leave out. They are added per instance, as sign-off does.
with open(limits_file, "rb") as source:
    budgets = tomllib.load(source).get("power", {}).get("macro_mw", {})
budget = 0.0
for master, count in sorted(macro_counts.items()):
    if master not in budgets:
        fail(f"power: {limits_file} has no macro_mw for {master}")
        continue
    budget += count * budgets[master]

lines = []
if groups.keys() >= {"sequential", "combinational", "clock", "macro", "total"}:
    cell = groups["clock"][3] + groups["sequential"][3] + groups["combinational"][3]
    lines += [
        "group                    mW",
        f"clock_power_mw           {groups['clock'][3]:8.3f}",
        f"sequential_power_mw      {groups['sequential'][3]:8.3f}",
        f"combinational_power_mw   {groups['combinational'][3]:8.3f}",
        f"cell_power_mw            {cell:8.3f}",
        f"macro_power_mw           {groups['macro'][3] + budget:8.3f}   (Liberty {groups['macro'][3]:.3f}, macro_mw budgets {budget:.3f})",
        f"power_mw                 {groups['total'][3] + budget:8.3f}",
        f"internal, switching, leakage of the cells and macros: {groups['total'][0]:.3f}, {groups['total'][1]:.3f}, {groups['total'][2]:.3f} mW",
        "",
    ]
lines.append("class                          count        mW   masters")
for name, figures in classes.items():
    masters = ", ".join(f"{kind} {count}" for kind, count in figures["masters"].most_common(4))
    if len(figures["masters"]) > 4:
        masters += f", {len(figures['masters']) - 4} more"
    lines.append(f"{name:<28} {figures['count']:7d} {figures['mw']:9.3f}   {masters}")
lines += [
    "",
    f"activity from the simulation on {simulated} of {pins} pins ({coverage:.2f}%); "
    + ", ".join(f"{origin} {count}" for origin, count in sorted(origins.items())),
]
times = []
for part in ("netlist", "build", "sim", "power"):
    try:
        with open(f"{out}/time_{part}.txt") as source:
            times.append(f"{part} {float(source.read().split()[0]):.0f} s")
    except (OSError, ValueError, IndexError):
        times.append(f"{part} not timed")
lines.append("run time: " + ", ".join(times))
if coverage < COVERAGE_LIMIT:
    fail(f"activity: only {coverage:.2f}% of the pins have activity from the simulation (at least {COVERAGE_LIMIT:.0f}%)")

with open(f"{out}/summary.txt", "w") as target:
    target.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    print(f"FAIL power-estimate: {len(failures)} problems, see above")
    sys.exit(1)
print(f"PASS power-estimate: power_mw {groups['total'][3] + budget:.3f}, cell_power_mw {cell:.3f}, activity on {coverage:.2f}% of pins")
