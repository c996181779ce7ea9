#!/usr/bin/env python3
# Layer XOR of two GDS files of one block, which must agree below M1
# usage: gds_xor.py A.gds B.gds LAYER_PROPERTIES [--top CELL] [--threads N] [--tile UM] [--flat] [--out DIFF.gds]

import argparse
import collections
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

STACK_NAME = re.compile(r"^[MV]([1-9][0-9]*)$")
SOURCE = re.compile(r"^(\d+)/(\d+)")


class ReadError(Exception):
    pass


# Layer names from the kit's layer properties. Metals and vias from M1 and
# V1 upwards form the interconnect, with every datatype. All other layers,
# and any layer that the file does not name, must be equal.
def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReadError(f"{path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        source = SOURCE.match(properties.findtext("source", ""))
        words = properties.findtext("name", "").split()
        if source and len(words) >= 4:
            names[(int(source.group(1)), int(source.group(2)))] = words[3]
    if "M1" not in names.values():
        raise ReadError(f"{path}: no layer named M1")
    return names


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise ReadError(f"{path}: no cell {top_name}")
    return layout, top


def instance_key(layout, array):
    return layout.cell(array.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b), array.na, array.nb


# Whatever one file has and the other lacks, from a structural compare:
# instances and shapes of the top cell, and every instance of a cell whose
# contents differ. The shapes that both files share cancel in the XOR, so
# the XOR is exact when it is taken only where these residues lie.
def residues(a_layout, a_top, b_layout, b_top):
    a_rest = a_layout.create_cell(a_layout.unique_cell_name("xor_residue"))
    b_rest = b_layout.create_cell(b_layout.unique_cell_name("xor_residue"))
    changed = set()
    inserted = {id(a_rest): collections.Counter(), id(b_rest): collections.Counter()}
    state = {"top": False, "a": -1, "b": -1}

    def begin_cell(a_cell, b_cell):
        state["top"] = a_cell.cell_index() == a_top.cell_index()
        state["name"] = a_cell.name

    def begin_layer(info, a_index, b_index):
        state["a"], state["b"] = a_index, b_index

    def instance(rest, layout):
        def insert(array, property_id):
            if state["top"]:
                rest.insert(array)
                inserted[id(rest)][instance_key(layout, array)] += 1
            else:
                changed.add(state["name"])
        return insert

    def shape(rest, side):
        def insert(item, property_id):
            if state["top"]:
                rest.shapes(state[side]).insert(item)
            else:
                changed.add(state["name"])
        return insert

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    diff.on_instance_in_a_only = instance(a_rest, a_layout)
    diff.on_instance_in_b_only = instance(b_rest, b_layout)
    for kind in ("box", "polygon", "path", "text"):
        setattr(diff, f"on_{kind}_in_a_only", shape(a_rest, "a"))
        setattr(diff, f"on_{kind}_in_b_only", shape(b_rest, "b"))
    # Silent would also silence the events.
    same = diff.compare(a_top, b_top, db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties
                        | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
    found = changed or not (a_rest.is_empty() and b_rest.is_empty())
    if same == bool(found):
        raise RuntimeError("the structural compare and its events disagree")

    # a changed cell below another one changes that one too
    for layout, top, rest in ((a_layout, a_top, a_rest), (b_layout, b_top, b_rest)):
        names = set()
        pending = [layout.cell(name) for name in changed if layout.cell(name)]
        while pending:
            cell = pending.pop()
            if cell.cell_index() != top.cell_index() and cell.name not in names:
                names.add(cell.name)
                pending.extend(layout.cell(index) for index in cell.each_parent_cell())
        if names:
            done = inserted[id(rest)]
            for instance in top.each_inst():
                if instance.cell.name in names:
                    key = instance_key(layout, instance.cell_inst)
                    if done[key]:
                        done[key] -= 1
                    else:
                        rest.insert(instance.cell_inst)
    return a_rest, b_rest, sorted(changed)


def flat_xor(a_layout, a_top, a_index, b_layout, b_top, b_index, threads, tile):
    tiles = db.TilingProcessor()
    tiles.dbu = a_layout.dbu
    tiles.tile_size(tile, tile)
    tiles.threads = threads
    tiles.input("a", a_layout, a_top.cell_index(), a_index)
    tiles.input("b", b_layout, b_top.cell_index(), b_index)
    difference = db.Region()
    tiles.output("x", difference)
    tiles.queue("_output(x, a ^ b)")
    tiles.execute("layer XOR")
    return difference.merged()


def shape_count(cell, index):
    count = 0
    shapes = cell.begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.SRegions
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def near(layout, top, index, area):
    return db.Region(db.RecursiveShapeIterator(layout, top, index, area, False))


def text_keys(iterator):
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(iterator).each())


parser = argparse.ArgumentParser()
parser.add_argument("a_gds")
parser.add_argument("b_gds")
parser.add_argument("layer_properties")
parser.add_argument("--top", default="wfq_slice")
parser.add_argument("--threads", type=int, default=2)
parser.add_argument("--tile", type=float, default=20.0)
parser.add_argument("--flat", action="store_true")
parser.add_argument("--out")
args = parser.parse_args()
start = time.time()

try:
    names = layer_names(args.layer_properties)
    a_layout, a_top = read(args.a_gds, args.top)
    b_layout, b_top = read(args.b_gds, args.top)
except ReadError as error:
    print(f"FAIL cannot read {error}")
    sys.exit(2)
if abs(a_layout.dbu - b_layout.dbu) > 1e-12:
    print(f"FAIL database units differ: {a_layout.dbu} and {b_layout.dbu}")
    sys.exit(2)
m1 = min(key for key, name in names.items() if name == "M1")
interconnect = sorted({name for name in names.values() if STACK_NAME.match(name)},
                      key=lambda name: (name[0], int(name[1:])))
print(f"M1 is layer {m1[0]}; below M1 is every layer but {' '.join(interconnect)}, in any datatype")

# both files on one list of layers, an empty one where a file has none
infos = sorted({(info.layer, info.datatype)
                for layout in (a_layout, b_layout)
                for info in (layout.get_info(index) for index in layout.layer_indexes())})
layers = []
for layer, datatype in infos:
    name = names.get((layer, datatype), "unnamed")
    layers.append((layer, datatype, name, bool(STACK_NAME.match(name)),
                   a_layout.layer(layer, datatype), b_layout.layer(layer, datatype)))
base = [entry for entry in layers if not entry[3]]
if not any(db.Region(a_top.begin_shapes_rec(entry[4])).count() for entry in base):
    print(f"FAIL {args.a_gds} has no shape below M1")
    sys.exit(2)

# Counted while the top is the only top cell: the count of a layer takes
# every instance of a cell in the layout, under any top.
counts = {(layer, datatype): (db.Region(a_top.begin_shapes_rec(a_index)).count(),
                              db.Region(b_top.begin_shapes_rec(b_index)).count())
          for layer, datatype, name, stack, a_index, b_index in layers}

if not args.flat:
    try:
        a_rest, b_rest, changed = residues(a_layout, a_top, b_layout, b_top)
        print(f"cells whose contents differ: {' '.join(changed) or 'none'}")
    except RuntimeError as error:
        print(f"{error}, so every layer is taken flat")
        args.flat = True

# one row a layer
print(f"{'layer':<8} {'name':<9} {'group':<8} {'A shapes':>10} {'B shapes':>10} "
      f"{'XOR polygons':>12} {'XOR area um2':>12} {'XOR texts':>9}")
failed = []
output = db.Layout() if args.out else None
if output is not None:
    output.dbu = a_layout.dbu
    output_top = output.create_cell(args.top)
for layer, datatype, name, stack, a_index, b_index in layers:
    a_count, b_count = counts[(layer, datatype)]

    # The shared part must hold as many shapes in both files, or the
    # structural compare has missed something, and the layer is taken flat.
    flat = args.flat
    if not flat:
        a_extra = db.Region(a_rest.begin_shapes_rec(a_index))
        b_extra = db.Region(b_rest.begin_shapes_rec(b_index))
        flat = a_count - shape_count(a_rest, a_index) != b_count - shape_count(b_rest, b_index)
    if flat:
        difference = flat_xor(a_layout, a_top, a_index, b_layout, b_top, b_index, args.threads, args.tile)
        texts = (text_keys(a_top.begin_shapes_rec(a_index)), text_keys(b_top.begin_shapes_rec(b_index)))
    else:
        candidate = a_extra ^ b_extra
        difference = db.Region()
        if not candidate.is_empty():
            area = candidate.extents()
            difference = ((near(a_layout, a_top, a_index, area) ^ near(b_layout, b_top, b_index, area))
                          & candidate).merged()
        texts = (text_keys(a_rest.begin_shapes_rec(a_index)), text_keys(b_rest.begin_shapes_rec(b_index)))

    text_count = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    area_um2 = difference.area() * a_layout.dbu ** 2
    group = "M1 up" if stack else "below M1"
    print(f"{layer:>3}/{datatype:<4} {name:<9} {group:<8} {a_count:>10} {b_count:>10} "
          f"{difference.count():>12} {area_um2:>12.4f} {text_count:>9}{'  flat' if flat and not args.flat else ''}")
    if not stack and (difference.count() or text_count):
        failed.append(f"{layer}/{datatype} {name}")
    if output is not None and difference.count():
        output_top.shapes(output.layer(layer, datatype)).insert(difference)

if output is not None:
    output.write(args.out)
peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
print(f"{len(layers)} layers, {len(base)} below M1, in {time.time() - start:.0f} s, "
      f"peak memory {peak_mb:.0f} MB")
if failed:
    print(f"FAIL {len(failed)} layers below M1 differ: {', '.join(failed)}")
    sys.exit(1)
print("PASS no difference below M1")
