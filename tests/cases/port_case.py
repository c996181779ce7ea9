#!/usr/bin/env python3
# Bad views for the port checks: links to a revision's views with one file changed
# usage: port_case.py VIEWS_DIR OUT_DIR moved-delay|sram-address

import os
import re
import sys

MOVED_PORT = "rpl_ready"
MOVED_PS = 5.0
DRIVING_PORT = "evt_data[3]"

views, out, case = sys.argv[1:4]
os.makedirs(out, exist_ok=True)
changed = {"moved-delay": "wfq_slice_func_SS.sdc", "sram-address": "wfq_slice.v"}[case]
for name in os.listdir(views):
    if name.startswith("wfq_slice") and name != changed:
        link = os.path.join(out, name)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(views, name)), link)

with open(os.path.join(views, changed)) as file:
    text = file.read()


# One input's maximum delay 5 ps later. The port is taken out of its group's
# line and given a line of its own, so no other port moves.
def moved_delay(text):
    pattern = re.compile(r"^set_input_delay -clock (\S+) -max ([0-9.]+) \[get_ports \{([^}]*)\}\]$", re.M)
    for match in pattern.finditer(text):
        clock, value, ports = match.groups()
        names = ports.split()
        if MOVED_PORT not in names:
            continue
        rest = " ".join(name for name in names if name != MOVED_PORT)
        lines = [f"set_input_delay -clock {clock} -max {value} [get_ports {{{rest}}}]",
                 f"set_input_delay -clock {clock} -max {float(value) + MOVED_PS:.2f} [get_ports {MOVED_PORT}]"]
        return text[:match.start()] + "\n".join(lines) + text[match.end():]
    sys.exit(f"port_case.py: no maximum input delay names {MOVED_PORT}")


# The first SRAM's lowest address bit taken from the port's net, so that the
# port drives its own load and the address pin.
def sram_address(text):
    pattern = re.compile(r"(^\s*fakeram_\S+ \S+\s+\(.*?\.addr_in\(\{)(.*?)(\}\))", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("port_case.py: no SRAM address bus in the netlist")
    bits = match.group(2).split(",")
    if not re.search(rf"(^|\W){re.escape(DRIVING_PORT)}\W", text):
        sys.exit(f"port_case.py: {DRIVING_PORT} drives nothing in the netlist")
    bits[-1] = f"\n    {DRIVING_PORT}"
    return text[:match.start(2)] + ",".join(bits) + text[match.end(2):]


text = {"moved-delay": moved_delay, "sram-address": sram_address}[case](text)
target = os.path.join(out, changed)
if os.path.lexists(target):
    os.remove(target)
with open(target, "w") as file:
    file.write(text)
print(f"{case}: {target}")
