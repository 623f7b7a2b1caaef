#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.02
CAP_TOLERANCE_FF = 0.01
OPENING_UM = 0.5
DETAIL_LINES = 10
CORNERS = ("ss", "ff")
EDGES = ("west", "south", "east", "north")


class Unparsed(Exception):
    pass


class Results:
    def __init__(self):
        self.failed = 0
        self.run = 0

    def check(self, name, problems, detail):
        for problem in problems[:DETAIL_LINES]:
            print(f"FAIL {name}: {problem}")
        if len(problems) > DETAIL_LINES:
            print(f"FAIL {name}: and {len(problems) - DETAIL_LINES} more")
        print(f"{'FAIL' if problems else 'PASS'} {name}: {detail}")
        self.run += 1
        if problems:
            self.failed += 1


def um(value):
    return f"{value / 1000:.3f}"


# DEF
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def place_rect(rect, at, orient):
    corners = [ORIENTATIONS[orient](x, y) for x, y in ((rect[0], rect[1]), (rect[2], rect[3]))]
    xs = [x + at[0] for x, _ in corners]
    ys = [y + at[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path):
    """Design name, units, die and pins (direction, use, shapes in nm) of a DEF."""
    design = units = die = None
    pins = {}
    statement = []
    start = 0
    in_pins = ended = False
    count = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not in_pins:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise Unparsed(f"{path}:{number}: die area is not a rectangle")
                    die = tuple(values)
                elif line.startswith("PINS "):
                    in_pins = True
                    count = int(line.split()[1])
                continue
            if line.startswith("END PINS"):
                ended = True
                break
            if not statement:
                start = number
            statement += line.split()
            if statement and statement[-1] == ";":
                try:
                    name, pin = parse_def_pin(statement, f"{path}:{start}")
                except IndexError:
                    raise Unparsed(f"{path}:{start}: pin statement ends early")
                pins[name] = pin
                statement = []
    if design is None or units is None or die is None:
        raise Unparsed(f"{path}: no DESIGN, UNITS or DIEAREA line")
    if not ended or statement or len(pins) != count:
        raise Unparsed(f"{path}: no complete PINS section of {count} pins")
    scale = 1000 / units
    for pin in pins.values():
        pin["shapes"] = {(layer, tuple(round((v - die[i % 2]) * scale) for i, v in enumerate(rect)))
                         for layer, rect in pin["shapes"]}
    die = tuple(round(v * scale) for v in (0, 0, die[2] - die[0], die[3] - die[1]))
    return design, die, pins


def parse_def_pin(tokens, where):
    if tokens[0] != "-":
        raise Unparsed(f"{where}: pin statement does not start with '-'")
    name = tokens[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pending = []
    index = 2

    def number(at):
        try:
            return int(tokens[at])
        except (IndexError, ValueError):
            raise Unparsed(f"{where}: {name}: expected a number at '{' '.join(tokens[at - 2:at + 2])}'")

    while index < len(tokens) - 1:
        if tokens[index] != "+":
            raise Unparsed(f"{where}: {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword == "NET":
            index += 3
        elif keyword == "SPECIAL":
            index += 2
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index + 2]
            index += 3
        elif keyword == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif keyword == "PORT":
            if pending:
                raise Unparsed(f"{where}: {name}: port without placement")
            index += 2
        elif keyword == "LAYER":
            if tokens[index + 3] != "(" or tokens[index + 6] != ")" or tokens[index + 7] != "(" \
                    or tokens[index + 10] != ")":
                raise Unparsed(f"{where}: {name}: LAYER shape not understood")
            pending.append((tokens[index + 2], (number(index + 4), number(index + 5),
                                                 number(index + 8), number(index + 9))))
            index += 11
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                raise Unparsed(f"{where}: {name}: placement not understood")
            at = (number(index + 3), number(index + 4))
            pin["shapes"] += [(layer, place_rect(rect, at, tokens[index + 6])) for layer, rect in pending]
            pending = []
            index += 7
        else:
            raise Unparsed(f"{where}: {name}: '+ {keyword}' not understood")
    if pending or not pin["shapes"] or pin["direction"] is None:
        raise Unparsed(f"{where}: {name}: pin without placed shapes or direction")
    return name, pin


# LEF
def read_lef(path):
    """Macro name, size, pins and obstructions of a LEF abstract, in nm."""
    tokens = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            for token in line.split("#", 1)[0].split():
                tokens.append((token, number))
    units = None
    macro = None
    at = 0

    def take(count):
        nonlocal at
        if at + count > len(tokens):
            raise Unparsed(f"{path}: ends inside a statement")
        words = [token for token, _ in tokens[at:at + count]]
        at += count
        return words

    def statement():
        nonlocal at
        words = []
        while True:
            word, = take(1)
            if word == ";":
                return words
            words.append(word)

    def nm(word, line):
        try:
            return round(float(word) * 1000)
        except ValueError:
            raise Unparsed(f"{path}:{line}: '{word}' is no number")

    def shapes():
        found = []
        layer = None
        while True:
            word, = take(1)
            line = tokens[at - 1][1]
            if word == "END":
                return found
            if word == "LAYER":
                layer, = statement()
            elif word == "RECT":
                values = statement()
                if layer is None or len(values) != 4:
                    raise Unparsed(f"{path}:{line}: RECT not understood")
                x1, y1, x2, y2 = (nm(v, line) for v in values)
                found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            else:
                raise Unparsed(f"{path}:{line}: '{word}' not understood in a shape list")

    while at < len(tokens):
        word, = take(1)
        line = tokens[at - 1][1]
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while True:
                word, = take(1)
                if word == "END":
                    take(1)
                    break
                values = [word] + statement()
                if values[:2] != ["DATABASE", "MICRONS"]:
                    raise Unparsed(f"{path}:{line}: unit '{' '.join(values)}' not understood")
                units = int(values[2])
        elif word == "MACRO":
            name, = take(1)
            macro = {"name": name, "size": None, "pins": {}, "obs": []}
            while True:
                word, = take(1)
                line = tokens[at - 1][1]
                if word == "END":
                    if take(1) != [name]:
                        raise Unparsed(f"{path}:{line}: END does not close MACRO {name}")
                    break
                if word in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                    values = statement()
                    if word == "FOREIGN" and values[1:] not in ([], ["0", "0"]):
                        raise Unparsed(f"{path}:{line}: FOREIGN with an offset")
                elif word == "ORIGIN":
                    if statement() != ["0", "0"]:
                        raise Unparsed(f"{path}:{line}: ORIGIN other than 0 0")
                elif word == "SIZE":
                    values = statement()
                    if len(values) != 3 or values[1] != "BY":
                        raise Unparsed(f"{path}:{line}: SIZE not understood")
                    macro["size"] = (nm(values[0], line), nm(values[2], line))
                elif word == "PIN":
                    pin_name, = take(1)
                    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                    while True:
                        word, = take(1)
                        line = tokens[at - 1][1]
                        if word == "END":
                            if take(1) != [pin_name]:
                                raise Unparsed(f"{path}:{line}: END does not close PIN {pin_name}")
                            break
                        if word == "DIRECTION":
                            pin["direction"], = statement()
                        elif word == "USE":
                            pin["use"], = statement()
                        elif word == "SHAPE":
                            statement()
                        elif word == "PORT":
                            pin["shapes"] += shapes()
                        else:
                            raise Unparsed(f"{path}:{line}: '{word}' not understood in PIN {pin_name}")
                    if pin_name in macro["pins"]:
                        raise Unparsed(f"{path}:{line}: PIN {pin_name} twice")
                    macro["pins"][pin_name] = pin
                elif word == "OBS":
                    macro["obs"] += shapes()
                else:
                    raise Unparsed(f"{path}:{line}: '{word}' not understood in MACRO {name}")
        elif word == "END":
            if take(1) != ["LIBRARY"]:
                raise Unparsed(f"{path}:{line}: END without LIBRARY")
        else:
            raise Unparsed(f"{path}:{line}: '{word}' not understood")
    if macro is None or macro["size"] is None:
        raise Unparsed(f"{path}: no MACRO with a SIZE")
    if units != 1000:
        raise Unparsed(f"{path}: DATABASE MICRONS {units}, the check reads 1000")
    return macro


# PIN SIDES
def sides(shapes, die):
    """The die edges that a pin's shapes touch."""
    found = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= die[0]:
            found.add("west")
        if x2 >= die[2]:
            found.add("east")
        if y1 <= die[1]:
            found.add("south")
        if y2 >= die[3]:
            found.add("north")
    return found


def edge_order(pins, die):
    """Pins of each edge, ordered south to north or west to east."""
    order = defaultdict(list)
    for name, pin in pins.items():
        touched = sides(pin["shapes"], die)
        if len(touched) != 1:
            continue
        edge, = touched
        along = 1 if edge in ("west", "east") else 0
        centre = min((rect[along] + rect[along + 2]) / 2 for _, rect in pin["shapes"])
        order[edge].append((centre, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in order.items()}


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (right - left)
    return area


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def check_lef(results, lef_path, design, die, def_pins, obstructed, free, supply_layer):
    macro = read_lef(lef_path)
    lef_pins = macro["pins"]

    # Outline
    problems = []
    if macro["name"] != design:
        problems.append(f"macro {macro['name']}, the DEF's design is {design}")
    if macro["size"] != (die[2], die[3]):
        problems.append(f"size {um(macro['size'][0])} x {um(macro['size'][1])} um, "
                        f"the DEF's die is {um(die[2])} x {um(die[3])} um")
    results.check("lef outline", problems, f"macro {macro['name']}, {um(die[2])} x {um(die[3])} um as the DEF's die")

    # Names, directions, uses
    problems = [f"{name} is in the DEF, not in the LEF" for name in sorted(set(def_pins) - set(lef_pins))]
    problems += [f"{name} is in the LEF, not in the DEF" for name in sorted(set(lef_pins) - set(def_pins))]
    common = sorted(set(def_pins) & set(lef_pins))
    for name in common:
        for key in ("direction", "use"):
            if lef_pins[name][key] != def_pins[name][key]:
                problems.append(f"{name}: {key} {lef_pins[name][key]} in the LEF, {def_pins[name][key]} in the DEF")
    supply = [name for name in def_pins if def_pins[name]["use"] in ("POWER", "GROUND")]
    results.check("lef pins", problems,
                  f"{len(common)} of {len(def_pins)} DEF pins compared ({len(def_pins) - len(supply)} signal, "
                  f"{len(supply)} supply): names, directions and uses")

    # Layers and places
    problems = []
    count = 0
    for name in common:
        lef_shapes = set(lef_pins[name]["shapes"])
        def_shapes = def_pins[name]["shapes"]
        count += len(def_shapes)
        lef_layers = sorted({layer for layer, _ in lef_shapes})
        def_layers = sorted({layer for layer, _ in def_shapes})
        if lef_layers != def_layers:
            problems.append(f"{name}: layers {'/'.join(lef_layers)} in the LEF, {'/'.join(def_layers)} in the DEF")
        elif lef_shapes != def_shapes:
            moved = sorted(lef_shapes - def_shapes)
            shown = moved[0] if moved else sorted(def_shapes - lef_shapes)[0]
            problems.append(f"{name}: {len(lef_shapes ^ def_shapes)} shapes differ from the DEF's, "
                            f"such as {shown[0]} ({', '.join(um(v) for v in shown[1])})")
    results.check("lef shapes", problems, f"{count} pin shapes compared with the DEF: layers and rectangles")

    # Sides and order along each edge
    problems = []
    def_order = edge_order({n: def_pins[n] for n in common}, die)
    lef_order = edge_order({n: lef_pins[n] for n in common}, die)
    for name in common:
        lef_sides = sides(lef_pins[name]["shapes"], die)
        def_sides = sides(def_pins[name]["shapes"], die)
        if lef_sides != def_sides:
            problems.append(f"{name}: on the {'/'.join(sorted(lef_sides)) or 'inside'} in the LEF, "
                            f"on the {'/'.join(sorted(def_sides)) or 'inside'} in the DEF")
    counts = []
    for edge in EDGES:
        lef_list = lef_order.get(edge, [])
        def_list = def_order.get(edge, [])
        if lef_list != def_list:
            at = next((i for i, (a, b) in enumerate(zip(lef_list, def_list)) if a != b), min(len(lef_list), len(def_list)))
            problems.append(f"{edge} edge: order differs from the DEF's at position {at + 1} "
                            f"({(lef_list + ['(none)'])[at]} in the LEF, {(def_list + ['(none)'])[at]} in the DEF)")
        counts.append(f"{edge} {len(def_list)}")
    inside = sum(1 for name in common if not sides(def_pins[name]["shapes"], die))
    results.check("lef edges", problems, f"{', '.join(counts)} pins in the DEF's order, {inside} inside the outline")

    # Supply pins
    problems = []
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"no {use} pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [supply_layer]:
            problems.append(f"{name} on {'/'.join(layers)}, not on {supply_layer} alone")
    straps = sum(len(lef_pins[n]["shapes"]) for n in ("VDD", "VSS") if n in lef_pins)
    results.check("lef supply", problems, f"VDD and VSS on {supply_layer}, {straps} straps")

    # Obstructions
    problems = []
    obs_layers = defaultdict(list)
    for layer, rect in macro["obs"]:
        obs_layers[layer].append(rect)
    for layer in sorted(set(obs_layers) - set(obstructed)):
        problems.append(f"obstruction on {layer}, which must stay " +
                        ("free for the top" if layer in free else "unobstructed"))
    pin_layers = defaultdict(list)
    for name, pin in lef_pins.items():
        for layer, rect in pin["shapes"]:
            pin_layers[layer].append((name, rect))
    for layer in free:
        if pin_layers.get(layer):
            problems.append(f"pin {pin_layers[layer][0][0]} on {layer}, which must stay free for the top")
    die_area = die[2] * die[3]
    opening = round(OPENING_UM * 1000)
    for layer in obstructed:
        rects = obs_layers.get(layer, [])
        if not rects:
            problems.append(f"no obstruction on {layer}")
            continue
        for rect in rects:
            if rect[0] < die[0] or rect[1] < die[1] or rect[2] > die[2] or rect[3] > die[3]:
                problems.append(f"{layer}: obstruction ({', '.join(um(v) for v in rect)}) leaves the outline")
        for name, pin in pin_layers.get(layer, []):
            hit = next((r for r in rects if touches(r, pin)), None)
            if hit:
                problems.append(f"{layer}: obstruction ({', '.join(um(v) for v in hit)}) touches pin {name}")
        grown = [(max(die[0], r[0] - opening), max(die[1], r[1] - opening),
                  min(die[2], r[2] + opening), min(die[3], r[3] + opening)) for _, r in pin_layers.get(layer, [])]
        open_area = die_area - union_area(rects + grown)
        if open_area > 0:
            problems.append(f"{layer}: {open_area / 1e6:.3f} um2 open farther than {OPENING_UM} um from any pin")
    results.check("lef obstructions", problems,
                  f"{obstructed[0]} to {obstructed[-1]} cover the outline but for openings at the pins, "
                  f"{', '.join(free)} free")
    return lef_pins


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\\n]|\\.)*"|[{}():;,]|[A-Za-z0-9_.+\-\[\]!\'&|^~*]+', re.S)


def read_liberty(path):
    """The groups of a Liberty file as nested dictionaries: type, args, attributes, groups."""
    with open(path) as file:
        text = file.read()
    tokens = []
    at = 0
    line = 1
    while at < len(text):
        match = LIBERTY_TOKEN.match(text, at)
        if not match:
            raise Unparsed(f"{path}:{line}: '{text[at:at + 20].splitlines()[0]}' not understood")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append((token, line))
        line += token.count("\n")
        at = match.end()
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        token, where = tokens[position]
        if expected is not None and token != expected:
            raise Unparsed(f"{path}:{where}: '{expected}' expected, '{token}' found")
        position += 1
        return token

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body(kind, args, where):
        group = {"type": kind, "args": args, "attrs": {}, "groups": [], "line": where}
        while peek() != "}":
            name = take()
            where = tokens[position - 1][1]
            if peek() == ":":
                take(":")
                group["attrs"][name] = value(take())
                take(";")
            elif peek() == "(":
                take("(")
                items = []
                while peek() != ")":
                    items.append(value(take()))
                    if peek() == ",":
                        take(",")
                take(")")
                if peek() == "{":
                    take("{")
                    group["groups"].append(group_body(name, items, where))
                else:
                    take(";")
                    group["attrs"][name] = items
            else:
                raise Unparsed(f"{path}:{where}: '{name}' is no attribute or group")
        take("}")
        return group

    kind = take()
    take("(")
    args = []
    while peek() != ")":
        args.append(value(take()))
        if peek() == ",":
            take(",")
    take(")")
    take("{")
    library = group_body(kind, args, 1)
    if position != len(tokens):
        raise Unparsed(f"{path}:{tokens[position][1]}: text after the library group")
    return library


def numbers(text, where):
    try:
        return [float(v) for v in text.replace(" ", "").split(",") if v != ""]
    except ValueError:
        raise Unparsed(f"{where}: '{text}' holds no numbers")


class Table:
    def __init__(self, group, templates, where):
        name = group["args"][0] if group["args"] else "scalar"
        template = templates.get(name)
        if template is None and name != "scalar":
            raise Unparsed(f"{where}: table template {name} is not defined")
        variables = template["variables"] if template else []
        if len(variables) > 2:
            raise Unparsed(f"{where}: table {name} has {len(variables)} variables, the check reads two")
        axes = [numbers(group["attrs"][f"index_{i + 1}"][0], where) if f"index_{i + 1}" in group["attrs"]
                else template["axes"][i] for i in range(len(variables))]
        rows = [numbers(row, where) for row in group["attrs"].get("values", [])]
        shape = [len(axis) for axis in axes]
        if not rows or (len(shape) == 0 and rows != [[rows[0][0]]]) \
                or (len(shape) == 1 and (len(rows) != 1 or len(rows[0]) != shape[0])) \
                or (len(shape) == 2 and (len(rows) != shape[0] or any(len(r) != shape[1] for r in rows))):
            raise Unparsed(f"{where}: values do not fit the table's axes")
        self.variables = variables
        self.axes = axes
        self.rows = rows

    @staticmethod
    def interpolate(axis, values, x):
        if len(axis) == 1:
            return values[0]
        i = 0
        while i < len(axis) - 2 and x > axis[i + 1]:
            i += 1
        share = (x - axis[i]) / (axis[i + 1] - axis[i])
        return values[i] + share * (values[i + 1] - values[i])

    def at(self, conditions, where):
        missing = [v for v in self.variables if v not in conditions]
        if missing:
            raise Unparsed(f"{where}: table variable {missing[0]} has no value in flat timing")
        if not self.variables:
            return self.rows[0][0]
        if len(self.variables) == 1:
            return self.interpolate(self.axes[0], self.rows[0], conditions[self.variables[0]])
        column = [self.interpolate(self.axes[1], row, conditions[self.variables[1]]) for row in self.rows]
        return self.interpolate(self.axes[0], column, conditions[self.variables[0]])


CHECK_TYPES = {"setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
               "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall")}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_TYPES = {"min_clock_tree_path": "insertion min", "max_clock_tree_path": "insertion max"}
UNCOMPARED_TYPES = {"min_pulse_width", "minimum_period"}


def read_model(path, design):
    """Pins and arcs of a timing model: {(pin, clock pin, kind, clock edge, data edge): Table}."""
    library = read_liberty(path)
    if library["type"] != "library":
        raise Unparsed(f"{path}: no library group")
    unit = library["attrs"].get("time_unit")
    scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
    cap_unit = library["attrs"].get("capacitive_load_unit")
    cap_scale = {("1", "ff"): 1.0, ("1", "pf"): 1000.0}.get(tuple(v.lower() for v in cap_unit or []))
    if scale is None or cap_scale is None:
        raise Unparsed(f"{path}: time unit {unit} or capacitance unit {cap_unit} not understood")
    templates = {}
    for group in library["groups"]:
        if group["type"] == "lu_table_template":
            variables = [group["attrs"][f"variable_{i}"] for i in (1, 2, 3) if f"variable_{i}" in group["attrs"]]
            axes = [numbers(group["attrs"][f"index_{i + 1}"][0], f"{path}:{group['line']}")
                    for i in range(len(variables))]
            templates[group["args"][0]] = {"variables": variables, "axes": axes}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != [design]:
        raise Unparsed(f"{path}: the library holds no single cell {design}")
    pins = {}
    arcs = {}
    uncompared = 0

    def pin_groups(group):
        for child in group["groups"]:
            if child["type"] == "pin":
                yield child
            elif child["type"] == "bus":
                yield from pin_groups(child)

    for pin in pin_groups(cells[0]):
        name = pin["args"][0]
        where = f"{path}:{pin['line']}"
        try:
            capacitance = float(pin["attrs"]["capacitance"]) * cap_scale
        except (KeyError, ValueError):
            raise Unparsed(f"{where}: pin {name} has no capacitance")
        pins[name] = {"direction": pin["attrs"].get("direction"), "capacitance": capacitance,
                      "clock": pin["attrs"].get("clock") == "true"}
        for timing in pin["groups"]:
            where = f"{path}:{timing['line']}"
            if timing["type"] != "timing":
                if timing["type"] in ("internal_power", "receiver_capacitance"):
                    continue
                raise Unparsed(f"{where}: group {timing['type']} in pin {name} not understood")
            kind = timing["attrs"].get("timing_type", "combinational")
            related = timing["attrs"].get("related_pin", "")
            tables = {group["type"]: Table(group, templates, where) for group in timing["groups"]}
            if kind in CHECK_TYPES:
                check, clock_edge = CHECK_TYPES[kind]
                names = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif kind in EDGE_TYPES:
                check = "early" if "sdf_cond" in timing["attrs"] else "late"
                clock_edge = EDGE_TYPES[kind]
                names = {"cell_rise": "rise", "cell_fall": "fall"}
            elif kind in TREE_TYPES:
                check, clock_edge, related = TREE_TYPES[kind], "rise", name
                names = {"cell_rise": "rise", "cell_fall": "fall"}
            elif kind in UNCOMPARED_TYPES:
                uncompared += 1
                continue
            else:
                raise Unparsed(f"{where}: timing type {kind} of pin {name} not understood")
            extra = set(tables) - set(names) - {"rise_transition", "fall_transition"}
            if extra:
                raise Unparsed(f"{where}: table {sorted(extra)[0]} in a {kind} arc not understood")
            for table_name, data_edge in names.items():
                if table_name not in tables:
                    continue
                key = (name, related, check, clock_edge, data_edge)
                if key in arcs:
                    raise Unparsed(f"{where}: a second {check} arc {related} -> {name} {data_edge}")
                tables[table_name].scale = scale
                tables[table_name].where = where
                arcs[key] = tables[table_name]
    return pins, arcs, uncompared


# FLAT TIMING
def read_flat(path):
    """The JSON path reports of the flat run, each under its port, edge and delay."""
    with open(path) as file:
        text = file.read()
    decoder = json.JSONDecoder()
    records = {}
    at = 0
    header = None
    while at < len(text):
        if text[at].isspace():
            at += 1
            continue
        if text[at] == "#":
            end = text.find("\n", at)
            end = len(text) if end < 0 else end
            words = text[at + 1:end].split()
            if len(words) != 4 or words[0] not in ("input", "output") or words[2] not in ("rise", "fall") \
                    or words[3] not in ("max", "min"):
                raise Unparsed(f"{path}: header '{text[at:end]}' not understood")
            if header is not None:
                raise Unparsed(f"{path}: no report after '# {' '.join(header)}'")
            header = words
            at = end
            continue
        if header is None:
            raise Unparsed(f"{path}: report without a header at offset {at}")
        try:
            document, at = decoder.raw_decode(text, at)
        except json.JSONDecodeError as error:
            raise Unparsed(f"{path}: {error}")
        if not isinstance(document, dict) or not isinstance(document.get("checks"), list):
            raise Unparsed(f"{path}: report under '# {' '.join(header)}' has no checks list")
        records[tuple(header)] = document["checks"]
        header = None
    if header is not None:
        raise Unparsed(f"{path}: no report after '# {' '.join(header)}'")
    if not records:
        raise Unparsed(f"{path}: no reports")
    return records


def ps(value):
    return value * 1e12


# Flat figures that the model's arcs stand for, in ps. Arrivals in a path
# report count from the launching clock edge, and clock paths from the clock
# port, so that:
#   setup  = (data arrival at the register - arrival at the port)
#            - capture clock latency + library setup
#   hold   = capture clock latency + library hold
#            - (data arrival at the register - arrival at the port)
#   late, early clock-to-output = arrival at the output port - launch edge
# Each comes from the worst path of the port and edge to each clock, which
# has the largest setup and hold figure, since the port's delay and the
# clocks' uncertainty are the same for all its endpoints. Clock uncertainty
# is left out of both sides. The report's margin is the library setup time,
# and for hold the library hold time negated.
def flat_arcs(records):
    arcs = {}
    asynchronous = set()
    clocked = set()
    problems = []
    slews = {}
    pin_caps = {}
    for (direction, port, edge, delay), checks in records.items():
        for path in checks:
            try:
                kind = path["type"]
                source = path["source_path"]
                if direction == "input" and kind == "path_delay" and "target_clock" not in path:
                    asynchronous.add(port)
                    continue
                if direction == "input" and kind == "check":
                    clocked.add(port)
                    clock_path = path["target_clock_path"]
                    latency = ps(clock_path[-1]["arrival"] - clock_path[0]["arrival"])
                    data = ps(path["data_arrival_time"] - source[0]["arrival"])
                    margin = ps(path["margin"])
                    check = "setup" if delay == "max" else "hold"
                    value = data - latency + margin if check == "setup" else latency - margin - data
                    key = (port, path["target_clock"], check, path["target_clock_edge"], edge)
                    conditions = {"related_pin_transition": ps(clock_path[0]["slew"]),
                                  "constrained_pin_transition": ps(source[0]["slew"])}
                    slews[path["target_clock"]] = ps(clock_path[0]["slew"])
                    if delay == "max":
                        pin_caps[port] = source[0]["capacitance"] * 1e15
                elif direction == "output" and kind == "output_delay":
                    clock_path = path["source_clock_path"]
                    value = ps(path["data_arrival_time"] - clock_path[0]["arrival"])
                    driver = [point for point in source[:-1] if "capacitance" in point]
                    if not driver or source[-1]["pin"] != port:
                        raise KeyError("driver")
                    check = "late" if delay == "max" else "early"
                    key = (port, path["source_clock"], check, path["source_clock_edge"], edge)
                    conditions = {"input_net_transition": ps(clock_path[0]["slew"]),
                                  "total_output_net_capacitance": driver[-1]["capacitance"] * 1e15}
                    slews[path["source_clock"]] = ps(clock_path[0]["slew"])
                    if delay == "max":
                        pin_caps[path["source_clock"]] = clock_path[0]["capacitance"] * 1e15
                else:
                    problems.append(f"{direction} {port} {edge} {delay}: path of type {kind} to "
                                    f"{path.get('endpoint')} is not compared by this check")
                    continue
            except (KeyError, IndexError, TypeError) as error:
                problems.append(f"{direction} {port} {edge} {delay}: path report without {error}")
                continue
            if key in arcs:
                problems.append(f"{direction} {port} {edge} {delay}: two paths for {key[1]} {key[2]}")
            arcs[key] = (value, conditions)
    return arcs, asynchronous - clocked, slews, pin_caps, problems


def read_derates(path):
    """The design's early and late derates of cell and net delays, from the flat run's SDC."""
    derates = {("cell", "early"): 1.0, ("cell", "late"): 1.0, ("net", "early"): 1.0, ("net", "late"): 1.0}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith("set_timing_derate"):
                continue
            words = line.split()
            if "[" in line:
                continue
            match = re.fullmatch(r"set_timing_derate((?: -cell_delay| -net_delay)?) -(early|late) ([0-9.]+)",
                                 " ".join(words))
            if not match:
                raise Unparsed(f"{path}:{number}: derate '{line.strip()}' not understood")
            kinds = [match.group(1).strip(" -").replace("_delay", "")] if match.group(1) else ["cell", "net"]
            for kind in kinds:
                derates[(kind, match.group(2))] = float(match.group(3))
    return derates


def read_latency(path):
    """Earliest and latest clock latency of each clock and edge: {(clock, edge): (min, max)}."""
    found = {}
    clock = edge = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if not text.strip() or re.fullmatch(r"-+", text) or re.fullmatch(r"\s+min\s+max", text) \
                    or re.fullmatch(r"\[INFO [A-Z]+-\d+\] .*", text):
                continue
            if match := re.fullmatch(r"Clock (\S+)", text):
                clock, edge = match.group(1), None
            elif match := re.fullmatch(r"(rise|fall) -> (rise|fall)", text):
                if match.group(1) != match.group(2):
                    raise Unparsed(f"{path}:{number}: inverted clock latency not understood")
                edge = match.group(1)
            elif re.fullmatch(r"\s*-?[\d.]+\s+-?[\d.]+ source latency", text) \
                    or re.fullmatch(r"\s*(-?[\d.]+)?\s+(-?[\d.]+)? network latency \S+", text) \
                    or re.fullmatch(r"\s+-?[\d.]+ skew", text):
                continue
            elif match := re.fullmatch(r"\s*(-?[\d.]+)\s+(-?[\d.]+) latency", text):
                if clock is None or edge is None:
                    raise Unparsed(f"{path}:{number}: latency outside a clock section")
                found[(clock, edge)] = (float(match.group(1)), float(match.group(2)))
            else:
                raise Unparsed(f"{path}:{number}: '{text}' not understood")
    if not found:
        raise Unparsed(f"{path}: no clock latency")
    return found


def check_model(results, corner, lib_path, flat_dir, design, def_pins):
    pins, model, uncompared = read_model(lib_path, design)
    label = f"{corner} model"

    # Ports
    problems = []
    signal = {n: p for n, p in def_pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(signal) | set(pins)):
        if name not in pins:
            problems.append(f"{name} is in the DEF, not in the model")
        elif name not in signal:
            problems.append(f"{name} is in the model, not in the DEF")
        elif pins[name]["direction"] != signal[name]["direction"].lower():
            problems.append(f"{name}: {pins[name]['direction']} in the model, {signal[name]['direction']} in the DEF")
    clocks = sorted(n for n, p in pins.items() if p["clock"])
    results.check(f"{label} pins", problems,
                  f"{len(pins)} pins with the DEF's names and directions, clock pins {', '.join(clocks) or 'none'}")

    # Flat timing
    records = read_flat(os.path.join(flat_dir, f"flat_{corner}.json"))
    flat, asynchronous, slews, pin_caps, problems = flat_arcs(records)
    derates = read_derates(os.path.join(flat_dir, f"flat_{corner}.sdc"))
    latency = read_latency(os.path.join(flat_dir, f"flat_{corner}_latency.rpt"))
    for side in ("early", "late"):
        if derates[("cell", side)] != derates[("net", side)]:
            problems.append(f"{side} derates of cells ({derates[('cell', side)]}) and nets "
                            f"({derates[('net', side)]}) differ, so the model's delays can't be scaled to them")
    reported = {port for _, port, _, _ in records}
    unreported = sorted(n for n in signal if n not in reported and n not in clocks)
    problems += [f"{name} has no report in the flat run" for name in unreported]
    results.check(f"{label} flat timing", problems,
                  f"{len(records)} port reports, {len(flat)} port arcs, derates early "
                  f"{derates[('cell', 'early')]} and late {derates[('cell', 'late')]}")

    # Port arcs
    # Delay arcs (clock-to-output, insertion) come without the block's
    # derates, which the top applies to the model as to a cell; checks carry
    # them, since the top derates no check. Each figure is thus compared as
    # the top would read it.
    scale = {"late": derates[("cell", "late")], "early": derates[("cell", "early")],
             "insertion max": derates[("cell", "late")], "insertion min": derates[("cell", "early")],
             "setup": 1.0, "hold": 1.0}
    stats = defaultdict(lambda: [0, 0.0, ""])
    problems = []
    skipped = 0
    for key in sorted(set(model) | set(flat)):
        port, clock, check, clock_edge, data_edge = key
        if check.startswith("insertion"):
            continue
        name = f"{port} {data_edge} to {clock} {clock_edge}" if check in ("setup", "hold") \
            else f"{clock} {clock_edge} to {port} {data_edge}"
        if port in asynchronous:
            skipped += 1
            continue
        if key not in flat:
            problems.append(f"{check} {name}: in the model, not in flat timing")
            continue
        if key not in model:
            problems.append(f"{check} {name}: in flat timing, not in the model")
            continue
        value, conditions = flat[key]
        table = model[key]
        predicted = table.at(conditions, table.where) * table.scale * scale[check]
        difference = predicted - value
        stat = stats[check]
        stat[0] += 1
        if abs(difference) > abs(stat[1]) or not stat[2]:
            stat[1], stat[2] = difference, name
        if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value)):
            problems.append(f"{check} {name}: model {predicted:.2f} ps, flat {value:.2f} ps")

    # Insertion delay
    for clock in clocks:
        for edge in ("rise", "fall"):
            for side, column in (("insertion min", 0), ("insertion max", 1)):
                key = (clock, clock, side, "rise", edge)
                name = f"{clock} {edge}"
                if key not in model:
                    problems.append(f"{side} {name}: not in the model")
                    continue
                if (clock, edge) not in latency or clock not in slews:
                    problems.append(f"{side} {name}: not in flat timing")
                    continue
                value = latency[(clock, edge)][column]
                table = model[key]
                conditions = {"input_net_transition": slews[clock], "related_pin_transition": slews[clock]}
                predicted = table.at(conditions, table.where) * table.scale * scale[side]
                difference = predicted - value
                stat = stats["insertion"]
                stat[0] += 1
                if abs(difference) > abs(stat[1]) or not stat[2]:
                    stat[1], stat[2] = difference, f"{side.split()[1]} {name}"
                if abs(difference) > max(TOLERANCE_PS, TOLERANCE_SHARE * abs(value)):
                    problems.append(f"{side} {name}: model {predicted:.2f} ps, flat {value:.2f} ps")
    for check in ("setup", "hold", "late", "early", "insertion"):
        if not stats[check][0]:
            problems.append(f"no {check} figure compared")
    summary = ", ".join(f"{check} {count} (worst {diff:+.2f} ps at {where})"
                        for check, (count, diff, where) in stats.items() if count)
    note = f"; {skipped} arcs of {', '.join(sorted(asynchronous))} not compared, " \
           f"whose flat paths ignore clock latency" if skipped else ""
    note += f"; {uncompared} pulse width and period arcs not compared" if uncompared else ""
    results.check(f"{label} arcs", problems, summary + note)

    # Input pin loads
    problems = []
    for port, value in sorted(pin_caps.items()):
        if port not in pins:
            continue
        model_cap = pins[port]["capacitance"]
        if abs(model_cap - value) > max(CAP_TOLERANCE_FF, TOLERANCE_SHARE * value):
            problems.append(f"{port}: model {model_cap:.4f} fF, flat {value:.4f} fF")
    results.check(f"{label} pin loads", problems, f"{len(pin_caps)} input pin capacitances")


# PIN TABLE
def collapse(names, pins, edge):
    """Rows of an edge: single pins, or runs of one bus with neighbouring bits."""
    along = 1 if edge in ("west", "east") else 0
    rows = []
    for name in names:
        pin = pins[name]
        layer = "/".join(sorted({layer for layer, _ in pin["shapes"]}))
        rect = pin["shapes"][0][1]
        centre = (rect[along] + rect[along + 2]) // 2
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        last = rows[-1] if rows else None
        if last and bit is not None and last["bus"] == bus and last["layer"] == layer \
                and abs(bit - last["last_bit"]) == 1 \
                and (last["step"] is None or bit - last["last_bit"] == last["step"]):
            last["step"] = bit - last["last_bit"]
            last["pitches"].add(centre - last["last"])
            last["last_bit"], last["last"] = bit, centre
            continue
        rows.append({"bus": bus, "first_bit": bit, "last_bit": bit, "layer": layer,
                     "first": centre, "last": centre, "pitches": set(), "step": None})
    return rows


def write_table(def_path, out_path):
    design, die, pins = read_def(def_path)
    for pin in pins.values():
        pin["shapes"] = sorted(pin["shapes"])
    lines = [
        ".. Generated by make pin-table (scripts/check_views.py) from the routed DEF. Do not edit.",
        "",
        "Pin placement",
        "=============",
        "",
        f"The routed ``{design}`` is {um(die[2])} x {um(die[3])} um. Positions are pin centres in um",
        "from the lower-left corner of the die. The tables are generated from the",
        "routed DEF again with each layout.",
        "",
        "Warp grid",
        "---------",
        "",
        "Bit ``i`` of ``warp_grid_in`` on the north edge and bit ``i`` of",
        "``warp_grid_out`` on the south edge are the order that we propose to the",
        "ISP statistics block and the warp engine.",
        "",
    ]
    header = ("bit", "in x", "in y", "in layer", "out x", "out y", "out layer")
    rows = []
    bits = sorted(int(m.group(1)) for n in pins if (m := re.fullmatch(r"warp_grid_in\[(\d+)\]", n)))
    for bit in bits:
        row = [str(bit)]
        for bus in ("warp_grid_in", "warp_grid_out"):
            pin = pins.get(f"{bus}[{bit}]")
            if pin is None:
                row += ["", "", ""]
                continue
            layer, rect = pin["shapes"][0]
            row += [um((rect[0] + rect[2]) // 2), um((rect[1] + rect[3]) // 2), layer]
        rows.append(row)
    lines += simple_table(header, rows)
    lines += [
        "",
        "Other pins",
        "----------",
        "",
        "The other signal pins, scan chains aside, are listed by edge, from south",
        "to north on the west and east edges and from west to east on the north",
        "and south edges. A bus range is one row with the position of its first",
        "and last bit and the least and largest step between neighbouring bits.",
        "",
    ]
    order = edge_order(pins, die)
    header = ("edge", "pins", "layer", "first", "last", "pitch")
    rows = []
    for edge in EDGES:
        names = [n for n in order.get(edge, []) if not re.match(r"(warp_grid_|scan_(in|out)\[)", n)]
        for row in collapse(names, pins, edge):
            if row["first_bit"] is None:
                label = row["bus"]
            elif row["first_bit"] == row["last_bit"]:
                label = f"{row['bus']}[{row['first_bit']}]"
            else:
                label = f"{row['bus']}[{row['first_bit']}:{row['last_bit']}]"
            pitches = sorted(abs(p) for p in row["pitches"])
            pitch = "" if not pitches else um(pitches[0]) if len(pitches) == 1 \
                else f"{um(pitches[0])} to {um(pitches[-1])}"
            rows.append([edge, f"``{label}``", row["layer"], um(row["first"]),
                         um(row["last"]) if pitches else "", pitch])
    lines += simple_table(header, rows)
    chains = sorted(int(m.group(1)) for n in pins if (m := re.fullmatch(r"scan_in\[(\d+)\]", n)))
    if chains:
        lines += [
            "",
            "Scan chains",
            "-----------",
            "",
            "Each chain's input and output lie side by side, between the pins above.",
            "",
        ]
        rows = []
        for chain in chains:
            places = []
            for bus in ("scan_in", "scan_out"):
                pin = pins.get(f"{bus}[{chain}]")
                if pin is None:
                    raise Unparsed(f"{def_path}: {bus}[{chain}] is missing")
                edge = "/".join(sorted(sides(pin["shapes"], die))) or "inside"
                layer, rect = pin["shapes"][0]
                along = 1 if edge in ("west", "east") else 0
                places.append((edge, layer, um((rect[along] + rect[along + 2]) // 2)))
            edges = "/".join(sorted({place[0] for place in places}))
            layers = "/".join(sorted({place[1] for place in places}))
            rows.append([str(chain), edges, layers, places[0][2], places[1][2]])
        lines += simple_table(("chain", "edge", "layer", "scan_in", "scan_out"), rows)
    supply = [(n, p) for n, p in sorted(pins.items()) if p["use"] in ("POWER", "GROUND")]
    if supply:
        lines += [
            "",
            "Supply",
            "------",
            "",
            "The supply pins are straps across the block, listed by the x of their",
            "centres.",
            "",
        ]
        rows = []
        for name, pin in supply:
            xs = sorted((r[0] + r[2]) // 2 for _, r in pin["shapes"])
            widths = sorted({r[2] - r[0] for _, r in pin["shapes"]})
            pitches = sorted({b - a for a, b in zip(xs, xs[1:])})
            layers = "/".join(sorted({layer for layer, _ in pin["shapes"]}))
            rows.append([f"``{name}``", layers, str(len(xs)), "/".join(um(w) for w in widths),
                         um(xs[0]), um(xs[-1]), "/".join(um(p) for p in pitches)])
        lines += simple_table(("pin", "layer", "straps", "width", "first", "last", "pitch"), rows)
    with open(out_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"pin-table: {out_path} from {def_path}, {len(bits)} warp-grid bits, {len(chains)} scan chains")


def simple_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against the routed layout.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--lef", required=True)
    check.add_argument("--lib", action="append", default=[], help="CORNER=FILE, for ss and ff")
    check.add_argument("--flat-dir", required=True)
    check.add_argument("--obstructed", nargs="+", required=True)
    check.add_argument("--free", nargs="+", required=True)
    check.add_argument("--supply-layer", required=True)
    table = commands.add_parser("table")
    table.add_argument("--def", dest="def_path", required=True)
    table.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "table":
        try:
            write_table(args.def_path, args.out)
        except (OSError, Unparsed) as error:
            print(f"FAIL pin-table: {error}")
            return 1
        return 0

    results = Results()
    libs = dict(item.split("=", 1) for item in args.lib if "=" in item)
    if sorted(libs) != sorted(CORNERS) or len(args.lib) != len(CORNERS):
        print(f"FAIL arguments: --lib must name {' and '.join(CORNERS)} once each")
        return 1
    try:
        design, die, def_pins = read_def(args.def_path)
    except (OSError, Unparsed) as error:
        print(f"FAIL def: {error}")
        return 1
    try:
        check_lef(results, args.lef, design, die, def_pins, args.obstructed, args.free, args.supply_layer)
    except (OSError, Unparsed) as error:
        results.check("lef", [str(error)], "not read")
    for corner, path in sorted(libs.items(), reverse=True):
        try:
            check_model(results, corner, path, args.flat_dir, design, def_pins)
        except (OSError, Unparsed) as error:
            results.check(f"{corner} model", [str(error)], "not read")
    print(f"check-views: {'FAIL' if results.failed else 'PASS'} ({results.failed} of {results.run} checks failed)")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
