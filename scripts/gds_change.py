#!/usr/bin/env python3
# Copy of a GDS with one change in it, for the test of the layer XOR
# usage: gds_change.py IN.gds OUT.gds (--move CELL | --add LAYER/DATATYPE) [--top CELL]

import argparse
import sys

import klayout.db as db

SITE_UM = 0.054
SQUARE_UM = 0.2

parser = argparse.ArgumentParser()
parser.add_argument("in_gds")
parser.add_argument("out_gds")
parser.add_argument("--top", default="wfq_slice")
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--move", metavar="CELL")
change.add_argument("--add", metavar="LAYER/DATATYPE")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.in_gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"{args.in_gds}: no cell {args.top}")

# the lowest, then leftmost, instance of the cell, one site to the right
if args.move:
    instances = [instance for instance in top.each_inst() if instance.cell.name == args.move]
    if not instances:
        sys.exit(f"{args.in_gds}: no instance of {args.move}")
    instance = min(instances, key=lambda item: (item.trans.disp.y, item.trans.disp.x))
    before = instance.dtrans.disp
    instance.transform(db.DTrans(SITE_UM, 0))
    print(f"moved {args.move} at {before.x:.3f},{before.y:.3f} um by {SITE_UM} um")

# A square where the layer has nothing within a square's width, on the
# die's diagonal, so that the XOR cannot lose it under other shapes.
if args.add:
    layer, datatype = (int(field) for field in args.add.split("/"))
    index = layout.layer(layer, datatype)
    die = top.dbbox()
    for step in range(1, 200):
        x = die.left + die.width() * step / 200
        y = die.bottom + die.height() * step / 200
        square = db.DBox(x, y, x + SQUARE_UM, y + SQUARE_UM)
        if top.begin_shapes_rec_touching(index, square.enlarged(SQUARE_UM, SQUARE_UM)).at_end():
            break
    else:
        sys.exit(f"{args.in_gds}: no free place on {args.add}")
    top.shapes(index).insert(square)
    print(f"added a {SQUARE_UM} um square on {args.add} at {x:.3f},{y:.3f} um")

layout.write(args.out_gds)
