#!/usr/bin/env python3
# A bad input for the unknown-value check: the flop nearest an output port
# takes its own QN at D, so that it has no reset and stays unknown
# usage: no_reset.py NETLIST PORT OUT

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist as reader

netlist_path, port, out_path = sys.argv[1:4]
design = reader.read(netlist_path)

# nearest flop in the fan-in of the port
frontier = [design.find(port)]
seen = set(frontier)
flop = None
while frontier and flop is None:
    next_frontier = []
    for net in frontier:
        for instance, _ in design.drivers.get(net, []):
            if instance.cell.startswith("SDFH"):
                flop = flop or instance
                continue
            for pin, bits in instance.pins.items():
                if pin in reader.OUTPUT_PINS:
                    continue
                for bit in bits:
                    bit = design.find(bit)
                    if bit not in seen:
                        seen.add(bit)
                        next_frontier.append(bit)
    frontier = next_frontier
if flop is None:
    sys.exit(f"no flop drives {port}")

with open(netlist_path) as file:
    text = file.read()
output = flop.pins["QN"][0]
text = reader.reconnect(text, flop.name, "D", output.rstrip() + " " if output.startswith("\\") else output)
print(f"{flop.name.strip()} now takes its own QN at D")
with open(out_path, "w") as file:
    file.write(text)
