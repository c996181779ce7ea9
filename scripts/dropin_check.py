#!/usr/bin/env python3
# Abstract and timing models of a revision against the reference revision's
# usage: dropin_check.py REFERENCE_DIR CANDIDATE_DIR --tech-lef TECH.lef --tracks make_tracks.tcl

import argparse
import bisect
import collections
import itertools
import math
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
INSERTION_LIMIT_PS = 10.0
PORT_ARC_LIMIT_PS = 10.0
CLOCK_CAPACITANCE_LIMIT_FF = 0.5
CLOCK_PIN = "clk"
SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")
RESERVED_LAYER = "M7"
LISTED = 10


class ReadError(Exception):
    pass


failures = 0


def result(item, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures += 1


# Every item runs on its own, so that one which cannot be read fails and the
# others still report.
def item(name, check):
    notes = []
    try:
        ok, detail, *notes = check()
    except ReadError as error:
        ok, detail = False, f"not checked, {error}"
    except Exception as error:
        ok, detail = False, f"not checked, {type(error).__name__}: {error}"
    result(name, ok, detail)
    for line in notes[0] if notes else []:
        print(f"  {line}")


def first(problems, count=5):
    more = f"; {len(problems) - count} more" if len(problems) > count else ""
    return f"{len(problems)} problem{'s' if len(problems) > 1 else ''}: " + "; ".join(problems[:count]) + more


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise ReadError(f"{path} cannot be read ({error.strerror})")
    except UnicodeDecodeError as error:
        raise ReadError(f"{path} is not text ({error})")


# LEF abstract

LEF_STATEMENTS = [
    ("top", r"VERSION \S+ ;", None),
    ("top", r'BUSBITCHARS "\S+" ;', None),
    ("top", r'DIVIDERCHAR "\S+" ;', None),
    ("top", r"UNITS", "units"),
    ("units", r"DATABASE MICRONS (\d+) ;", "dbu"),
    ("units", r"END UNITS", "top"),
    ("top", r"MACRO (\S+)", "macro"),
    ("top", r"END LIBRARY", "end"),
    ("macro", r"FOREIGN (\S+)((?: \S+)*) ;", "foreign"),
    ("macro", r"CLASS (.+) ;", "class"),
    ("macro", r"SIZE (\S+) BY (\S+) ;", "size"),
    ("macro", r"ORIGIN (\S+) (\S+) ;", "origin"),
    ("macro", r"SITE (\S+) ;", "site"),
    ("macro", r"SYMMETRY ((?:X|Y|R90| )+) ;", "symmetry"),
    ("macro", r"PIN (\S+)", "pin"),
    ("macro", r"OBS", "obstruction"),
    ("macro", r"END (\S+)", "end macro"),
    ("pin", r"DIRECTION (\S+) ;", "direction"),
    ("pin", r"USE (\S+) ;", "use"),
    ("pin", r"SHAPE (\S+) ;", "shape"),
    ("pin", r"PORT", "port"),
    ("pin", r"END (\S+)", "end pin"),
    ("port", r"LAYER (\S+) ;", "layer"),
    ("port", r"RECT (\S+) (\S+) (\S+) (\S+) ;", "rect"),
    ("port", r"END", "pin"),
    ("obstruction", r"LAYER (\S+) ;", "layer"),
    ("obstruction", r"RECT (\S+) (\S+) (\S+) (\S+) ;", "rect"),
    ("obstruction", r"END", "macro"),
]


def read_lef(path):
    text = read_text(path)
    lef = {"dbu": None, "macro": None, "foreign": None, "class": None, "size": None,
           "origin": None, "site": None, "symmetry": None, "pins": {}, "obstructions": [],
           "lines": text.count("\n")}
    context = "top"
    layer = None
    pin = None
    unread = []

    def units(value, number):
        if lef["dbu"] is None:
            raise ReadError(f"{path} line {number}: a coordinate before DATABASE MICRONS")
        scaled = float(value) * lef["dbu"]
        if abs(scaled - round(scaled)) > 1e-6:
            raise ReadError(f"{path} line {number}: {value} is off the {lef['dbu']} per um grid")
        return round(scaled)

    for number, raw in enumerate(text.split("\n"), 1):
        line = " ".join(raw.split("#", 1)[0].split())
        if not line:
            continue
        for state, pattern, action in LEF_STATEMENTS:
            if state != context:
                continue
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            unread.append(f"line {number}: {line}")
            continue
        values = match.groups()
        if action == "dbu":
            lef["dbu"] = int(values[0])
        elif action == "macro" and state == "top":
            if lef["macro"] is not None:
                unread.append(f"line {number}: a second macro {values[0]}")
            lef["macro"] = values[0]
        elif action in ("foreign", "class", "site", "symmetry"):
            lef[action] = " ".join(" ".join(values).split())
        elif action == "size":
            lef["size"] = tuple(units(value, number) for value in values)
        elif action == "origin":
            lef["origin"] = tuple(units(value, number) for value in values)
        elif action == "pin" and state == "macro":
            pin = values[0]
            if pin in lef["pins"]:
                unread.append(f"line {number}: pin {pin} a second time")
            lef["pins"][pin] = {"direction": None, "use": None, "shape": None, "shapes": []}
        elif action in ("direction", "use", "shape"):
            lef["pins"][pin][action] = values[0]
        elif action == "layer":
            layer = values[0]
        elif action == "rect":
            if layer is None:
                unread.append(f"line {number}: a rectangle before any layer")
                continue
            left, bottom, right, top = (units(value, number) for value in values)
            shape = (layer, min(left, right), min(bottom, top), max(left, right), max(bottom, top))
            if context == "port":
                lef["pins"][pin]["shapes"].append(shape)
            else:
                lef["obstructions"].append(shape)
        elif action == "end pin" and values[0] != pin:
            unread.append(f"line {number}: END {values[0]} closes pin {pin}")
        elif action == "end macro" and values[0] != lef["macro"]:
            unread.append(f"line {number}: END {values[0]} closes macro {lef['macro']}")

        if action in ("units", "top", "macro", "pin", "port", "obstruction", "end"):
            context = action
        elif action == "end pin":
            context = "macro"
        elif action == "end macro":
            context = "top"
        if action in ("port", "obstruction"):
            layer = None
    if context != "end":
        unread.append("no END LIBRARY")
    if lef["macro"] is None or lef["size"] is None:
        unread.append("no macro with a size")
    if unread:
        raise ReadError(f"{path} has {len(unread)} statements not understood, first: " + "; ".join(unread[:3]))
    return lef


# Layer types, and width and spacing of the reserved layer, from the kit's
# technology LEF; the track grid from the kit's track definition.
def read_tech(tech_path, tracks_path):
    types = {}
    rules = {}
    name = None
    for line in read_text(tech_path).split("\n"):
        words = line.split("#", 1)[0].split()
        if len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            rules.setdefault(name, {})
        elif name and words[:1] == ["END"] and words[1:] == [name]:
            name = None
        elif name and len(words) == 3 and words[0] in ("TYPE", "WIDTH", "SPACING") and words[2] == ";":
            rules[name].setdefault(words[0], words[1])
    for name, rule in rules.items():
        if "TYPE" in rule:
            types[name] = rule["TYPE"]
    layer = rules.get(RESERVED_LAYER, {})
    if "WIDTH" not in layer or "SPACING" not in layer:
        raise ReadError(f"{tech_path} gives no width and spacing for {RESERVED_LAYER}")

    grid = None
    for line in read_text(tracks_path).split("\n"):
        words = line.split()
        if words[:2] == ["make_tracks", RESERVED_LAYER]:
            options = dict(zip(words[2::2], words[3::2]))
            if "-x_offset" in options and "-x_pitch" in options:
                grid = (float(options["-x_offset"]), float(options["-x_pitch"]))
    if grid is None:
        raise ReadError(f"{tracks_path} gives no vertical tracks for {RESERVED_LAYER}")
    return {"types": types, "width": float(layer["WIDTH"]), "spacing": float(layer["SPACING"]),
            "offset": grid[0], "pitch": grid[1]}


# Liberty timing model

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+|\s+', re.S)

TABLE = {"index_1", "index_2", "values"}
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
LIBERTY_GROUPS = {
    "root": {"library"},
    "library": {"lu_table_template", "type", "cell"},
    "cell": {"pin", "bus"},
    "bus": {"pin"},
    "pin": {"timing"},
    "timing": set(TABLES),
}
LIBERTY_ATTRIBUTES = {
    "root": set(),
    "library": {"comment", "delay_model", "simulation", "capacitive_load_unit", "leakage_power_unit",
                "current_unit", "pulling_resistance_unit", "time_unit", "voltage_unit", "library_features",
                "input_threshold_pct_rise", "input_threshold_pct_fall", "output_threshold_pct_rise",
                "output_threshold_pct_fall", "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall",
                "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall", "slew_derate_from_library",
                "nom_process", "nom_temperature", "nom_voltage"},
    "lu_table_template": {"variable_1", "variable_2", "index_1", "index_2"},
    "type": {"base_type", "data_type", "bit_width", "bit_from", "bit_to", "downto"},
    "cell": {"area", "is_macro_cell"},
    "bus": {"bus_type", "direction", "capacitance"},
    "pin": {"direction", "capacitance", "clock"},
    "timing": {"related_pin", "timing_type", "timing_sense"},
    "table": TABLE,
}


class Group:
    def __init__(self, name, arguments, line):
        self.name = name
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def liberty_tokens(path, text):
    tokens = []
    line = 1
    at = 0
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            raise ReadError(f"{path} line {line}: cannot read {text[at:at + 20]!r}")
        token = match.group()
        if not token.isspace() and not token.startswith(("/*", "//")) and token != "\\\n":
            tokens.append((token, line))
        line += token.count("\n")
        at = match.end()
    return tokens


def read_liberty(path):
    text = read_text(path)
    tokens = liberty_tokens(path, text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take(expected=None):
        nonlocal position
        token, line = peek()
        if token is None:
            raise ReadError(f"{path}: the file ends inside a statement")
        if expected is not None and token != expected:
            raise ReadError(f"{path} line {line}: {expected!r} expected, {token!r} found")
        position += 1
        return token, line

    def word(token):
        return token[1:-1] if token.startswith('"') else token

    def arguments():
        take("(")
        values = []
        while peek()[0] != ")":
            token, _ = take()
            if token != ",":
                values.append(word(token))
        take(")")
        return values

    def attribute(group, kind, name, line, value):
        if name not in LIBERTY_ATTRIBUTES[kind]:
            raise ReadError(f"{path} line {line}: unknown statement {name} in {group.name}")
        if name in group.attributes:
            raise ReadError(f"{path} line {line}: {name} a second time in {group.name}")
        group.attributes[name] = value

    # A simple attribute ends at its semicolon, or at the end of its line:
    # the writer leaves the semicolon off the cell's area.
    def statements(group, kind):
        while True:
            token, line = peek()
            if token is None or token == "}":
                return
            name, line = take()
            if peek()[0] == ":":
                take(":")
                value, value_line = take()
                while peek()[0] not in (";", None) and peek()[1] == value_line:
                    value += " " + take()[0]
                if peek()[0] == ";":
                    take(";")
                attribute(group, kind, name, line, word(value))
                continue
            values = arguments()
            if peek()[0] == "{":
                take("{")
                known = LIBERTY_GROUPS.get(kind, set())
                if name not in known:
                    raise ReadError(f"{path} line {line}: unknown group {name} in {group.name}")
                child = Group(name, values, line)
                statements(child, "table" if name in TABLES else name)
                take("}")
                group.groups.append(child)
            else:
                if peek()[0] == ";":
                    take(";")
                attribute(group, kind, name, line, values)

    root = Group("root", [], 0)
    statements(root, "root")
    if peek()[0] is not None:
        raise ReadError(f"{path} line {peek()[1]}: an unmatched closing brace")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ReadError(f"{path} holds {len(libraries)} libraries, not one")
    library = libraries[0]
    cells = library.children("cell")
    if len(cells) != 1:
        raise ReadError(f"{path} holds {len(cells)} cells, not one")
    return {"library": library, "cell": cells[0], "lines": text.count("\n")}


def number(text, what):
    try:
        return float(text)
    except (TypeError, ValueError):
        raise ReadError(f"{what} is {text!r}, not a number")


def numbers(group, what):
    values = group.attribute("values")
    if not values:
        raise ReadError(f"{what} has no values")
    return [number(value, what) for text in values for value in text.replace(",", " ").split()]


def liberty_pins(model):
    """Pin name to (direction, clock, bus, group)."""
    pins = {}
    buses = {}
    types = {group.arguments[0]: group for group in model["library"].children("type")}

    def add(group, bus_direction, bus):
        name = group.arguments[0]
        if name in pins:
            raise ReadError(f"pin {name} a second time")
        pins[name] = (group.attribute("direction", bus_direction), group.attribute("clock", "false"), bus, group)

    for group in model["cell"].children("pin"):
        add(group, None, None)
    for bus in model["cell"].children("bus"):
        name = bus.arguments[0]
        kind = types.get(bus.attribute("bus_type"))
        if kind is None:
            raise ReadError(f"bus {name} has no type {bus.attribute('bus_type')}")
        width = (kind.attribute("bit_width"), kind.attribute("bit_from"), kind.attribute("bit_to"))
        members = bus.children("pin")
        buses[name] = width + (len(members),)
        for group in members:
            add(group, bus.attribute("direction"), name)
    return pins, buses


def insertion(model, kind, table, corner):
    pins, _ = liberty_pins(model)
    if CLOCK_PIN not in pins:
        raise ReadError(f"no pin {CLOCK_PIN} at {corner}")
    arcs = [group for group in pins[CLOCK_PIN][3].children("timing") if group.attribute("timing_type") == kind]
    if len(arcs) != 1:
        raise ReadError(f"{len(arcs)} {kind} groups on {CLOCK_PIN} at {corner}, not one")
    tables = arcs[0].children(table)
    if len(tables) != 1:
        raise ReadError(f"no {table} in {kind} on {CLOCK_PIN} at {corner}")
    values = numbers(tables[0], f"{kind} {table} at {corner}")
    if len(values) != 1:
        raise ReadError(f"{kind} {table} at {corner} has {len(values)} values, not one")
    return values[0]


def arcs(model):
    """(pin, related pin, timing type, sense, table) to (index, values), the
    clock pin's insertion left out."""
    found = {}
    pins, _ = liberty_pins(model)
    for name, (_, _, _, group) in pins.items():
        for timing in group.children("timing"):
            kind = timing.attribute("timing_type")
            if name == CLOCK_PIN and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in timing.groups:
                key = (name, timing.attribute("related_pin"), kind, timing.attribute("timing_sense"), table.name)
                index = table.attribute("index_1")
                index = [number(value, str(key)) for text in index for value in text.replace(",", " ").split()] if index else []
                while key in found:
                    key = key[:-1] + (key[-1] + "'",)
                found[key] = (index, numbers(table, str(key)))
    return found


# Port arcs

JUDGED_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
VARIABLE_NAMES = {
    "total_output_net_capacitance": "load",
    "input_net_transition": "input slew",
    "related_pin_transition": "clock slew",
    "constrained_pin_transition": "data slew",
}
UNIT_SCALES = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6, "ff": 1.0, "pf": 1000.0}


def unit_scale(text, kinds, what):
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-zA-Z]+)\s*", text or "")
    if not match or match.group(2).lower() not in kinds:
        raise ReadError(f"{what} is {text!r}, not a unit this check knows")
    return number(match.group(1), what) * UNIT_SCALES[match.group(2).lower()]


def variable_scale(variable, picoseconds, femtofarads):
    if "capacitance" in variable:
        return femtofarads
    if "transition" in variable:
        return picoseconds
    raise ReadError(f"table variable {variable!r} is neither a capacitance nor a transition")


def port_arcs(model, corner):
    """(pin, related pin, timing type, table) to its sense, axes and values,
    for every delay and constraint table of the ports, in ps and fF."""
    library = model["library"]
    picoseconds = unit_scale(library.attribute("time_unit"), ("fs", "ps", "ns", "us"), f"time_unit at {corner}")
    load = library.attribute("capacitive_load_unit")
    femtofarads = unit_scale("".join(load) if isinstance(load, list) else load, ("ff", "pf"),
                             f"capacitive_load_unit at {corner}")
    templates = {group.arguments[0]: group for group in library.children("lu_table_template") if group.arguments}
    found = {}
    pins, _ = liberty_pins(model)
    for name, (_, _, _, group) in pins.items():
        for timing in group.children("timing"):
            kind = timing.attribute("timing_type")
            if name == CLOCK_PIN and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in timing.groups:
                if table.name not in JUDGED_TABLES:
                    continue
                key = (name, timing.attribute("related_pin"), kind, table.name)
                what = f"{name} from {key[1]} {kind} {table.name} at {corner}"
                if key in found:
                    raise ReadError(f"{what} a second time")
                template = table.arguments[0] if table.arguments else None
                axes = []
                if template != "scalar":
                    if template not in templates:
                        raise ReadError(f"{what} uses the unknown template {template}")
                    for dimension in ("1", "2"):
                        variable = templates[template].attribute(f"variable_{dimension}")
                        index = table.attribute(f"index_{dimension}") or templates[template].attribute(f"index_{dimension}")
                        if variable is None and index is None:
                            continue
                        if variable is None or not index:
                            raise ReadError(f"{what} has index_{dimension} without its variable, or the reverse")
                        scale = variable_scale(variable, picoseconds, femtofarads)
                        points = [number(value, what) * scale for text in index for value in text.replace(",", " ").split()]
                        if any(b <= a for a, b in zip(points, points[1:])):
                            raise ReadError(f"{what} index_{dimension} does not rise")
                        axes.append((variable, points))
                values = [value * picoseconds for value in numbers(table, what)]
                if len(values) != math.prod(len(points) for _, points in axes):
                    raise ReadError(f"{what} has {len(values)} values for an index of "
                                    f"{' by '.join(str(len(points)) for _, points in axes) or 'one point'}")
                if not all(math.isfinite(value) for value in values):
                    raise ReadError(f"{what} has a value that is not finite")
                found[key] = {"sense": timing.attribute("timing_sense"), "axes": axes, "values": values}
    return found


# Linear along each axis in turn, which is bilinear on a two-dimensional
# table; beyond the end points the end segment is extended.
def evaluate(table, point):
    axes, values = table["axes"], table["values"]

    def along(dimension, offset):
        if dimension == len(axes):
            return values[offset]
        variable, points = axes[dimension]
        stride = math.prod(len(later) for _, later in axes[dimension + 1:])
        if len(points) == 1:
            return along(dimension + 1, offset)
        at = min(max(bisect.bisect_right(points, point[variable]) - 1, 0), len(points) - 2)
        low, high = along(dimension + 1, offset + at * stride), along(dimension + 1, offset + (at + 1) * stride)
        return low + (high - low) * (point[variable] - points[at]) / (points[at + 1] - points[at])

    return along(0, 0)


# The reference's index points, and the candidate's along a variable that
# only the candidate's table has.
def operating_points(theirs, ours):
    axes = dict(theirs["axes"])
    for variable, points in ours["axes"]:
        axes.setdefault(variable, points)
    names = sorted(axes)
    return [dict(zip(names, values)) for values in itertools.product(*(axes[name] for name in names))]


def point_text(point, table):
    parts = []
    for variable, value in sorted(point.items()):
        unit = "fF" if "capacitance" in variable else "ps"
        parts.append(f"{value:g} {unit} {VARIABLE_NAMES.get(variable, variable)}")
    outside = any(point[variable] < points[0] or point[variable] > points[-1] for variable, points in table["axes"])
    return (" at " + ", ".join(parts) + (", extrapolated" if outside else "")) if parts else ""


# The check

def compare_views(reference_dir, candidate_dir, tech_lef, tracks):
    cache = {}

    def loaded(key, reader, *paths):
        if key not in cache:
            try:
                cache[key] = reader(*paths)
            except ReadError as error:
                cache[key] = error
        if isinstance(cache[key], ReadError):
            raise cache[key]
        return cache[key]

    def lef(side):
        folder = reference_dir if side == "reference" else candidate_dir
        return loaded(("lef", side), read_lef, os.path.join(folder, "wfq_slice.lef"))

    def liberty(side, corner):
        folder = reference_dir if side == "reference" else candidate_dir
        return loaded(("lib", side, corner), read_liberty, os.path.join(folder, f"wfq_slice_{corner}.lib"))

    def tech():
        return loaded("tech", read_tech, tech_lef, tracks)

    def um(value, dbu):
        return f"{value / dbu:.3f}"

    def rect(shape, dbu):
        return f"{shape[0]} ({' '.join(um(value, dbu) for value in shape[1:])})"

    # files
    def files_lef():
        reference, candidate = lef("reference"), lef("candidate")
        return True, (f"{reference_dir}/wfq_slice.lef with {len(reference['pins'])} pins and "
                      f"{len(reference['obstructions'])} obstruction shapes, {candidate_dir}/wfq_slice.lef with "
                      f"{len(candidate['pins'])} pins and {len(candidate['obstructions'])} obstruction shapes")

    item("LEF files", files_lef)

    def macro():
        reference, candidate = lef("reference"), lef("candidate")
        dbu = reference["dbu"]

        def stated(view):
            width, height = view["size"]
            origin = view["origin"] or (0, 0)
            return collections.OrderedDict([
                ("units", f"{view['dbu']} per um"),
                ("name", view["macro"]),
                ("size", f"{um(width, view['dbu'])} by {um(height, view['dbu'])} um"),
                ("class", view["class"] or "none"),
                ("origin", f"{um(origin[0], view['dbu'])} {um(origin[1], view['dbu'])}"),
                ("foreign", view["foreign"] or "none"),
                ("site", view["site"] or "none"),
                ("symmetry", view["symmetry"] or "none"),
            ])

        ours, theirs = stated(candidate), stated(reference)
        problems = [f"{key} {ours[key]} against {theirs[key]}" for key in ours if ours[key] != theirs[key]]
        if candidate["dbu"] != dbu:
            problems.append("coordinates cannot be compared in different units")
        if problems:
            return False, first(problems)
        return True, ", ".join(f"{key} {value}" for key, value in ours.items()) + ", as the reference"

    item("LEF macro", macro)

    def pin_problems(names, reference, candidate):
        problems = []
        dbu = reference["dbu"]
        shapes = 0
        for name in sorted(names):
            if name not in candidate["pins"]:
                problems.append(f"{name} is missing")
                continue
            if name not in reference["pins"]:
                problems.append(f"{name} is not a pin of the reference")
                continue
            ours, theirs = candidate["pins"][name], reference["pins"][name]
            for key in ("direction", "use", "shape"):
                if ours[key] != theirs[key]:
                    problems.append(f"{name} {key} {ours[key]} against {theirs[key]}")
            extra = collections.Counter(ours["shapes"]) - collections.Counter(theirs["shapes"])
            missing = collections.Counter(theirs["shapes"]) - collections.Counter(ours["shapes"])
            if extra or missing:
                problems.append(f"{name} has {', '.join(rect(shape, dbu) for shape in sorted(extra.elements())) or 'nothing'}"
                                f" where the reference has {', '.join(rect(shape, dbu) for shape in sorted(missing.elements())) or 'nothing'}")
            shapes += len(ours["shapes"])
        return problems, shapes

    def supply(view):
        return {name for name, pin in view["pins"].items() if pin["use"] in ("POWER", "GROUND") or name in SUPPLIES}

    def pins():
        reference, candidate = lef("reference"), lef("candidate")
        if candidate["dbu"] != reference["dbu"]:
            raise ReadError("the two abstracts have different database units")
        names = (set(reference["pins"]) | set(candidate["pins"])) - supply(reference) - supply(candidate)
        problems, shapes = pin_problems(names, reference, candidate)
        if problems:
            return False, first(problems)
        return True, f"{len(names)} signal pins with {shapes} shapes, each equal in name, direction, use, layer and rectangle"

    item("LEF pins", pins)

    def supplies():
        reference, candidate = lef("reference"), lef("candidate")
        if candidate["dbu"] != reference["dbu"]:
            raise ReadError("the two abstracts have different database units")
        names = supply(reference) | supply(candidate)
        problems, _ = pin_problems(names, reference, candidate)
        if names != set(SUPPLIES):
            problems.append(f"supply pins {' '.join(sorted(names))}, not {' '.join(SUPPLIES)}")
        counts = []
        for name in sorted(names & set(candidate["pins"])):
            layers = collections.Counter(shape[0] for shape in candidate["pins"][name]["shapes"])
            if not layers or set(layers) - set(SUPPLY_LAYERS):
                problems.append(f"{name} on {' '.join(sorted(layers)) or 'no layer'}, not on {' and '.join(SUPPLY_LAYERS)} alone")
            counts.append(f"{name} " + " and ".join(f"{layers[layer]} on {layer}" for layer in SUPPLY_LAYERS))
        if problems:
            return False, first(problems)
        return True, ", ".join(counts) + ", each strap equal to the reference's"

    item("LEF supply pins", supplies)

    def obstruction_layers():
        reference, candidate = lef("reference"), lef("candidate")
        types = tech()["types"]
        problems = []
        layers = {}
        for side, view in (("reference", reference), ("candidate", candidate)):
            found = {shape[0] for shape in view["obstructions"]}
            unknown = found - set(types)
            if unknown:
                problems.append(f"the {side} obstructs {' '.join(sorted(unknown))}, which the kit does not define")
            layers[side] = found
        routing = {side: {layer for layer in found if types.get(layer) in ("ROUTING", "CUT")} for side, found in layers.items()}
        other = {side: found - routing[side] for side, found in layers.items()}
        for layer in sorted(routing["candidate"] - routing["reference"]):
            problems.append(f"{layer} is obstructed and the reference leaves it open")
        for layer in sorted(routing["reference"] - routing["candidate"]):
            problems.append(f"{layer} is not obstructed and the reference obstructs it")
        detail = f"routing layers {' '.join(sorted(routing['candidate'])) or 'none'}"
        if other["candidate"] == other["reference"]:
            detail += f", other layers {' '.join(sorted(other['candidate'])) or 'none'}, as the reference"
        else:
            detail += (f", other layers {' '.join(sorted(other['candidate'])) or 'none'} against "
                       f"{' '.join(sorted(other['reference'])) or 'none'} (listed only, they are no routing layers)")
        if problems:
            return False, first(problems) + "; " + detail
        return True, detail

    item("LEF obstruction layers", obstruction_layers)

    # Every third track of the reserved layer, from the first, belongs to the
    # top level, as in the flow's reservation. A top-level wire on it needs
    # the layer's spacing to every shape of the abstract, so each track owns
    # the open strip of its wire widened by that spacing on both sides.
    def reservation():
        reference, candidate = lef("reference"), lef("candidate")
        rules = tech()
        dbu = reference["dbu"]
        if candidate["dbu"] != dbu:
            raise ReadError("the two abstracts have different database units")
        width, height = reference["size"]
        start = round(rules["offset"] * dbu)
        step = 3 * round(rules["pitch"] * dbu)
        reach = round((rules["width"] / 2 + rules["spacing"]) * dbu)
        tracks = list(range(start, width + 1, step))

        def reaching(view):
            """Track index to the parts of its strip that the view's shapes cover."""
            covered = collections.defaultdict(list)
            shapes = [shape for shape in view["obstructions"] if shape[0] == RESERVED_LAYER]
            for pin in view["pins"].values():
                shapes += [shape for shape in pin["shapes"] if shape[0] == RESERVED_LAYER]
            for _, left, bottom, right, top in shapes:
                low = max(0, (left - reach - start) // step)
                for index in range(low, len(tracks)):
                    x = tracks[index]
                    if x - reach >= right:
                        break
                    if left < x + reach and right > x - reach and bottom < height and top > 0:
                        covered[index].append((max(left, x - reach), max(bottom, 0), min(right, x + reach), min(top, height)))
            return covered, len(shapes)

        def area(rects):
            xs = sorted({value for box in rects for value in (box[0], box[2])})
            ys = sorted({value for box in rects for value in (box[1], box[3])})
            total = 0
            for x0, x1 in zip(xs, xs[1:]):
                for y0, y1 in zip(ys, ys[1:]):
                    if any(box[0] <= x0 and box[2] >= x1 and box[1] <= y0 and box[3] >= y1 for box in rects):
                        total += (x1 - x0) * (y1 - y0)
            return total

        theirs, their_shapes = reaching(reference)
        ours, our_shapes = reaching(candidate)
        beyond = []
        for index in sorted(ours):
            more = area(ours[index] + theirs.get(index, [])) - area(theirs.get(index, []))
            if more > 0:
                beyond.append((index, more))
        detail = (f"{len(tracks)} reserved tracks from {um(start, dbu)} um every {um(step, dbu)} um, open strips "
                  f"{um(2 * reach, dbu)} um wide; the reference's {their_shapes} {RESERVED_LAYER} shapes reach "
                  f"{len(theirs)} of them, the candidate's {our_shapes} reach {len(ours)}")
        if beyond:
            index, more = beyond[0]
            return False, (f"the candidate covers {len(beyond)} reserved track{'s' if len(beyond) > 1 else ''} more than the reference, the first at "
                           f"{um(tracks[index], dbu)} um by {more / dbu / dbu:.4f} um2; " + detail)
        return True, detail + ", none covered more than in the reference"

    item(f"LEF {RESERVED_LAYER} reservation", reservation)

    for corner in CORNERS:
        def files_liberty(corner=corner):
            reference, candidate = liberty("reference", corner), liberty("candidate", corner)
            return True, (f"{reference_dir}/wfq_slice_{corner}.lib ({reference['lines']} lines) and "
                          f"{candidate_dir}/wfq_slice_{corner}.lib ({candidate['lines']} lines)")

        item(f"{corner} Liberty files", files_liberty)

        def library(corner=corner):
            reference, candidate = liberty("reference", corner), liberty("candidate", corner)
            keys = ("time_unit", "capacitive_load_unit", "nom_process", "nom_voltage", "nom_temperature")

            def stated(model):
                values = {"library": model["library"].arguments[0], "cell": model["cell"].arguments[0]}
                for key in keys:
                    value = model["library"].attribute(key)
                    if value is None:
                        raise ReadError(f"no {key} in the {corner} library")
                    values[key] = " ".join(value) if isinstance(value, list) else value
                return values

            ours, theirs = stated(candidate), stated(reference)
            problems = [f"{key} {ours[key]} against {theirs[key]}" for key in ours if ours[key] != theirs[key]]
            if problems:
                return False, first(problems)
            return True, (f"library {ours['library']}, cell {ours['cell']}, time in {ours['time_unit']}, capacitance in "
                          f"{ours['capacitive_load_unit'].replace(' ', '')}, {ours['nom_voltage']} V, "
                          f"{ours['nom_temperature']} C, as the reference")

        item(f"{corner} library", library)

        # The model's area is the sum of the block's cell areas. The top level
        # places the block by the abstract's outline, so a new tree or new
        # gates move this figure without breaking the drop-in.
        def cell_area(corner=corner):
            ours = number(liberty("candidate", corner)["cell"].attribute("area"), f"area at {corner}")
            theirs = number(liberty("reference", corner)["cell"].attribute("area"), f"reference area at {corner}")
            difference = "equal" if ours == theirs else f"{ours - theirs:+.3f}, listed only"
            return True, f"{ours:.3f} um2 against {theirs:.3f} ({difference})"

        item(f"{corner} area", cell_area)

        def pins_liberty(corner=corner):
            reference, reference_buses = liberty_pins(liberty("reference", corner))
            candidate, candidate_buses = liberty_pins(liberty("candidate", corner))
            problems = []
            for name in sorted(set(reference) | set(candidate)):
                if name not in candidate:
                    problems.append(f"{name} is missing")
                elif name not in reference:
                    problems.append(f"{name} is not a pin of the reference")
                else:
                    for key, at in (("direction", 0), ("clock", 1), ("bus", 2)):
                        if candidate[name][at] != reference[name][at]:
                            problems.append(f"{name} {key} {candidate[name][at]} against {reference[name][at]}")
            for name in sorted(set(reference_buses) | set(candidate_buses)):
                if candidate_buses.get(name) != reference_buses.get(name):
                    problems.append(f"bus {name} width, range and pins {candidate_buses.get(name)} against {reference_buses.get(name)}")
            if problems:
                return False, first(problems)
            buses = " ".join(f"{name}[{bus[1]}:{bus[2]}]" for name, bus in sorted(candidate_buses.items()))
            return True, f"{len(candidate)} pins with their directions, buses {buses}, as the reference"

        item(f"{corner} pins", pins_liberty)

        def clock_capacitance(corner=corner):
            values = []
            for side in ("candidate", "reference"):
                pins, _ = liberty_pins(liberty(side, corner))
                if CLOCK_PIN not in pins:
                    raise ReadError(f"the {side} has no pin {CLOCK_PIN}")
                values.append(number(pins[CLOCK_PIN][3].attribute("capacitance"), f"{side} {CLOCK_PIN} capacitance"))
            ours, theirs = values
            ok = abs(ours - theirs) <= CLOCK_CAPACITANCE_LIMIT_FF
            return ok, f"{ours:.3f} fF against {theirs:.3f} ({ours - theirs:+.3f}, limit {CLOCK_CAPACITANCE_LIMIT_FF})"

        item(f"{corner} {CLOCK_PIN} capacitance", clock_capacitance)

        # The top level balances its tree against the rising edge's insertion,
        # since every register of the block takes that edge. The falling edge's
        # figures are listed beside it.
        def clock_insertion(corner=corner):
            figures = []
            ok = True
            for label, kind in (("early", "min_clock_tree_path"), ("late", "max_clock_tree_path")):
                ours = insertion(liberty("candidate", corner), kind, "cell_rise", corner)
                theirs = insertion(liberty("reference", corner), kind, "cell_rise", corner)
                ok = ok and abs(ours - theirs) <= INSERTION_LIMIT_PS
                figures.append(f"{label} {ours:.1f} ps against {theirs:.1f} ({ours - theirs:+.1f})")
            falling = []
            for label, kind in (("early", "min_clock_tree_path"), ("late", "max_clock_tree_path")):
                ours = insertion(liberty("candidate", corner), kind, "cell_fall", corner)
                theirs = insertion(liberty("reference", corner), kind, "cell_fall", corner)
                falling.append(f"{ours:.1f} against {theirs:.1f} ({ours - theirs:+.1f})")
            return ok, (", ".join(figures) + f", limit {INSERTION_LIMIT_PS:.0f} ps; falling edge early "
                        f"{falling[0]}, late {falling[1]}, listed only")

        item(f"{corner} insertion", clock_insertion)

        # The top level times the block through these arcs. A revision may
        # index its tables at other loads, so both tables are read at the
        # reference's index points and the largest difference is judged.
        # Transitions are listed with the other arcs below.
        def judged_port_arcs(corner=corner):
            ours = port_arcs(liberty("candidate", corner), corner)
            theirs = port_arcs(liberty("reference", corner), corner)

            def arc(key):
                pin, related, kind, table = key
                return f"{pin} from {related} {kind} {table}"

            missing = [f"{arc(key)} is missing" for key in sorted(set(theirs) - set(ours))]
            missing += [f"{arc(key)} is not in the reference" for key in sorted(set(ours) - set(theirs))]
            senses = [f"{arc(key)} {ours[key]['sense']} against {theirs[key]['sense']}"
                      for key in sorted(set(ours) & set(theirs)) if ours[key]["sense"] != theirs[key]["sense"]]
            judged = []
            for key in sorted(set(ours) & set(theirs)):
                worst = None
                for point in operating_points(theirs[key], ours[key]):
                    our_value, their_value = evaluate(ours[key], point), evaluate(theirs[key], point)
                    if worst is None or abs(our_value - their_value) > abs(worst[0] - worst[1]):
                        worst = (our_value, their_value, point)
                our_value, their_value, point = worst
                judged.append((abs(our_value - their_value), key,
                               f"{arc(key)}, {our_value:.1f} ps against {their_value:.1f} "
                               f"({our_value - their_value:+.1f}){point_text(point, ours[key])}"))
            if not judged and not missing:
                raise ReadError(f"neither model has a port arc at {corner}")
            judged.sort(key=lambda entry: (-entry[0], entry[1]))
            beyond = [text for difference, _, text in judged if difference > PORT_ARC_LIMIT_PS]
            detail = f"{len(judged)} arcs judged at the reference index points, limit {PORT_ARC_LIMIT_PS:.0f} ps"
            notes = [f"{corner} {text}" for text in (beyond + missing + senses)[:LISTED]]
            if not beyond and not missing and not senses:
                return True, detail + f", none beyond it; the largest {judged[0][2]}", notes
            detail += f", {len(beyond)} beyond it"
            if beyond:
                detail += "; the worst " + "; ".join(beyond[:3])
            if missing:
                detail += f"; {len(missing)} on one side only: " + "; ".join(missing[:3])
            if senses:
                detail += f"; {len(senses)} of another sense: " + "; ".join(senses[:3])
            return False, detail, notes

        item(f"{corner} port arcs", judged_port_arcs)

        # Every table, the judged delays and constraints among them, and the
        # other pins' capacitances are listed here, not judged.
        def other_arcs(corner=corner):
            ours, theirs = arcs(liberty("candidate", corner)), arcs(liberty("reference", corner))
            differences = []
            for key in sorted(set(ours) & set(theirs)):
                (our_index, our_values), (their_index, their_values) = ours[key], theirs[key]
                if our_index != their_index or len(our_values) != len(their_values):
                    differences.append((float("inf"), key, "table index differs"))
                    continue
                change = [a - b for a, b in zip(our_values, their_values)]
                largest = max(change, key=abs)
                if largest:
                    at = change.index(largest)
                    differences.append((abs(largest), key, f"{our_values[at]:.1f} ps against {their_values[at]:.1f} ({largest:+.1f})"))
            only_ours = sorted(set(ours) - set(theirs))
            only_theirs = sorted(set(theirs) - set(ours))

            ours_pins, _ = liberty_pins(liberty("candidate", corner))
            theirs_pins, _ = liberty_pins(liberty("reference", corner))
            capacitances = []
            for name in sorted(set(ours_pins) & set(theirs_pins) - {CLOCK_PIN}):
                a = number(ours_pins[name][3].attribute("capacitance"), f"{name} capacitance")
                b = number(theirs_pins[name][3].attribute("capacitance"), f"reference {name} capacitance")
                if a != b:
                    capacitances.append((abs(a - b), name, f"{a:.3f} fF against {b:.3f} ({a - b:+.3f})"))

            def arc(key):
                pin, related, kind, sense, table = key
                return f"{pin} from {related} {kind} {table}"

            differences.sort(key=lambda entry: -entry[0])
            capacitances.sort(key=lambda entry: -entry[0])
            notes = [f"{corner} {arc(key)}: {text}" for _, key, text in differences[:LISTED]]
            notes += [f"{corner} {arc(key)}: only in the candidate" for key in only_ours[:LISTED]]
            notes += [f"{corner} {arc(key)}: only in the reference" for key in only_theirs[:LISTED]]
            notes += [f"{corner} {name} capacitance: {text}" for _, name, text in capacitances[:LISTED]]
            shared = len(set(ours) & set(theirs))
            large = sum(1 for entry in differences if entry[0] >= 1.0)
            largest = f", the largest {arc(differences[0][1])}, {differences[0][2]}" if differences else ""
            return True, (f"listed only, {len(differences)} of {shared} tables differ, {large} by 1 ps or more{largest}; "
                          f"{len(only_ours)} tables only in the candidate, {len(only_theirs)} only in the reference; "
                          f"{len(capacitances)} other pin capacitances differ"), notes

        item(f"{corner} other arcs", other_arcs)


def main():
    parser = argparse.ArgumentParser(description="abstract and timing models of a candidate against a reference")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--tech-lef", help="the kit's technology LEF")
    parser.add_argument("--tracks", help="the kit's track definition")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "FLOW_HOME"), "platforms", "asap7")
    tech_lef = arguments.tech_lef or os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    tracks = arguments.tracks or os.path.join(platform, "openRoad", "make_tracks.tcl")

    print(f"reference {arguments.reference}, candidate {arguments.candidate}")
    compare_views(arguments.reference, arguments.candidate, tech_lef, tracks)
    if failures:
        print(f"dropin_check: {failures} items failed")
        return 1
    print("dropin_check: all items passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
