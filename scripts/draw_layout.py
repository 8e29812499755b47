#!/usr/bin/env python3
import argparse
import array
import re
import struct
import sys
import time
import zlib

import numpy as np


# COLOURS (RGB, 0 to 1)
BACKGROUND = (0.985, 0.982, 0.970)
OUTSIDE = (1.0, 1.0, 1.0)
DIE_EDGE = (0.45, 0.45, 0.45)
CELL = (0.80, 0.64, 0.40)
MACRO_FILL = (0.82, 0.87, 0.93)
MACRO_EDGE = (0.12, 0.19, 0.36)
PIN = (0.35, 0.35, 0.35)
SUPPLY = (0.55, 0.55, 0.60)
CLOCK = (0.78, 0.30, 0.28)
SPARE = (0.10, 0.55, 0.30)
SPARE_MARGIN = 4.0  # um around each spare cell, so that the islands show

# routing groups: layers, colour, density for 63% of full opacity, full opacity
ROUTING_GROUPS = [
    (("Metal1", "Metal2", "Metal3", "Metal4"), (0.40, 0.48, 0.58), 0.35, 0.50),
    (("Metal5", "TopMetal1", "TopMetal2"), (0.52, 0.38, 0.70), 0.25, 0.50),
]
CLOCK_DENSITY = 0.20
CLOCK_OPACITY = 0.35
CELL_OPACITY = 0.75
CELL_SMOOTHING = 3  # passes of a 1-2-1 filter
ROUTING_SMOOTHING = 1
MACRO_FILL_OPACITY = 0.85
SUPPLY_OPACITY = 0.35

SKIPPED_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
PATH_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class InputError(Exception):
    pass


# LEF

def read_lef(path, library):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error}")

    found = 0
    block = None
    name = None
    for number, line in enumerate(lines, 1):
        tokens = line.split()
        if not tokens or tokens[0].startswith("#"):
            continue
        word = tokens[0].upper()

        if block is None:
            if word in ("LAYER", "VIA", "MACRO", "VIARULE", "SITE", "NONDEFAULTRULE") and len(tokens) >= 2 and ";" not in line:
                block = word
                name = tokens[1]
                found += 1
                if word == "LAYER":
                    library["layers"][name] = {"type": None, "width": None}
                elif word == "VIA":
                    library["vias"][name] = []
                elif word == "MACRO":
                    library["macros"][name] = {"class": None, "size": None}
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = word
                name = word
            continue

        if word == "END" and len(tokens) >= 2 and tokens[1] == name:
            if block == "LAYER":
                layer = library["layers"][name]
                if layer["type"] == "ROUTING":
                    if layer["width"] is None:
                        raise InputError(f"{path}:{number}: routing layer {name} has no WIDTH")
                    library["routing"].append(name)
            elif block == "MACRO" and library["macros"][name]["size"] is None:
                raise InputError(f"{path}:{number}: macro {name} has no SIZE")
            block = None
            continue

        try:
            if block == "LAYER":
                layer = library["layers"][name]
                if word == "TYPE":
                    layer["type"] = tokens[1]
                elif word == "WIDTH" and len(tokens) == 3 and tokens[2] == ";" and layer["width"] is None:
                    layer["width"] = float(tokens[1])
            elif block == "VIA" and word == "LAYER":
                library["vias"][name].append(tokens[1])
            elif block == "MACRO":
                macro = library["macros"][name]
                if word == "CLASS":
                    macro["class"] = " ".join(tokens[1:]).rstrip(";").split()
                elif word == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
        except (IndexError, ValueError):
            raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'")

    if block is not None:
        raise InputError(f"{path}: {block} {name} is not closed by END")
    if found == 0:
        raise InputError(f"{path}: no layers, vias or macros found")


# DEF SECTIONS

def section(text, keyword, path, required=True):
    start = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", text, re.M)
    if start is None:
        if required:
            raise InputError(f"{path}: no {keyword} section")
        return None, 0
    end = re.compile(rf"^\s*END\s+{keyword}\b", re.M).search(text, start.end())
    if end is None:
        raise InputError(f"{path}: {keyword} section has no END")
    return (text, start.end(), end.start()), int(start.group(1))


def statements(body, keyword, count, path):
    text, start, end = body
    found = 0
    for item in re.compile(r"[^;]+").finditer(text, start, end):
        tokens = item.group().split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise InputError(f"{path}: {keyword} entry does not start with '- name': {' '.join(tokens[:6])}")
        found += 1
        yield tokens
    if found != count:
        raise InputError(f"{path}: {keyword} declares {count} entries but holds {found}")


def find_keyword(tokens, keywords):
    for index in range(len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in keywords:
            return index + 1
    return -1


def read_point(tokens, index, previous):
    # a point is ( x y ) or ( x y extension ), where * repeats the previous coordinate
    if tokens[index] != "(":
        raise ValueError
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ValueError
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), close + 1


# ROUTING PATHS

class Wires:
    def __init__(self):
        self.rectangles = {}
        self.length = {}

    def add(self, layer, x0, y0, x1, y1, half_width):
        store = self.rectangles.get(layer)
        if store is None:
            store = self.rectangles[layer] = array.array("d")
        store.extend((min(x0, x1) - half_width, min(y0, y1) - half_width,
                      max(x0, x1) + half_width, max(y0, y1) + half_width))
        self.length[layer] = self.length.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)

    def add_patch(self, layer, x0, y0, x1, y1):
        self.add(layer, x0, y0, x1, y1, 0)
        self.length[layer] -= abs(x1 - x0) + abs(y1 - y0)

    def boxes(self, layers=None):
        chosen = [self.rectangles[name] for name in (layers or self.rectangles) if name in self.rectangles]
        if not chosen:
            return np.zeros((0, 4))
        return np.concatenate([np.frombuffer(store, dtype=np.float64) for store in chosen]).reshape(-1, 4)


def read_paths(tokens, index, context, special):
    # starts at the layer name and stops at the next + or the end
    widths = context["widths"]
    wires = context["wires"]
    layer = None
    width = 0
    previous = None
    while index < len(tokens):
        token = tokens[index]

        if layer is None or token == "NEW":
            if token == "NEW":
                index += 1
            layer = tokens[index]
            if layer not in widths:
                raise InputError(f"{context['path']}: net {context['net']} uses layer {layer}, which is not a routing layer in the LEF")
            index += 1
            if special:
                width = int(tokens[index])
                index += 1
            else:
                width = context["net_widths"].get(layer, widths[layer])
            previous = None
            continue

        if token == "+":
            if special and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            return index

        if token == "(":
            point, index = read_point(tokens, index, previous or (0, 0))
            if previous is not None:
                wires.add(layer, previous[0], previous[1], point[0], point[1], width / 2)
            previous = point
            continue

        if token == "RECT":
            values = [int(value) for value in tokens[index + 2:index + 6]]
            wires.add_patch(layer, previous[0] + values[0], previous[1] + values[1],
                            previous[0] + values[2], previous[1] + values[3])
            index += 7
            continue

        if token == "TAPER":
            width = widths[layer]
            index += 1
            continue

        if token in ("TAPERRULE", "STYLE", "MASK"):
            if token == "TAPERRULE":
                width = widths[layer]
            index += 2
            continue

        if token == "VIRTUAL":
            previous, index = read_point(tokens, index + 1, previous or (0, 0))
            continue

        if token not in context["via_layers"]:
            raise InputError(f"{context['path']}: net {context['net']} names {token}, which is neither a keyword nor a known via")

        # a via inside a path moves the path to the via's other routing layer
        via_layers = [name for name in context["via_layers"][token] if name in widths]
        if len(via_layers) == 2 and layer in via_layers and index + 1 < len(tokens) and tokens[index + 1] == "(":
            layer = via_layers[1] if via_layers[0] == layer else via_layers[0]
            if not special:
                width = context["net_widths"].get(layer, widths[layer])
        index += 1
    return index


# DEF

def read_def(path, library, with_routing, with_supply, spare_prefix="spare_"):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS statement")
    scale = int(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    if die is None:
        raise InputError(f"{path}: no DIEAREA statement")
    corners = [int(value) for value in re.findall(r"-?\d+", die.group(1))]
    if len(corners) < 4 or len(corners) % 2:
        raise InputError(f"{path}: cannot parse DIEAREA '{die.group(1).strip()}'")
    xs, ys = corners[0::2], corners[1::2]
    result = {"scale": scale, "die": (min(xs), min(ys), max(xs), max(ys))}

    # vias and rules
    via_layers = {name: list(layers) for name, layers in library["vias"].items()}
    body, count = section(text, "VIAS", path, required=False)
    if body is not None:
        for tokens in statements(body, "VIAS", count, path):
            layers = []
            index = find_keyword(tokens, ("LAYERS",))
            if index >= 0:
                layers = tokens[index + 1:index + 4]
            else:
                layers = [tokens[position + 2] for position in range(len(tokens) - 2)
                          if tokens[position] == "+" and tokens[position + 1] in ("RECT", "POLYGON")]
            via_layers[tokens[1]] = layers

    rules = {}
    body, count = section(text, "NONDEFAULTRULES", path, required=False)
    if body is not None:
        for tokens in statements(body, "NONDEFAULTRULES", count, path):
            widths = {}
            for index in range(len(tokens) - 3):
                if tokens[index] == "LAYER" and tokens[index + 2] == "WIDTH":
                    widths[tokens[index + 1]] = int(tokens[index + 3])
            rules[tokens[1]] = widths

    # components
    body, count = section(text, "COMPONENTS", path)
    cells = []
    macros = []
    spares = []
    skipped = 0
    for tokens in statements(body, "COMPONENTS", count, path):
        if len(tokens) < 3:
            raise InputError(f"{path}: component {tokens[1]} has no macro name")
        master = library["macros"].get(tokens[2])
        if master is None:
            raise InputError(f"{path}: component {tokens[1]} uses macro {tokens[2]}, which is not in the LEF files")
        index = find_keyword(tokens, ("PLACED", "FIXED", "COVER"))
        if index < 0:
            continue
        try:
            x, y = int(tokens[index + 2]), int(tokens[index + 3])
            orientation = tokens[index + 5]
        except (IndexError, ValueError):
            raise InputError(f"{path}: cannot read the placement of component {tokens[1]}")
        kind = master["class"] or []
        if len(kind) > 1 and kind[1] in SKIPPED_CLASSES:
            skipped += 1
            continue
        width, height = (round(size * scale) for size in master["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        elif orientation not in ("N", "S", "FN", "FS"):
            raise InputError(f"{path}: component {tokens[1]} has orientation {orientation}")
        box = (x, y, x + width, y + height)
        if kind and kind[0] in ("BLOCK", "RING", "PAD", "COVER"):
            macros.append(box)
        elif tokens[1].startswith(spare_prefix):
            spares.append(box)
        else:
            cells.append(box)
    result["cells"] = cells
    result["spares"] = spares
    result["macros"] = macros
    result["skipped"] = skipped

    # pins
    pins = []
    body, count = section(text, "PINS", path, required=False)
    if body is not None:
        for tokens in statements(body, "PINS", count, path):
            if find_keyword(tokens, ("SPECIAL",)) >= 0:
                continue
            index = find_keyword(tokens, ("PLACED", "FIXED", "COVER"))
            if index >= 0:
                pins.append((int(tokens[index + 2]), int(tokens[index + 3])))
    result["pins"] = pins

    widths = {name: round(library["layers"][name]["width"] * scale) for name in library["routing"]}
    context = {"widths": widths, "via_layers": via_layers, "path": path, "net_widths": {}}

    # supply
    result["supply"] = None
    if with_supply:
        context["wires"] = Wires()
        body, count = section(text, "SPECIALNETS", path)
        for tokens in statements(body, "SPECIALNETS", count, path):
            context["net"] = tokens[1]
            read_net(tokens, context, special=True)
        result["supply"] = context["wires"]

    # signal and clock routing
    result["signal"] = None
    result["clock"] = None
    result["nets"] = 0
    result["clock_nets"] = 0
    if with_routing:
        signal = Wires()
        clock = Wires()
        body, count = section(text, "NETS", path)
        for tokens in statements(body, "NETS", count, path):
            context["net"] = tokens[1]
            index = find_keyword(tokens, ("NONDEFAULTRULE",))
            context["net_widths"] = rules.get(tokens[index + 1], {}) if index >= 0 else {}
            index = find_keyword(tokens, ("USE",))
            is_clock = index >= 0 and tokens[index + 1] == "CLOCK"
            context["wires"] = clock if is_clock else signal
            read_net(tokens, context, special=False)
            result["clock_nets"] += is_clock
        result["nets"] = count
        result["signal"] = signal
        result["clock"] = clock
    return result


def read_net(tokens, context, special):
    index = 2
    try:
        while index < len(tokens):
            if tokens[index] == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword in PATH_KEYWORDS:
                    index = read_paths(tokens, index + 2, context, special)
                    continue
                if special and keyword == "SHIELD":
                    index = read_paths(tokens, index + 3, context, special)
                    continue
                if special and keyword == "RECT":
                    layer = tokens[index + 2]
                    values = [int(value) for value in (tokens[index + 4], tokens[index + 5], tokens[index + 8], tokens[index + 9])]
                    if layer in context["widths"]:
                        context["wires"].add_patch(layer, *values)
                    index += 11
                    continue
            index += 1
    except (IndexError, ValueError, TypeError):
        raise InputError(f"{context['path']}: cannot parse the routing of net {context['net']}")


# RASTER

class Raster:
    def __init__(self, die, width):
        self.x0, self.y0, x1, y1 = die
        self.width = width
        self.units_per_pixel = (x1 - self.x0) / width
        self.height = max(1, round((y1 - self.y0) / self.units_per_pixel))

    def coverage(self, boxes):
        # exact covered area per pixel: each box is split into four signed corner quadrants
        columns, rows = self.width, self.height
        total = np.zeros((rows + 2) * (columns + 2))
        boxes = np.asarray(boxes, dtype=np.float64).reshape(-1, 4)
        for start in range(0, len(boxes), 200000):
            chunk = boxes[start:start + 200000]
            left = np.clip((chunk[:, 0] - self.x0) / self.units_per_pixel, 0, columns)
            right = np.clip((chunk[:, 2] - self.x0) / self.units_per_pixel, 0, columns)
            bottom = np.clip((chunk[:, 1] - self.y0) / self.units_per_pixel, 0, rows)
            top = np.clip((chunk[:, 3] - self.y0) / self.units_per_pixel, 0, rows)
            indices = []
            weights = []
            for x, y, sign in ((left, bottom, 1), (right, bottom, -1), (left, top, -1), (right, top, 1)):
                column = np.floor(x).astype(np.int64)
                row = np.floor(y).astype(np.int64)
                x_part = column + 1 - x
                y_part = row + 1 - y
                for column_step, x_weight in ((0, x_part), (1, 1 - x_part)):
                    for row_step, y_weight in ((0, y_part), (1, 1 - y_part)):
                        indices.append((row + row_step) * (columns + 2) + column + column_step)
                        weights.append(sign * x_weight * y_weight)
            total += np.bincount(np.concatenate(indices), weights=np.concatenate(weights), minlength=total.size)
        grid = total.reshape(rows + 2, columns + 2).cumsum(axis=0).cumsum(axis=1)[:rows, :columns]
        return np.clip(grid, 0, None)[::-1]

    def outlines(self, boxes, thickness):
        step = thickness * self.units_per_pixel
        edges = []
        for x0, y0, x1, y1 in boxes:
            edges += [(x0, y0, x1, y0 + step), (x0, y1 - step, x1, y1),
                      (x0, y0 + step, x0 + step, y1 - step), (x1 - step, y0 + step, x1, y1 - step)]
        return np.clip(self.coverage(edges), 0, 1)


def smooth(grid, passes):
    for _ in range(passes):
        padded = np.pad(grid, ((1, 1), (0, 0)), mode="edge")
        grid = (padded[:-2] + 2 * padded[1:-1] + padded[2:]) / 4
        padded = np.pad(grid, ((0, 0), (1, 1)), mode="edge")
        grid = (padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:]) / 4
    return grid


def blend(image, colour, opacity):
    opacity = opacity[:, :, None]
    image *= 1 - opacity
    image += opacity * np.asarray(colour)


def saturating(density, half, full):
    return full * (1 - np.exp(-density / half))


def draw(design, width, routing, supply):
    raster = Raster(design["die"], width)
    image = np.empty((raster.height, raster.width, 3))
    image[:] = BACKGROUND

    # at a few um a pixel the 3.78 um rows beat against the pixel grid unless smoothed
    cells = smooth(np.clip(raster.coverage(design["cells"]), 0, 1), CELL_SMOOTHING)
    blend(image, CELL, CELL_OPACITY * cells)

    margin = SPARE_MARGIN * design["scale"]
    spares = [(x0 - margin, y0 - margin, x1 + margin, y1 + margin) for x0, y0, x1, y1 in design["spares"]]
    if spares:
        blend(image, SPARE, np.clip(raster.coverage(spares), 0, 1))

    macros = np.clip(raster.coverage(design["macros"]), 0, 1)
    blend(image, MACRO_FILL, MACRO_FILL_OPACITY * macros)

    if supply and design["supply"] is not None:
        blend(image, SUPPLY, SUPPLY_OPACITY * np.clip(raster.coverage(design["supply"].boxes()), 0, 1))

    if routing:
        for layers, colour, half, full in ROUTING_GROUPS:
            boxes = design["signal"].boxes(layers)
            if len(boxes):
                density = smooth(raster.coverage(boxes), ROUTING_SMOOTHING)
                blend(image, colour, saturating(density, half, full))
        boxes = design["clock"].boxes()
        if len(boxes):
            density = smooth(raster.coverage(boxes), ROUTING_SMOOTHING)
            blend(image, CLOCK, saturating(density, CLOCK_DENSITY, CLOCK_OPACITY))

    # outlines drawn last stay sharp over the routing
    thickness = max(1.2, width / 700)
    blend(image, MACRO_EDGE, raster.outlines(design["macros"], thickness))

    x0, y0, x1, y1 = design["die"]
    blend(image, DIE_EDGE, raster.outlines([design["die"]], 1.0))

    marks = []
    reach = 3 * raster.units_per_pixel
    half = 0.5 * raster.units_per_pixel
    for x, y in design["pins"]:
        nearest = min((x - x0, "west"), (x1 - x, "east"), (y - y0, "south"), (y1 - y, "north"))[1]
        if nearest in ("west", "east"):
            edge = x0 if nearest == "west" else x1 - reach
            marks.append((edge, y - half, edge + reach, y + half))
        else:
            edge = y0 if nearest == "south" else y1 - reach
            marks.append((x - half, edge, x + half, edge + reach))
    if marks:
        blend(image, PIN, np.clip(raster.coverage(marks), 0, 1))

    # a one pixel white margin frames the die
    framed = np.empty((raster.height + 2, raster.width + 2, 3))
    framed[:] = OUTSIDE
    framed[1:-1, 1:-1] = image
    return framed


# PNG

def write_png(path, image):
    pixels = np.clip(np.rint(image * 255), 0, 255).astype(np.uint8)
    height, width, _ = pixels.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), pixels.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a PNG picture.")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or macro LEF (repeat)")
    parser.add_argument("--width", type=int, default=1200, help="picture width in pixels")
    parser.add_argument("--output", required=True, help="PNG file to write")
    parser.add_argument("--no-routing", action="store_true", help="draw cells and macros only")
    parser.add_argument("--supply", action="store_true", help="also draw the supply stripes and rings")
    arguments = parser.parse_args()
    if arguments.width < 16:
        parser.error("--width must be at least 16")

    started = time.time()
    try:
        library = {"layers": {}, "vias": {}, "macros": {}, "routing": []}
        for path in arguments.lef:
            read_lef(path, library)
        if not library["routing"]:
            raise InputError("the LEF files define no routing layer")
        design = read_def(arguments.def_path, library, not arguments.no_routing, arguments.supply)
        if not design["cells"] and not design["macros"]:
            raise InputError(f"{arguments.def_path}: no placed cells or macros")
        if not arguments.no_routing and not design["signal"].rectangles and not design["clock"].rectangles:
            raise InputError(f"{arguments.def_path}: no routed wires (use --no-routing for a placement)")
    except InputError as error:
        print(f"draw_layout: error: {error}", file=sys.stderr)
        return 1

    image = draw(design, arguments.width, not arguments.no_routing, arguments.supply)
    write_png(arguments.output, image)

    figures = [f"cells {len(design['cells'])} ({design['skipped']} filler and antenna left out)",
               f"macros {len(design['macros'])}", f"pins {len(design['pins'])}"]
    if not arguments.no_routing:
        figures.append(f"nets {design['nets']} ({design['clock_nets']} clock)")
        lengths = []
        for layer in library["routing"]:
            total = design["signal"].length.get(layer, 0) + design["clock"].length.get(layer, 0)
            if total:
                lengths.append(f"{layer} {total / design['scale'] / 1000:.1f}")
        figures.append("wire mm " + " ".join(lengths))
    figures.append(f"{image.shape[1]}x{image.shape[0]} px in {time.time() - started:.1f} s")
    print(", ".join(figures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
