#!/usr/bin/env python3
# Bad inputs for the scan shift simulation, made from a good netlist
# usage: scan_break.py swap|enable NETLIST CHAINS_REPORT OUT
#   swap    two SI pins of chain 3 trade nets, which cuts flops 100 to 199
#           out of the chain into a loop
#   enable  the SE pin of flop 50 of chain 5 is tied low, so the chain
#           loads functional data there

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist as reader

mode, netlist_path, report_path, out_path = sys.argv[1:5]

orders = {}
with open(report_path) as report:
    chain = None
    for line in report:
        header = re.match(r"chain (\d+)$", line)
        if header:
            chain = int(header.group(1))
            orders[chain] = []
        elif chain is not None and line.startswith("  "):
            orders[chain].append(line.strip() + (" " if line.strip().startswith("\\") else ""))

design = reader.read(netlist_path)
instances = {instance.name: instance for instance in design.instances}
with open(netlist_path) as file:
    text = file.read()


def net_text(net):
    return net.rstrip() + " " if net.startswith("\\") else net


if mode == "swap":
    first = instances[orders[3][100]]
    second = instances[orders[3][200]]
    first_net = first.pins["SI"][0]
    second_net = second.pins["SI"][0]
    text = reader.reconnect(text, first.name, "SI", net_text(second_net))
    text = reader.reconnect(text, second.name, "SI", net_text(first_net))
    print(f"swapped the SI nets of {first.name.strip()} and {second.name.strip()}")
elif mode == "enable":
    flop = instances[orders[5][50]]
    text = reader.reconnect(text, flop.name, "SE", "1'b0")
    print(f"tied SE of {flop.name.strip()} low")
else:
    sys.exit(f"unknown mode {mode}")

with open(out_path, "w") as file:
    file.write(text)
