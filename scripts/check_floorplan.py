#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import statistics
import sys
from collections import defaultdict

SCAN_MASTERS = re.compile(r"^sg13g2_sdf")
REPEATERS = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_CELLS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)")
EDGE_OF_PREFIX = [
    ("pix_", "west"),
    ("raw_in_", "west"),
    ("res_", "east"),
    ("raw_out_", "east"),
    ("cfg_", "south"),
    ("scan_", "south"),
]
SOUTH_PORTS = {"clk", "rst_n", "raw_clk", "raw_rst_n", "cfg_clk", "cfg_rst_n"}
ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MY90", "FW": "MX90"}
SEQUENTIAL = re.compile(r"^sg13g2_(sdf|dfr|dlh|dll|slgcp|lgcp)")
LANE_NAME = re.compile(r"^u_solver_core\.g_lane\[(\d+)\]\.")
DIGIT_NAME = re.compile(r"^u_solver_core\.u_gram_fetch\.(?:lower|upper)_digits\[(\d+)\]\[")
LANE_SHARE = 0.90                  # of a lane's registers inside its own region
MERGE_SHARE = 0.90                 # of the merge's cells east of the lanes' west edge
ISLAND_TOLERANCE = 5.0             # um, for islands that later legalization shifts by a few sites
REGION_AGREEMENT = 0.95            # of islands whose region the placed registers confirm


# SETTINGS
# Later files override earlier ones, and lappend extends a value from any
# file before it, as when the flow sources them in this order. A value in
# braces may run over several lines, as scan_map does.
def read_settings(paths):
    settings = {}
    for path in paths:
        pending = ""
        for line in open(path):
            if pending:
                line = pending + " " + line.strip()
                pending = ""
            match = re.match(r"\s*(set|lappend)\s+(\w+)\s+(.*)$", line)
            if not match:
                continue
            command, name, value = match.groups()
            value = re.sub(r"\s*;#.*$", "", value).strip()
            if value.count("{") > value.count("}"):
                pending = line.rstrip("\n")
                continue
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            settings[name] = f"{settings.get(name, '')} {value}".strip() if command == "lappend" else value
    return settings


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "block": False, "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS":
                masters[name]["block"] = words[1] == "BLOCK"
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# HAND-OFF LEF
# The block's own abstract: its size, its pins' antenna statements and its
# obstructions by layer.
def read_abstract(path):
    abstract = {"macros": [], "size": None, "ended": False, "pins": {}, "obs": False, "obstructions": []}
    section = None
    pin = None
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            abstract["macros"].append(words[1])
        elif not abstract["macros"]:
            continue
        elif section is None and keyword == "SIZE":
            abstract["size"] = (float(words[1]), float(words[3]))
        elif section is None and keyword == "PIN":
            section = "PIN"
            pin = words[1]
            abstract["pins"][pin] = []
        elif section is None and keyword == "OBS":
            section = "OBS"
            abstract["obs"] = True
        elif keyword == "END":
            if section == "PIN" and words[1:2] == [pin]:
                section = None
            elif section == "OBS" and len(words) == 1:
                section = None
                layer = None
            elif section is None and words[1:2] == abstract["macros"][-1:]:
                abstract["ended"] = True
        elif section == "PIN" and keyword.startswith("ANTENNA"):
            value = words[1] if keyword == "ANTENNAMODEL" else float(words[1])
            on = words[words.index("LAYER") + 1] if "LAYER" in words else None
            abstract["pins"][pin].append((keyword, value, on))
        elif section == "OBS" and keyword == "LAYER":
            layer = words[1]
        elif section == "OBS" and keyword in ("RECT", "POLYGON"):
            numbers = words[3:] if words[1] == "MASK" else words[1:]
            numbers = [float(value) for value in numbers if value != ";"]
            xs, ys = numbers[0::2], numbers[1::2]
            if layer is None or len(numbers) < 4 or len(xs) != len(ys):
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            abstract["obstructions"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return abstract


# DEF
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "specialnets": [], "supply_nets": set(), "rows": [], "units": 1000, "die": None}
    section = None
    statement = ""
    for line in open(path):
        text = line.strip()
        if not text:
            continue
        words = text.split()
        if section is None:
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9]), int(words[11])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement += " " + text
        if not text.endswith(";"):
            continue
        parse_statement(design, section, statement.strip())
        statement = ""
    return design


def parse_statement(design, section, text):
    if not text.startswith("-"):
        return
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", text)
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else 0,
            "y": int(place.group(3)) if place else 0,
            "orient": place.group(4) if place else "N",
        }
    elif section == "PINS":
        name = text.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", text)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
        net = re.search(r"\+\s+NET\s+(\S+)", text)
        use = re.search(r"\+\s+USE\s+(\S+)", text)
        ports = []
        for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
            origin = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\+\s+\w+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            shapes = tuple(sorted((layer, *(int(value) for value in box)) for layer, *box in shapes))
            if origin:
                ports.append(((int(origin.group(1)), int(origin.group(2))), origin.group(3), shapes))
            else:
                ports.append((None, None, shapes))
        design["pins"][name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "direction": direction.group(1) if direction else None,
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "ports": ports,
        }
    elif section == "NETS":
        name = text.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", text))
        design["nets"][name] = {"connections": connections, "layers": layers}
    elif section == "SPECIALNETS":
        name = text.split()[1]
        if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", text):
            design["supply_nets"].add(name)
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s+(\d+)(?:\s+\+\s+\w+\s+\w+)*((?:\s+\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\))+)", text):
            layer, width, points = match.group(1), int(match.group(2)), match.group(3)
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            resolved = []
            for x, y in coordinates:
                x = resolved[-1][0] if x == "*" else int(x)
                y = resolved[-1][1] if y == "*" else int(y)
                resolved.append((x, y))
            design["specialnets"].append((name, layer, width, resolved))


# REPORT
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def note(self, name, detail):
        print(f"NOTE  {name}: {detail}")


def core_of(design, row_height):
    rows = design["rows"]
    if not rows:
        return None
    units = design["units"]
    return [
        min(row[0] for row in rows) / units,
        min(row[1] for row in rows) / units,
        max(row[0] + row[3] * row[5] for row in rows) / units,
        max(row[1] for row in rows) / units + row_height,
    ]


def box_of(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x = component["x"] / units
    y = component["y"] / units
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def centre_of(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


# LANE GEOMETRY
# The same arithmetic as the floorplan script, from the settings, the die and
# the SRAM views: one region per lane, side by side from the east channel west
# of the Gram SRAM, on its pin edge.
def lane_regions(settings, design, masters, gram, line_buffer, count):
    units = design["units"]
    grid = design["rows"][0][5] / units if design["rows"] else 0.48

    def snap(x):
        return round(x / grid) * grid

    margin = float(settings["core_margin"])
    core_right = design["die"][2] / units - margin
    ram48_width, ram_height = masters[line_buffer["master"]]["size"]
    ram64_width = masters[gram["master"]]["size"][0]
    east_channel = float(settings["east_channel"])
    column_west = snap(margin + float(settings["west_strip"]))
    column_east = snap(column_west + ram48_width + float(settings["column_gap"]))
    east_column = snap(column_east + ram48_width + east_channel)
    bottom = margin + ram_height + float(settings["macro_halo"])
    top = bottom + float(settings["lane_height"])
    left = east_column - east_channel
    right = min(core_right - float(settings["lane_east_clearance"]), east_column + count * (ram64_width + 2 * east_channel) - east_channel)
    width = (right - left) / count
    regions = []
    for lane in range(count):
        lane_left = left + lane * width
        lane_right = right if lane == count - 1 else lane_left + width
        regions.append(tuple(round(value * units) / units for value in (lane_left, bottom, lane_right, top)))
    return east_column, core_right, regions


# NETLIST
def read_netlist(path):
    counts = defaultdict(int)
    for line in open(path):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
        if match and match.group(1) not in ("module", "macromodule", "primitive", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] += 1
    return counts


# DROP-IN
# Coordinates are compared in um, each file scaled by its own units.
def pin_differences(name, pin, base_pin, units, base_units):
    def layers(entry):
        return " ".join(sorted({shape[0] for _, _, shapes in entry["ports"] for shape in shapes})) or str(entry["layer"])

    def ports(entry, scale):
        return [
            (origin and (origin[0] / scale, origin[1] / scale), orient, [(shape[0], *(value / scale for value in shape[1:])) for shape in shapes])
            for origin, orient, shapes in entry["ports"]
        ]

    found = []
    if pin["direction"] != base_pin["direction"]:
        found.append(f"{name} is {pin['direction']}, the base's {base_pin['direction']}")
    if layers(pin) != layers(base_pin):
        found.append(f"{name} on {layers(pin)}, the base's on {layers(base_pin)}")
    here = ports(pin, units)
    there = ports(base_pin, base_units)
    origins = [port[0] for port in here]
    base_origins = [port[0] for port in there]
    if origins != base_origins:
        where = ", ".join("unplaced" if point is None else f"({point[0]:.3f}, {point[1]:.3f})" for point in origins)
        base_where = ", ".join("unplaced" if point is None else f"({point[0]:.3f}, {point[1]:.3f})" for point in base_origins)
        found.append(f"{name} at {where}, the base's at {base_where} um")
    elif [port[1] for port in here] != [port[1] for port in there]:
        found.append(f"{name} in {', '.join(str(port[1]) for port in here)}, the base's in {', '.join(str(port[1]) for port in there)}")
    elif here != there and not found:
        found.append(f"{name} has other shapes than the base's")
    return found


def listed(names, limit=5):
    shown = ", ".join(names[:limit])
    return shown if len(names) <= limit else f"{shown} and {len(names) - limit} more"


def strap_shapes(design):
    units = design["units"]
    shapes = set()
    for net, layer, width, points in design["specialnets"]:
        if layer != "TopMetal1" or net not in design["supply_nets"]:
            continue
        points = tuple((x / units, y / units) for x, y in points)
        shapes.add((net, width / units, min(points, points[::-1])))
    return shapes


def strap_text(shape):
    net, width, points = shape
    path = " to ".join(f"({x:.3f}, {y:.3f})" for x, y in points)
    return f"{net} {width:g} um {'at' if len(points) == 1 else 'from'} {path}"


def drop_in(report, design, base_path, row_height):
    try:
        base = read_def(base_path)
    except (OSError, ValueError, IndexError, AttributeError) as error:
        report.item(False, "drop-in base", f"cannot read the base's DEF: {error}")
        return
    units = design["units"]
    base_units = base["units"]

    # DIE
    die = design["die"] and [value / units for value in design["die"]]
    base_die = base["die"] and [value / base_units for value in base["die"]]
    if not die or not base_die:
        report.item(False, "drop-in die", f"no DIEAREA in {'the base' if not base_die else 'this DEF'}")
    else:
        text = "({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um"
        report.item(
            die == base_die,
            "drop-in die",
            f"{text.format(*die)}" + (" as the base's" if die == base_die else f", the base's {text.format(*base_die)}"),
        )

    # CORE
    core = core_of(design, row_height)
    base_core = core_of(base, row_height)
    if not core or not base_core:
        report.item(False, "drop-in core", f"no rows in {'the base' if not base_core else 'this DEF'}")
    else:
        text = "rows from ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um"
        report.item(
            core == base_core,
            "drop-in core",
            f"{text.format(*core)}" + (" as the base's" if core == base_core else f", the base's {text.format(*base_core)}"),
        )

    # PINS
    # Pin edges and pin order follow from the same positions.
    pins = design["pins"]
    base_pins = base["pins"]
    missing = sorted(set(base_pins) - set(pins))
    extra = sorted(set(pins) - set(base_pins))
    differences = []
    for name in sorted(set(pins) & set(base_pins)):
        differences += pin_differences(name, pins[name], base_pins[name], units, base_units)
    bad = differences[:5]
    if len(differences) > 5:
        bad.append(f"and {len(differences) - 5} more")
    if missing:
        bad.append(f"missing the base's {listed(missing)}")
    if extra:
        bad.append(f"not in the base: {listed(extra)}")
    report.item(
        not bad and bool(base_pins),
        "drop-in pins",
        "; ".join(bad) or f"{len(pins)} pins as the base's in direction, layer, position and orientation",
    )

    # TOPMETAL1 STRAPS
    shapes = strap_shapes(design)
    base_shapes = strap_shapes(base)
    missing = sorted(base_shapes - shapes)
    extra = sorted(shapes - base_shapes)
    bad = []
    if missing:
        bad.append(f"missing the base's {listed([strap_text(shape) for shape in missing], 3)}")
    if extra:
        bad.append(f"not in the base: {listed([strap_text(shape) for shape in extra], 3)}")
    if not base_shapes:
        bad.append("no TopMetal1 supply straps in the base")
    nets = sorted({shape[0] for shape in base_shapes})
    report.item(not bad, "drop-in straps", "; ".join(bad) or f"{len(shapes)} TopMetal1 shapes on {' and '.join(nets)} as the base's")


# DROP-IN ABSTRACT
# Both LEFs are held to this DEF's die, and the core is taken from its rows,
# in the macro's frame.
def drop_in_abstract(report, design, lef_path, base_lef_path, row_height):
    units = design["units"]
    die = design["die"] and [value / units for value in design["die"]]
    core = core_of(design, row_height)
    abstracts = {}
    problems = []
    for whose, path in (("this", lef_path), ("the base's", base_lef_path)):
        try:
            abstract = read_abstract(path)
        except (OSError, ValueError, IndexError) as error:
            problems.append(f"cannot read {whose} LEF: {error}")
            continue
        if len(abstract["macros"]) != 1:
            problems.append(f"{whose} LEF holds {len(abstract['macros'])} macros, not one")
        elif not abstract["ended"]:
            problems.append(f"{whose} LEF ends before END {abstract['macros'][0]}")
        elif not abstract["pins"]:
            problems.append(f"{whose} LEF has no PIN")
        elif not abstract["obs"]:
            problems.append(f"{whose} LEF has no OBS")
        elif not abstract["size"] or not die:
            problems.append(f"no SIZE in {whose} LEF" if die else "no DIEAREA in this DEF")
        elif any(abs(size - (die[axis + 2] - die[axis])) > 1e-3 for axis, size in enumerate(abstract["size"])):
            problems.append(f"{whose} LEF is {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um, "
                            f"this DEF's die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
        abstracts[whose] = abstract
    if not core:
        problems.append("no rows in this DEF")
    if problems:
        for name in ("drop-in obstructions", "drop-in antennas"):
            report.item(False, name, "; ".join(problems))
        return
    lef = abstracts["this"]
    base_lef = abstracts["the base's"]

    # OBSTRUCTIONS OVER THE CORE
    frame = (core[0] - die[0], core[1] - die[1], core[2] - die[0], core[3] - die[1])

    def obstructed(abstract):
        return sorted({layer for layer, box in abstract["obstructions"] if overlaps(box, frame)})

    layers = obstructed(lef)
    base_layers = obstructed(base_lef)
    bad = []
    if not base_layers:
        bad.append("the base's LEF obstructs no layer over the core")
    if set(base_layers) - set(layers):
        bad.append(f"no obstruction over the core on {' '.join(sorted(set(base_layers) - set(layers)))}, which the base's obstructs")
    if set(layers) - set(base_layers):
        bad.append(f"obstructions over the core on {' '.join(sorted(set(layers) - set(base_layers)))}, which the base's leaves free")
    report.item(not bad, "drop-in obstructions", "; ".join(bad) or f"over the core on {' '.join(layers)} as the base's")

    # ANTENNA FIGURES
    # A pin must carry every kind of statement that the base's pin carries.
    # The partial wire figures are the exception, because each layout's own
    # wires at the pin bring them or leave them out, and they are compared
    # only where both pins carry them.
    def figures(statements):
        found = {}
        for keyword, value, layer in statements:
            if keyword == "ANTENNAMODEL":
                continue
            if keyword.startswith("ANTENNAPARTIAL"):
                found[keyword] = found.get(keyword, 0.0) + value
            else:
                found[keyword] = max(found.get(keyword, value), value)
        return found

    pins = lef["pins"]
    base_pins = base_lef["pins"]
    missing = sorted(set(base_pins) - set(pins))
    extra = sorted(set(pins) - set(base_pins))
    lacking = []
    partial_only = []
    carried = 0
    changes = {}
    for name in sorted(set(pins) & set(base_pins)):
        statements = pins[name]
        base_statements = base_pins[name]
        if not base_statements:
            continue
        kinds = {keyword for keyword, _, _ in statements}
        base_kinds = {keyword for keyword, _, _ in base_statements}
        absent = sorted(kind for kind in base_kinds - kinds if not kind.startswith("ANTENNAPARTIAL"))
        models = sorted({value for keyword, value, _ in statements if keyword == "ANTENNAMODEL"})
        base_models = sorted({value for keyword, value, _ in base_statements if keyword == "ANTENNAMODEL"})
        if not statements:
            lacking.append(f"{name} carries none")
        elif absent:
            lacking.append(f"{name} has no {' '.join(absent)}")
        elif models != base_models:
            lacking.append(f"{name} on {' '.join(models) or 'no model'}, the base's on {' '.join(base_models)}")
        else:
            carried += 1
        if base_kinds - kinds and not absent:
            partial_only.append(name)
        here = figures(statements)
        there = figures(base_statements)
        for keyword in sorted(set(here) & set(there)):
            change = here[keyword] - there[keyword]
            if keyword not in changes or abs(change) > abs(changes[keyword][0]):
                changes[keyword] = (change, name, there[keyword], here[keyword])
    bad = lacking[:5]
    if len(lacking) > 5:
        bad.append(f"and {len(lacking) - 5} more")
    if missing:
        bad.append(f"missing the base's {listed(missing)}")
    if extra:
        bad.append(f"not in the base: {listed(extra)}")
    if not carried and not lacking:
        bad.append("the base's LEF carries no antenna statements")
    report.item(
        not bad,
        "drop-in antennas",
        "; ".join(bad)
        or f"{carried} pins carry the base's antenna statements"
        + (f", {len(partial_only)} of them without a partial wire figure of the base's ({listed(partial_only)})" if partial_only else ""),
    )
    for keyword, (change, name, before, after) in sorted(changes.items()):
        unit = "" if keyword.endswith("CAR") else " um2"
        if change:
            report.note("drop-in antennas", f"largest change of {keyword}: {change:+.6g}{unit} at {name} ({before:.6g} to {after:.6g})")
        else:
            report.note("drop-in antennas", f"{keyword} unchanged at every pin that carries it in both LEFs")


# STARTING UTILIZATION
# As the floorplan counts it: macros and synthesized cells, every flop as
# its scan twin, over the core.
def starting_utilization(report, netlist_path, settings, masters, core):
    try:
        counts = read_netlist(netlist_path)
    except (OSError, ValueError) as error:
        report.item(False, "starting utilization", f"cannot read the netlist: {error}")
        return
    pairs = settings.get("scan_map", "").split()
    twins = dict(zip(pairs[0::2], pairs[1::2]))
    unknown = sorted(master for master in counts if twins.get(master, master) not in masters)
    problems = []
    if not counts:
        problems.append("no cells in the netlist")
    if unknown:
        problems.append(f"no view of {listed(unknown)}")
    if not twins or len(pairs) % 2:
        problems.append("no scan_map pairs in the settings")
    if not core:
        problems.append("no rows in the DEF")
    if problems:
        report.item(False, "starting utilization", "; ".join(problems))
        return
    macro_area = 0.0
    cell_area = 0.0
    for master, count in counts.items():
        view = masters[twins.get(master, master)]
        area = count * view["size"][0] * view["size"][1]
        if view["block"]:
            macro_area += area
        else:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (macro_area + cell_area) / core_area
    limit = float(settings["core_utilization"])
    report.item(
        utilization <= limit,
        "starting utilization",
        f"{utilization:.1%} ((macros {macro_area / 1e6:.3f} + cells with scan {cell_area / 1e6:.3f}) / core {core_area / 1e6:.3f} mm2), "
        f"at most {limit:.0%}",
    )


# ISLAND TABLE
def read_islands(path):
    islands = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        match = re.match(r"spare_x(\d+)_y(\d+)$", words[0])
        if not match or len(words) != 4:
            raise ValueError(f"{path}: cannot read '{line.strip()}'")
        islands[(int(match.group(1)), int(match.group(2)))] = (words[1], float(words[2]), float(words[3]))
    return islands


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="settings files in the order the flow reads them, later ones overriding")
    parser.add_argument("--islands", help="the spare island table, by default beside the DEF")
    parser.add_argument("--revision", action="store_true",
                        help="a layout with the late change, whose SHIFT flops have joined the solver leaves")
    parser.add_argument("--solver-free-sinks", type=int, metavar="COUNT",
                        help="free sinks that the leaves under the solver control gate must keep for the late change's flops")
    parser.add_argument("--drop-in", metavar="BASE_DEF", help="a DEF whose die, core, pins and TopMetal1 supply straps this one must keep")
    parser.add_argument("--lef", help="this layout's hand-off LEF, compared with --drop-in-lef")
    parser.add_argument("--drop-in-lef", metavar="BASE_LEF", help="a hand-off LEF whose obstruction layers over the core and pin antenna statements this one must keep")
    parser.add_argument("--netlist", help="the synthesized netlist, for the starting utilization on this core")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef"))
    args = parser.parse_args()
    if bool(args.lef) != bool(args.drop_in_lef):
        parser.error("--lef and --drop-in-lef go together")

    settings = read_settings(args.settings)
    base_settings = read_settings(args.settings[:1])
    macro_masters = settings["macro_masters"].split()
    lef_files = [os.path.join(args.lef_dir, name + ".lef") for name in ["sg13g2_stdcell"] + macro_masters]
    masters = read_lef(lef_files)
    design = read_def(args.def_file)
    units = design["units"]
    report = Report()

    die = [value / units for value in design["die"]]
    components = design["components"]
    unknown = sorted({component["master"] for component in components.values() if component["master"] not in masters})
    if unknown:
        report.item(False, "masters", f"no view of {', '.join(unknown[:5])}")
        components = {name: component for name, component in components.items() if component["master"] in masters}
    macros = {name: component for name, component in components.items() if masters[component["master"]]["block"]}
    cells = {name: component for name, component in components.items() if not masters[component["master"]]["block"]}

    # UTILIZATION
    row_height = masters["sg13g2_inv_1"]["size"][1]
    core = core_of(design, row_height) or die
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    cell_area = sum(
        masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
        for c in cells.values()
        if not c["master"].startswith(("sg13g2_fill", "sg13g2_decap"))
    )
    utilization = (macro_area + cell_area) / core_area if core_area else 1.0
    start = float(settings["core_utilization"])
    ceiling = float(settings["max_placed_utilization"])
    report.item(
        start - 0.05 <= utilization <= ceiling,
        "utilization",
        f"{utilization:.1%} of a {core[2] - core[0]:.0f} x {core[3] - core[1]:.0f} um core, "
        f"started at {start:.0%}, at most {ceiling:.0%} after repair",
    )

    width = core[2] - core[0]
    height = core[3] - core[1]
    aspect = float(settings["aspect_ratio"])
    report.item(abs(width / height - aspect) <= 0.15 * aspect, "outline", f"{width / height:.2f}:1 against {aspect}:1")

    # MACROS
    boxes = {name: box_of(component, masters, units) for name, component in macros.items()}
    bad = []
    for name, component in macros.items():
        orient = ORIENT_NAMES.get(component["orient"], component["orient"])
        box = boxes[name]
        if orient not in ("R0", "MX"):
            bad.append(f"{name} is {orient}")
        if component["x"] % 5 or component["y"] % 5:
            bad.append(f"{name} is off the 5 nm grid")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            bad.append(f"{name} leaves the core")
        if component["status"] not in ("FIXED", "FIRM"):
            bad.append(f"{name} is {component['status']}")
    names = sorted(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if overlaps(boxes[first], boxes[second]):
                bad.append(f"{first} overlaps {second}")
    report.item(not bad and len(macros) > 0, "macros", "; ".join(bad[:6]) or f"{len(macros)} macros in R0 or MX, on the grid, inside the core, apart")

    # LINE-BUFFER PAIRS
    pattern = re.compile(settings["line_buffer_pattern"])
    slots = defaultdict(dict)
    for name in macros:
        match = pattern.search(name.replace("\\", ""))
        if match:
            slots[int(match.group(1))][int(match.group(2))] = name
    channel = float(settings["slot_channel"])
    bad = []
    for slot, groups in sorted(slots.items()):
        for upper, lower in ((0, 2), (1, 3)):
            if upper not in groups or lower not in groups:
                bad.append(f"slot {slot} lacks group {upper if upper not in groups else lower}")
                continue
            top, bottom = groups[upper], groups[lower]
            top_orient = ORIENT_NAMES.get(macros[top]["orient"])
            bottom_orient = ORIENT_NAMES.get(macros[bottom]["orient"])
            gap = boxes[top][1] - boxes[bottom][3]
            if top_orient != "R0" or bottom_orient != "MX":
                bad.append(f"slot {slot}: {top} is {top_orient} and {bottom} {bottom_orient}")
            elif abs(gap - channel) > 5.0 or abs(boxes[top][0] - boxes[bottom][0]) > 1.0:
                bad.append(f"slot {slot}: groups {upper} and {lower} face across {gap:.1f} um")
    report.item(
        not bad and len(slots) == 3,
        "line-buffer pairs",
        "; ".join(bad[:6]) or f"{len(slots)} slots, each pair faces across a {channel:.0f} um channel",
    )

    bad = []
    for key, edge, orient in (("spectra_pattern", "north", "R0"), ("gram_pattern", "south", "MX"), ("objects_pattern", "south", "MX")):
        found = [name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), settings[key])]
        if len(found) != 1:
            bad.append(f"{settings[key]} matches {len(found)} macros")
            continue
        box = boxes[found[0]]
        at_edge = abs(box[3] - core[3]) < 5.0 if edge == "north" else abs(box[1] - core[1]) < 5.0
        if ORIENT_NAMES.get(macros[found[0]]["orient"]) != orient or not at_edge:
            bad.append(f"{found[0]} is not at the {edge} edge in {orient}")
    report.item(not bad, "table and object SRAMs", "; ".join(bad) or "spectra north with pins down, Gram and objects south with pins up")

    # KEEP-OUTS
    halo = float(settings["macro_halo"])
    bad = []
    for name, component in cells.items():
        if component["status"] == "UNPLACED":
            bad.append(f"{name} is not placed")
            continue
        box = box_of(component, masters, units)
        for macro, macro_box in boxes.items():
            keep_out = (macro_box[0] - halo + 1e-3, macro_box[1] - halo + 1e-3, macro_box[2] + halo - 1e-3, macro_box[3] + halo - 1e-3)
            if overlaps(box, keep_out):
                bad.append(f"{name} lies within {halo} um of {macro}")
                break
    report.item(not bad, "halos", "; ".join(bad[:5]) or f"no cell within {halo} um of a macro")

    band = float(settings["pass_band"])
    offset = float(settings["pass_band_offset"])
    south_row = [name for name, box in boxes.items() if abs(box[1] - core[1]) < 1.0]
    bad = []
    for name in south_row:
        box = boxes[name]
        band_box = (box[0], box[1] + offset, box[2], box[1] + offset + band)
        for net, layer, wire_width, points in design["specialnets"]:
            if layer != "Metal5" or len(points) < 2:
                continue
            half = wire_width / units / 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                shape = (min(x1, x2) / units - half, min(y1, y2) / units - half, max(x1, x2) / units + half, max(y1, y2) / units + half)
                if overlaps(shape, band_box):
                    bad.append(f"{net} Metal5 at y {shape[1]:.1f} over {name}")
    report.item(
        not bad and len(south_row) > 0,
        "pass-through band",
        "; ".join(bad[:4]) or f"{band:.0f} um of Metal5 free of straps over {len(south_row)} south macros",
    )

    # PINS
    tolerance = 1.0
    bad = []
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signal_pins.items():
        if pin["x"] is None:
            bad.append(f"{name} is not placed")
            continue
        x, y = pin["x"] / units, pin["y"] / units
        if x <= die[0] + tolerance:
            edge = "west"
        elif x >= die[2] - tolerance:
            edge = "east"
        elif y <= die[1] + tolerance:
            edge = "south"
        elif y >= die[3] - tolerance:
            edge = "north"
        else:
            edge = "inside"
        expected = "south" if name in SOUTH_PORTS else next((side for prefix, side in EDGE_OF_PREFIX if name.startswith(prefix)), None)
        layers = settings["pin_layers_south"].split() if expected == "south" else [settings["pin_layer_side"]]
        if expected is None:
            bad.append(f"{name} has no side")
        elif edge != expected:
            bad.append(f"{name} on the {edge} edge, not {expected}")
        elif pin["layer"] not in layers:
            bad.append(f"{name} on {pin['layer']}")
    report.item(not bad, "pin sides", "; ".join(bad[:6]) or f"{len(signal_pins)} pins by prefix on their edges and layers")

    bad = []
    buses = defaultdict(list)
    for name, pin in design["pins"].items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match and pin["x"] is not None:
            buses[match.group(1)].append((int(match.group(2)), pin["x"], pin["y"]))
    for bus, bits in buses.items():
        bits.sort()
        steps = [(b[1] - a[1], b[2] - a[2]) for a, b in zip(bits, bits[1:])]
        if not (all(dx >= 0 and dy >= 0 for dx, dy in steps) or all(dx <= 0 and dy <= 0 for dx, dy in steps)):
            bad.append(bus)
    report.item(not bad, "pin order", "buses out of bit order: " + ", ".join(bad[:6]) if bad else f"{len(buses)} buses in bit order")

    # ROUTING LAYERS
    low, high = settings["signal_layers"].split("-")
    allowed = {f"Metal{level}" for level in range(1, 6)}
    bad = sorted({layer for net in design["nets"].values() for layer in net["layers"] if layer not in allowed and layer.startswith(("Metal", "Top"))})
    bad += sorted({f"pin {name} on {pin['layer']}" for name, pin in design["pins"].items() if pin["use"] == "SIGNAL" and pin["layer"] not in allowed})
    supply_top = sorted({layer for _, layer, _, _ in design["specialnets"] if layer == "TopMetal2"})
    report.item(
        not bad and not supply_top and low in allowed and high in allowed,
        "routing layers",
        "; ".join(bad[:5] + [f"supply on {layer}" for layer in supply_top]) or f"signals on {low} to {high}, nothing on TopMetal2",
    )

    # SCAN CHAINS
    drivers = {}
    loads = defaultdict(list)
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    drivers[net_name] = ("PIN", pin)
                else:
                    loads[net_name].append(("PIN", pin))
                continue
            component = components.get(instance)
            if component is None:
                continue
            direction = masters[component["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[net_name] = (instance, pin)
            elif direction == "INPUT":
                loads[net_name].append((instance, pin))
    net_of = {}
    for net_name, net in design["nets"].items():
        for instance, pin in net["connections"]:
            net_of[(instance, pin)] = net_name

    def input_of(instance):
        for pin in ("A", "CLK"):
            if (instance, pin) in net_of:
                return net_of[(instance, pin)]
        return None

    def output_of(instance):
        for pin in ("X", "Y", "GCLK"):
            if (instance, pin) in net_of:
                return net_of[(instance, pin)]
        return None

    def clock_of(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            if not CLOCK_CELLS.match(components[source]["master"]):
                return None
            net = input_of(source)
        return None

    def scan_loads(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SCD" and SCAN_MASTERS.match(components[instance]["master"]):
                    found.append((instance, pin))
                elif REPEATERS.match(components[instance]["master"]) and output_of(instance):
                    pending.append(output_of(instance))
        return found

    flops = {name for name, component in cells.items() if SCAN_MASTERS.match(component["master"])}
    plain = [name for name, component in cells.items() if re.match(r"^sg13g2_dfrbp", component["master"])]
    chains = {}
    problems = []
    for pin in sorted(design["pins"], key=lambda text: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]):
        match = re.match(r"scan_in\[(\d+)\]$", pin)
        if not match:
            continue
        index = int(match.group(1))
        chain = []
        net = design["pins"][pin]["net"]
        while True:
            following = [entry for entry in scan_loads(net) if entry[0] != "PIN"]
            if len(following) != 1:
                if not any(entry == ("PIN", f"scan_out[{index}]") for entry in scan_loads(net)):
                    problems.append(f"chain {index} branches or stops after {len(chain)} flops")
                break
            flop = following[0][0]
            if flop in chain:
                problems.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            net = net_of.get((flop, "Q"))
            if net is None:
                problems.append(f"chain {index} stops at {flop}")
                break
            if ("PIN", f"scan_out[{index}]") in scan_loads(net):
                break
        if chain:
            chains[index] = chain

    expected_count = sum(int(count) for count in settings["scan_chains"].split()[1::2])
    stitched = set().union(*chains.values()) if chains else set()
    report.item(
        len(chains) == expected_count and not problems and stitched == flops and not plain,
        "scan chains",
        "; ".join(problems[:4])
        or (f"{len(plain)} flops without scan; " if plain else "")
        + f"{len(chains)} chains of {expected_count}, {len(stitched)} of {len(flops)} scan flops stitched",
    )

    mixed = []
    for index, chain in sorted(chains.items()):
        clocks = {clock_of(flop) for flop in chain}
        if len(clocks) != 1 or None in clocks:
            mixed.append(f"chain {index} on {', '.join(sorted(str(clock) for clock in clocks))}")
    order = settings["scan_chains"].split()
    expected_clocks = [clock for clock, count in zip(order[0::2], order[1::2]) for _ in range(int(count))]
    for index, chain in sorted(chains.items()):
        if index < len(expected_clocks) and clock_of(chain[0]) != expected_clocks[index]:
            mixed.append(f"chain {index} shifts on {clock_of(chain[0])}, not {expected_clocks[index]}")
    report.item(chains and not mixed, "chain clocks", "; ".join(mixed[:4]) or "each chain on one clock, in port order")

    bad = []
    for index, chain in sorted(chains.items()):
        last = chain[-1]
        data = net_of.get((last, "D"))
        source = drivers.get(data)
        if source and source[0] != "PIN" and source[0] in components:
            master = components[source[0]]["master"]
            if master.startswith("sg13g2_tie") or (source[0] in flops and clock_of(source[0]) != clock_of(last)):
                bad.append(f"chain {index} ends on first stage {last}")
    report.item(chains and not bad, "chain ends", "; ".join(bad) or "no chain ends on a first synchronizer stage")

    # SOLVER CONTROL LEAF
    gate_pattern = settings["solver_gate_pattern"]
    # The base keeps room on the solver control leaves for the late change's
    # SHIFT flops. With the change in, the leaves may fill up to the tree's
    # cluster size.
    limit = int(settings["cts_cluster_size" if args.revision else "solver_leaf_limit"])
    gates = [name for name in cells if fnmatch.fnmatchcase(name.replace("\\", ""), gate_pattern)]
    if len(gates) != 1:
        report.item(False, "solver leaf", f"{gate_pattern} matches {len(gates)} cells")
    else:
        leaves = []
        pending = [output_of(gates[0])]
        while pending:
            net = pending.pop()
            sinks = 0
            for instance, pin in loads.get(net, []):
                if instance != "PIN" and CLOCK_CELLS.match(components[instance]["master"]) and pin in ("A", "CLK"):
                    pending.append(output_of(instance))
                else:
                    sinks += 1
            if sinks:
                leaves.append(sinks)
        built = len(leaves) > 1 or any(
            CLOCK_CELLS.match(components[instance]["master"]) for instance, _ in loads.get(output_of(gates[0]), []) if instance != "PIN"
        )
        if built and args.solver_free_sinks is not None and not args.revision:
            fanout = int(settings["cts_cluster_size"])
            free = sum(max(fanout - sinks, 0) for sinks in leaves)
            report.item(free >= args.solver_free_sinks, "solver leaf",
                        f"{free} free sinks under {gates[0]} in leaves of {sorted(leaves)}, "
                        f"at least {args.solver_free_sinks} under the fanout limit of {fanout}")
        elif built:
            report.item(max(leaves) <= limit, "solver leaf", f"leaves of {sorted(leaves)} sinks under {gates[0]}, at most {limit}")
        else:
            report.note("solver leaf", f"{gates[0]} drives {sum(leaves)} sinks before the clock tree; each leaf must keep {limit} or fewer")

    # LANES
    # The floorplan holds each lane to a region of its own only when there is
    # more than one, and so the items below apply only then.
    lane_of = {}
    for name in cells:
        match = LANE_NAME.match(name.replace("\\", ""))
        if match:
            lane_of[name] = int(match.group(1))
    lanes = sorted(set(lane_of.values()))
    if len(lanes) > 1:
        gram = [name for name in macros if fnmatch.fnmatchcase(name.replace("\\", ""), settings["gram_pattern"])]
        line_buffers = [name for name in macros if pattern.search(name.replace("\\", ""))]
        registers = {name for name, component in cells.items() if SCAN_MASTERS.match(component["master"])}
        lane_registers = defaultdict(list)
        for name, lane in lane_of.items():
            if name in registers:
                lane_registers[lane].append(centre_of(box_of(cells[name], masters, units)))
        if len(gram) != 1 or not line_buffers:
            report.item(False, "lane regions", f"{settings['gram_pattern']} matches {len(gram)} macros and the line-buffer pattern {len(line_buffers)}")
            regions = []
        else:
            east_column, core_right, regions = lane_regions(settings, design, masters, macros[gram[0]], macros[line_buffers[0]], len(lanes))
            gram_box = boxes[gram[0]]
            bad = []
            if lanes != list(range(len(lanes))):
                bad.append(f"lanes numbered {lanes}")
            if abs(gram_box[0] - east_column) > 0.01 or abs(gram_box[3] + halo - regions[0][1]) > 0.01:
                bad.append(f"Gram SRAM at ({gram_box[0]:.2f}, {gram_box[3]:.2f}) um, not at the east column {east_column:.2f} um below the regions")
            if regions[-1][2] > core_right + 1e-3 or regions[0][2] <= regions[0][0]:
                bad.append(f"regions from {regions[0][0]:.1f} to {regions[-1][2]:.1f} um do not fit a core ending at {core_right:.1f} um")
            shares = []
            for lane, region in zip(lanes, regions):
                points = lane_registers[lane]
                held = sum(1 for point in points if inside(point, region))
                share = held / len(points) if points else 0.0
                shares.append(f"lane {lane} {held} of {len(points)} ({share:.1%})")
                if share < LANE_SHARE:
                    bad.append(f"lane {lane} has {held} of {len(points)} registers ({share:.1%}) in {region[0]:.1f} to {region[2]:.1f} um")
            report.item(
                not bad,
                "lane regions",
                "; ".join(bad[:4])
                or f"registers in their own region: {', '.join(shares)}, at least {LANE_SHARE:.0%}; "
                f"{len(regions)} regions of {regions[0][2] - regions[0][0]:.1f} x {regions[0][3] - regions[0][1]:.1f} um "
                f"side by side from x {regions[0][0]:.1f} um on the Gram SRAM's pin edge at y {regions[0][1]:.1f} um",
            )

        # DIGIT COPIES
        # Each lane's copy of the Gram digits drives only that lane's
        # residual trees, so it is held in the lane's region as well.
        digit_points = defaultdict(list)
        for name in registers:
            match = DIGIT_NAME.match(name.replace("\\", ""))
            if match:
                digit_points[int(match.group(1))].append(centre_of(box_of(cells[name], masters, units)))
        if not regions or sorted(digit_points) != lanes:
            report.item(False, "digit copies", f"digit registers of lanes {sorted(digit_points)} against lanes {lanes}"
                        + ("" if regions else ", and no lane regions"))
        else:
            bad = []
            shares = []
            for lane, region in zip(lanes, regions):
                points = digit_points[lane]
                held = sum(1 for point in points if inside(point, region))
                share = held / len(points)
                shares.append(f"lane {lane} {held} of {len(points)} ({share:.1%})")
                if share < LANE_SHARE:
                    bad.append(f"lane {lane}'s copy has {held} of {len(points)} ({share:.1%}) in its region")
            report.item(not bad, "digit copies", "; ".join(bad) or
                        f"in their lane's region: {', '.join(shares)}, at least {LANE_SHARE:.0%}")

        # DISPATCHER
        # Medians, because the projection's register-port and SRAM-port
        # registers sit in the south and pull its centroid down to the queue.
        def register_points(prefix):
            return [centre_of(box_of(cells[name], masters, units)) for name in registers if name.replace("\\", "").startswith(prefix)]

        projection = register_points("u_projection.")
        dispatcher = register_points("u_solver_core.u_dispatcher.")
        lane_points = [point for points in lane_registers.values() for point in points]
        if not projection or not dispatcher or not regions:
            report.item(False, "dispatcher", f"{len(projection)} projection and {len(dispatcher)} dispatcher registers, {len(regions)} lane regions")
        else:
            lanes_y = statistics.median(point[1] for point in lane_points)
            dispatcher_x = statistics.median(point[0] for point in dispatcher)
            dispatcher_y = statistics.median(point[1] for point in dispatcher)
            projection_y = statistics.median(point[1] for point in projection)
            between = lanes_y < dispatcher_y < projection_y
            over_lanes = regions[0][0] <= dispatcher_x <= regions[-1][2]
            report.item(
                between and over_lanes,
                "dispatcher",
                f"median register y: lanes {lanes_y:.1f}, dispatcher {dispatcher_y:.1f}, projection {projection_y:.1f} um"
                + ("" if between else ", dispatcher not between the two")
                + f"; dispatcher median x {dispatcher_x:.1f} um "
                + ("within" if over_lanes else "outside")
                + f" the lanes' {regions[0][0]:.1f} to {regions[-1][2]:.1f} um",
            )

        # LANE MERGE
        # The merge is the fixed-priority select between the lanes' result
        # registers and the output register: every cell on a path from the
        # one to the other, and the output registers that such a path reaches.
        outputs_of = defaultdict(list)
        for net, (instance, pin) in drivers.items():
            if instance != "PIN":
                outputs_of[instance].append(net)
        inputs_of = defaultdict(list)
        for net, entries in loads.items():
            for instance, pin in entries:
                if instance != "PIN":
                    inputs_of[instance].append((pin, net))

        def stops(instance):
            return SEQUENTIAL.match(components[instance]["master"]) or masters[components[instance]["master"]]["block"]

        results = [name for name in registers if re.match(r"u_result_output\.g_lane\[\d+\]\.", name.replace("\\", ""))]
        output_registers = {name for name in registers if name.replace("\\", "").startswith("u_result_output.res_")}
        forward = set()
        reached = set()
        pending = [net for name in results for net in outputs_of[name]]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN":
                    continue
                if instance in output_registers and pin == "D":
                    reached.add(instance)
                if stops(instance) or instance in forward:
                    continue
                forward.add(instance)
                pending.extend(outputs_of[instance])
        backward = set()
        pending = [net for name in reached for pin, net in inputs_of[name] if pin == "D"]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            source = drivers.get(net)
            if source is None or source[0] == "PIN" or stops(source[0]) or source[0] in backward:
                continue
            backward.add(source[0])
            pending.extend(net for pin, net in inputs_of[source[0]])
        merge = (forward & backward) | reached
        if not merge or not regions:
            report.item(False, "lane merge", f"{len(results)} lane result registers reach {len(reached)} output registers")
        else:
            points = {name: centre_of(box_of(components[name], masters, units)) for name in merge}
            west_edge = regions[0][0]
            east = sum(1 for point in points.values() if point[0] >= west_edge)
            share = east / len(points)
            merge_x = statistics.mean(point[0] for point in points.values())
            last_lane_x = statistics.mean(point[0] for point in lane_registers[lanes[-1]])
            stray = sorted({re.sub(r"[\[$].*", "", name.replace("\\", "").split(".")[-1]) for name in reached if points[name][0] < west_edge})
            report.item(
                share >= MERGE_SHARE and merge_x > last_lane_x,
                "lane merge",
                f"{east} of {len(points)} cells ({share:.1%}) of the merge and output register east of the lanes' west edge at {west_edge:.1f} um, "
                f"at least {MERGE_SHARE:.0%}; their centroid x {merge_x:.1f} um, "
                + ("east" if merge_x > last_lane_x else "west")
                + f" of lane {lanes[-1]}'s registers at {last_lane_x:.1f} um"
                + (f"; west of the lanes: {', '.join(stray[:6])}" if stray else ""),
            )

        # SPARE ISLANDS
        # A derivative keeps the base's island pitch. Solver islands stand on
        # every point of the grid and the others on every second one, and the
        # placed registers must bear out each island's region.
        pitch = float(settings["spare_dense_pitch"])
        table_path = args.islands or os.path.join(os.path.dirname(args.def_file), "spare_islands.txt")
        placed_islands = defaultdict(list)
        for name, component in cells.items():
            match = re.match(r"spare_x(\d+)_y(\d+)_", name)
            if match:
                placed_islands[(int(match.group(1)), int(match.group(2)))].append(box_of(component, masters, units))
        try:
            table = read_islands(table_path)
        except (OSError, ValueError) as error:
            table = None
            report.item(False, "spare islands", str(error))
        if table is not None:
            bad = []
            if pitch != float(base_settings["spare_dense_pitch"]):
                bad.append(f"pitch {pitch:.0f} um, not the base's {float(base_settings['spare_dense_pitch']):.0f} um")
            for key in sorted(set(table) ^ set(placed_islands)):
                bad.append(f"spare_x{key[0]}_y{key[1]} is {'not placed' if key in table else 'not in the table'}")
            row_height = masters["sg13g2_inv_1"]["size"][1]
            for key, island_boxes in sorted(placed_islands.items()):
                if key not in table:
                    continue
                column, row = key
                grid_x = core[0] + column * pitch + pitch / 2
                grid_y = core[1] + row * pitch + pitch / 2
                centre_x = (min(box[0] for box in island_boxes) + max(box[2] for box in island_boxes)) / 2
                bottom = min(box[1] for box in island_boxes)
                if abs(centre_x - grid_x) > ISLAND_TOLERANCE or not grid_y - row_height - ISLAND_TOLERANCE <= bottom <= grid_y + ISLAND_TOLERANCE:
                    bad.append(f"spare_x{column}_y{row} at ({centre_x:.1f}, {bottom:.1f}) um, off its grid point ({grid_x:.1f}, {grid_y:.1f})")
                if table[key][0] == "other" and (column % 2 or row % 2):
                    bad.append(f"spare_x{column}_y{row} is outside the solver region on the dense grid")
                if table[key][0] not in ("solver", "other"):
                    bad.append(f"spare_x{column}_y{row} is in region {table[key][0]}")

            # Region by the placed registers, counted as at insertion but
            # after repair and detailed placement, so a few may differ.
            solver_patterns = settings["spare_region_patterns"].split()
            in_square = defaultdict(int)
            solver_in_square = defaultdict(int)
            for name in registers:
                if name.startswith("spare_"):
                    continue
                component = cells[name]
                square = (int((component["x"] / units - core[0]) // pitch), int((component["y"] / units - core[1]) // pitch))
                in_square[square] += 1
                if any(fnmatch.fnmatchcase(name, solver) for solver in solver_patterns):
                    solver_in_square[square] += 1
            least = int(settings["spare_region_min_flops"])
            agree = sum(
                1
                for key, (region, _, _) in table.items()
                if (region == "solver") == (solver_in_square[key] >= least and 2 * solver_in_square[key] > in_square[key])
            )
            if table and agree < REGION_AGREEMENT * len(table):
                bad.append(f"the placed registers bear out the region of {agree} of {len(table)} islands")
            per_lane = []
            for lane, region in zip(lanes, regions):
                count = sum(
                    1
                    for (column, row), (kind, _, _) in table.items()
                    if kind == "solver" and inside((core[0] + column * pitch + pitch / 2, core[1] + row * pitch + pitch / 2), region)
                )
                per_lane.append(str(count))
                if not count:
                    bad.append(f"no solver island over lane {lane}")
            solver_count = sum(1 for region, _, _ in table.values() if region == "solver")
            report.item(
                not bad and bool(table),
                "spare islands",
                "; ".join(bad[:4])
                or f"{solver_count} solver islands on the {pitch:.0f} um grid and {len(table) - solver_count} others on {2 * pitch:.0f} um, "
                f"{' and '.join(per_lane)} over the lanes; the placed registers bear out {agree} of {len(table)} regions",
            )

    # DROP-IN AND STARTING UTILIZATION
    if args.drop_in:
        drop_in(report, design, args.drop_in, row_height)
    if args.lef:
        drop_in_abstract(report, design, args.lef, args.drop_in_lef, row_height)
    if args.netlist:
        starting_utilization(report, args.netlist, settings, masters, core_of(design, row_height))

    print(f"Floorplan check: {report.passed} items pass, {report.failed} fail")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
