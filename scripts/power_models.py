#!/usr/bin/env python3
# Liberty files and simulation models for the cells of a netlist
# usage: power_models.py libs NETLIST LIBERTY_DIR
#        power_models.py models NETLIST LIBERTY_MODELS OUT

import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FAMILIES = [
    "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
    "AO_{vt}_TT_nldm_211120.lib.gz",
    "OA_{vt}_TT_nldm_211120.lib.gz",
    "INVBUF_{vt}_TT_nldm_220122.lib.gz",
    "SEQ_{vt}_TT_nldm_220123.lib",
]
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def masters(netlist):
    found = {}
    with open(netlist) as source:
        for line in source:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            pins = match.group(3).strip() not in (");", ")")
            found[match.group(1)] = found.get(match.group(1), False) or pins
    if not found:
        sys.exit(f"FAIL models: no cell instance found in {netlist}")
    return found


def libraries(netlist, liberty_dir):
    flavours = set()
    macros = set()
    for master in masters(netlist):
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
        if match:
            if match.group(1) not in FLAVOURS:
                sys.exit(f"FAIL models: {master} is of no known threshold flavour")
            flavours.add(match.group(1))
        elif master.startswith("fakeram"):
            macros.add(master)
        else:
            sys.exit(f"FAIL models: {master} is neither a kit cell nor a fakeram macro")
    for flavour in sorted(flavours):
        for family in FAMILIES:
            print(f"{liberty_dir}/asap7sc7p5t_" + family.format(vt=FLAVOURS[flavour]))
    for macro in sorted(macros):
        print(f"{liberty_dir}/{macro}.lib")


# Yosys cannot build the clock gates from Liberty, since they are given as a
# statetable. The latch follows ENA or SE while CLK is low and GCLK is CLK
# gated by it.
GATE_MODEL = """module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  /*verilator tracing_off*/
  reg IQ;
  /*verilator tracing_on*/
  always_latch
    if (!CLK)
      IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
"""
DECLARATION = re.compile(r"^\s*(wire|reg)\s+(\[[^]]*\]\s*)?(\\\S+|\w+)\s*;")


# Only the pins of a cell are traced, since the power analysis reads
# nothing else and the cells' inner nodes would double the activity file.
def untraced_inner_nodes(text):
    lines = []
    ports = set()
    for line in text.splitlines():
        header = re.match(r"^module\s+\S+\s*\((.*)\);", line)
        if header:
            ports = {port.strip() for port in header.group(1).split(",")}
        declaration = DECLARATION.match(line)
        if declaration and declaration.group(3) not in ports:
            line = f"  /*verilator tracing_off*/ {line.strip()} /*verilator tracing_on*/"
        lines.append(line)
    return "\n".join(lines) + "\n"


def models(netlist, liberty_models, out):
    with open(liberty_models) as source:
        text = source.read()
    defined = set(re.findall(r"^module\s+\\?(\S+?)\s*\(", text, re.M))
    extra = []
    missing = []
    for master, has_pins in sorted(masters(netlist).items()):
        if master in defined or master.startswith("fakeram"):
            continue
        if re.match(r"ICGx\d+(p\d+)?(DC)?_ASAP7_75t_", master):
            extra.append(GATE_MODEL.format(name=master))
        elif not has_pins:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        sys.exit(f"FAIL models: no model for {len(missing)} cells: {' '.join(missing)}")
    with open(out, "w") as target:
        target.write(f"// Cell models from {liberty_models} and scripts/power_models.py\n")
        target.write(untraced_inner_nodes(text))
        target.write("\n".join(extra))


if sys.argv[1] == "libs":
    libraries(*sys.argv[2:4])
elif sys.argv[1] == "models":
    models(*sys.argv[2:5])
else:
    sys.exit(f"power_models.py: unknown command {sys.argv[1]}")
