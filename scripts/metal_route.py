#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter


class RouteError(Exception):
    pass


# DEF SECTIONS
def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def find_section(lines, keyword):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"{keyword} \d+ ;$", line):
            start = index
        elif start is not None and line == f"END {keyword}":
            end = index
            break
    if start is None or end is None:
        raise RouteError(f"no {keyword} section")
    return start, end


def split_entries(lines):
    entries = []
    for line in lines:
        if line.lstrip().startswith("- "):
            entries.append([line])
        elif entries:
            entries[-1].append(line)
        else:
            raise RouteError(f"text before the first entry: {line.strip()}")
    return entries


def entry_name(entry):
    return entry[0].split()[1]


def read_net_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not names:
        raise RouteError(f"{path} names no net")
    return names


def section_entries(lines, keyword):
    start, end = find_section(lines, keyword)
    entries = split_entries(lines[start + 1:end])
    count = int(lines[start].split()[1])
    if count != len(entries):
        raise RouteError(f"{keyword} declares {count} entries and holds {len(entries)}")
    return start, end, entries


# TECHNOLOGY
def read_technology(lef_path, def_lines):
    units = None
    for line in def_lines[:50]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
    if units is None:
        raise RouteError("no DEF units")

    widths = {}
    via_layers = {}
    layer = via = None
    routing = False
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None and layer is None:
                layer = words[1]
                routing = False
            elif words[0].upper() == "VIA" and len(words) <= 3 and layer is None:
                via = words[1]
                via_layers[via] = []
            elif words[0] == "END" and len(words) > 1 and words[1] in (layer, via):
                layer = via = None
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                routing = True
            elif layer and routing and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
                widths[layer] = round(float(words[1]) * units)
            elif via and words[0] == "LAYER":
                via_layers[via].append(words[1].rstrip(";"))

    start, end = find_section(def_lines, "VIAS")
    for line in def_lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            via = words[1]
            via_layers[via] = []
        if "LAYERS" in words:
            position = words.index("LAYERS")
            via_layers[via] += words[position + 1:position + 4]
        for position, word in enumerate(words):
            if word == "RECT" and words[position - 1] == "+":
                via_layers[via].append(words[position + 1])
    via_layers = {name: [layer for layer in found if layer in widths] for name, found in via_layers.items()}
    return units, widths, via_layers


def read_rules(def_lines):
    rules = {}
    try:
        start, end = find_section(def_lines, "NONDEFAULTRULES")
    except RouteError:
        return rules
    rule = None
    for line in def_lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            rule = rules.setdefault(words[1], {})
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rule[words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


# NET ENTRIES
def parse_net(entry):
    tokens = " ".join(entry).split()
    if tokens[-1] != ";":
        raise RouteError(f"net {tokens[1]} does not end with ;")
    tokens = tokens[2:-1]
    position = 0
    while position < len(tokens) and tokens[position] == "(":
        close = tokens.index(")", position)
        position = close + 1
    connections = tokens[:position]
    attributes = []
    wiring = []
    while position < len(tokens):
        if tokens[position] != "+":
            raise RouteError(f"unexpected {tokens[position]} in a net")
        keyword = tokens[position + 1]
        following = position + 2
        while following < len(tokens) and tokens[following] != "+":
            following += 1
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wiring.append(tokens[position + 2:following])
        else:
            attributes.append(tokens[position + 1:following])
        position = following
    return connections, attributes, wiring


def wire_shapes(wiring, default_widths, rule_widths, via_layers):
    rects = []
    vias = []
    lengths = Counter()
    for words in wiring:
        paths = [[]]
        for word in words:
            if word == "NEW":
                paths.append([])
            else:
                paths[-1].append(word)
        for path in paths:
            layer = path[0]
            position = 1
            tapered = False
            if path[position] == "TAPER":
                tapered = True
                position += 1
            elif path[position] in ("TAPERRULE", "STYLE", "MASK"):
                raise RouteError(f"{path[position]} in wiring is not handled")
            last = None
            while position < len(path):
                word = path[position]
                if word == "(":
                    close = path.index(")", position)
                    values = path[position + 1:close]
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    width = default_widths[layer] if tapered else rule_widths.get(layer, default_widths[layer])
                    extension = int(values[2]) if len(values) > 2 else width // 2
                    point = (x, y, extension)
                    if last is not None:
                        rects.append((layer, segment_rect(last, point, width)))
                        lengths[layer] += abs(x - last[0]) + abs(y - last[1])
                    last = point
                    position = close + 1
                elif word == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in path[position + 2:position + 6])
                    rects.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                    position += 7
                elif word == "VIRTUAL":
                    raise RouteError("VIRTUAL wiring is not handled")
                else:
                    vias.append((layer, word, last[0], last[1]))
                    others = [name for name in via_layers.get(word, []) if name != layer]
                    if position + 1 < len(path):
                        if not others:
                            raise RouteError(f"layers of via {word} are not known")
                        layer = others[0]
                    last = (last[0], last[1], 0)
                    position += 1
    return rects, vias, lengths


def segment_rect(first, second, width):
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = sorted([first, second])
    if y1 == y2 and x1 != x2:
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2 and y1 != y2:
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    if x1 == x2 and y1 == y2:
        extension = max(e1, e2)
        return (x1 - extension, y1 - extension, x1 + extension, y1 + extension)
    raise RouteError(f"diagonal wire from {first} to {second}")


def special_entry(name, connections, attributes, rects, vias):
    lines = [f"    - {name} {' '.join(connections)}".rstrip()]
    routed = [f"{layer} 0 ( {x} {y} ) {via}" for layer, via, x, y in vias]
    for index, text in enumerate(routed):
        lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {text}")
    # A special rectangle needs one even side, so a patch that has none is
    # written as two overlapping rectangles one unit narrower.
    for layer, (x1, y1, x2, y2) in rects:
        if (x2 - x1) % 2 and (y2 - y1) % 2:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2 - 1} {y2} )")
            lines.append(f"      + RECT {layer} ( {x1 + 1} {y1} ) ( {x2} {y2} )")
        else:
            lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for words in attributes:
        if words[0] in ("USE", "SOURCE", "WEIGHT", "PROPERTY"):
            lines.append(f"      + {' '.join(words)}")
    lines[-1] += " ;"
    return lines


# HOLD
# Every net but the changed ones becomes a special net whose wires the router
# sees only as obstacles, and the changed nets lose any wiring they still have.
def hold(arguments):
    lines = read_lines(arguments.def_file)
    changed = read_net_list(arguments.nets)
    units, default_widths, via_layers = read_technology(arguments.tech_lef, lines)
    rules = read_rules(lines)
    special_start, special_end, special = section_entries(lines, "SPECIALNETS")
    nets_start, nets_end, nets = section_entries(lines, "NETS")

    by_name = {entry_name(entry): entry for entry in nets}
    missing = [name for name in changed if name not in by_name]
    if missing:
        raise RouteError(f"{len(missing)} changed nets are not in the DEF, first {missing[0]}")

    changed_set = set(changed)
    held = []
    routed = []
    stripped = 0
    unwired = 0
    for entry in nets:
        name = entry_name(entry)
        connections, attributes, wiring = parse_net(entry)
        if name in changed_set:
            if wiring:
                stripped += 1
            text = [f"    - {name} {' '.join(connections)}".rstrip()]
            text += [f"      + {' '.join(words)}" for words in attributes]
            text[-1] += " ;"
            routed.append(text)
            continue
        if not wiring and connections.count("(") > 1:
            unwired += 1
        rule = next((words[1] for words in attributes if words[0] == "NONDEFAULTRULE"), None)
        rects, vias, _ = wire_shapes(wiring, default_widths, rules.get(rule, {}), via_layers)
        held.append(special_entry(name, connections, attributes, rects, vias))

    output = lines[:special_start]
    output.append(f"SPECIALNETS {len(special) + len(held)} ;")
    output += lines[special_start + 1:special_end]
    for entry in held:
        output += entry
    output += lines[special_end:nets_start]
    output.append(f"NETS {len(routed)} ;")
    for entry in routed:
        output += entry
    output += lines[nets_end:]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))

    print(f"Hold: {len(held)} nets held as special wiring, {len(routed)} nets to route")
    if stripped:
        print(f"Hold: wiring removed from {stripped} changed nets")
    if unwired:
        print(f"Hold: {unwired} held nets with two or more pins have no wiring")


# SPLICE
# Only the changed nets' entries are replaced, each by its own text from the
# patched DEF with the router's wiring added, so every other line stays as it was.
def splice(arguments):
    lines = read_lines(arguments.def_file)
    routed_lines = read_lines(arguments.routed)
    changed = read_net_list(arguments.nets)
    changed_set = set(changed)
    units, default_widths, via_layers = read_technology(arguments.tech_lef, lines)

    for keyword in ("COMPONENTS", "PINS"):
        start, _ = find_section(lines, keyword)
        routed_start, _ = find_section(routed_lines, keyword)
        if lines[start] != routed_lines[routed_start]:
            raise RouteError(f"the router changed the {keyword} count: {routed_lines[routed_start]}")

    _, _, routed_nets = section_entries(routed_lines, "NETS")
    routed_by_name = {entry_name(entry): entry for entry in routed_nets}
    if set(routed_by_name) != changed_set:
        extra = sorted(set(routed_by_name) - changed_set)
        lost = sorted(changed_set - set(routed_by_name))
        raise RouteError(f"routed nets differ from the list: {len(extra)} new, {len(lost)} lost")

    defined_vias = set(via_layers)
    nets_start, nets_end, nets = section_entries(lines, "NETS")
    output_nets = []
    length = Counter()
    via_count = Counter()
    unrouted = []
    single = 0
    for entry in nets:
        name = entry_name(entry)
        if name not in changed_set:
            output_nets += entry
            continue
        connections, attributes, patched_wiring = parse_net(entry)
        routed_connections, _, wiring = parse_net(routed_by_name[name])
        if sorted(pairs(connections)) != sorted(pairs(routed_connections)):
            raise RouteError(f"net {name} has other connections after routing")
        if not wiring:
            if len(pairs(connections)) < 2 and not patched_wiring:
                output_nets += entry
                single += 1
            else:
                unrouted.append(name)
            continue
        _, vias, lengths = wire_shapes(wiring, default_widths, {}, via_layers)
        length.update(lengths)
        for _, via, _, _ in vias:
            if via not in defined_vias:
                raise RouteError(f"net {name} uses via {via}, which the patched DEF does not define")
            via_count[via] += 1
        if patched_wiring:
            text = [f"    - {name} {' '.join(connections)}".rstrip()]
            text += [f"      + {' '.join(words)}" for words in attributes]
        else:
            text = entry[:-1] + [entry[-1].rstrip().removesuffix(";").rstrip()]
        routing = routed_by_name[name][1:]
        first = next(index for index, line in enumerate(routing) if line.lstrip().startswith("+ ROUTED"))
        text += [line for line in routing[first:] if not line.lstrip().startswith("+ ") or line.lstrip().startswith("+ ROUTED")]
        if not text[-1].endswith(";"):
            text[-1] += " ;"
        output_nets += text
    if unrouted:
        raise RouteError(f"{len(unrouted)} changed nets have no wiring, first {unrouted[0]}")

    output = lines[:nets_start + 1] + output_nets + lines[nets_end:]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))

    with open(arguments.drc) as handle:
        violations = sum(1 for line in handle if line.startswith("violation type"))
    report = [f"nets routed: {len(changed) - single}", f"nets left with one pin and no wires: {single}",
              f"router violations: {violations}"]
    report.append(f"wire added: {sum(length.values()) / units:.1f} um")
    for layer in sorted(length):
        report.append(f"  {layer}: {length[layer] / units:.1f} um")
    report.append(f"vias added: {sum(via_count.values())}")
    for via in sorted(via_count):
        report.append(f"  {via}: {via_count[via]}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    if violations:
        raise RouteError(f"the router left {violations} violations")


# BLOCKERS
# A spare's output was never routed in the base, so held wires may cover it.
# The nets whose Metal1 or Metal2 shapes, or Via1 cuts, lie over a cell that
# the router could not reach are added to the changed list and routed again.
def blockers(arguments):
    lines = read_lines(arguments.def_file)
    changed = set(read_net_list(arguments.nets))
    units, default_widths, via_layers = read_technology(arguments.tech_lef, lines)
    rules = read_rules(lines)
    with open(arguments.log) as handle:
        cells = sorted(set(re.findall(r"No access point for (\S+)/\w+ \(", handle.read())))
    areas = []
    if not cells and arguments.drc:
        margin = units
        with open(arguments.drc) as handle:
            for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", handle.read()):
                x1, y1, x2, y2 = (round(float(value) * units) for value in match.groups())
                areas.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    if not cells and not areas:
        raise RouteError(f"{arguments.log} names no pin without access, and the router left no violation")
    sizes = {}
    macro = None
    with open(arguments.cell_lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    _, _, components = section_entries(lines, "COMPONENTS")
    boxes = []
    wanted = set(cells)
    for entry in components:
        words = " ".join(entry).split()
        if words[1] not in wanted:
            continue
        place = words.index("(")
        x, y = int(words[place + 1]), int(words[place + 2])
        width, height = sizes[words[2]]
        if words[place + 4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
        wanted.discard(words[1])
    if wanted:
        raise RouteError(f"{len(wanted)} cells are not in the DEF, first {sorted(wanted)[0]}")
    boxes += areas
    _, _, nets = section_entries(lines, "NETS")
    found = []
    for entry in nets:
        name = entry_name(entry)
        if name in changed:
            continue
        connections, attributes, wiring = parse_net(entry)
        if not wiring:
            continue
        rule = next((words[1] for words in attributes if words[0] == "NONDEFAULTRULE"), None)
        rects, vias, _ = wire_shapes(wiring, default_widths, rules.get(rule, {}), via_layers)
        shapes = [box for layer, box in rects if layer in ("Metal1", "Metal2")]
        shapes += [(x, y, x + 1, y + 1) for layer, via, x, y in vias if "Metal1" in via_layers.get(via, [])]
        if any(x1 < bx2 and x2 > bx1 and y1 < by2 and y2 > by1
               for x1, y1, x2, y2 in shapes for bx1, by1, bx2, by2 in boxes):
            found.append(name)
    with open(arguments.nets, "a") as handle:
        handle.write("".join(f"{name}\n" for name in found))
    print(f"Blockers: {len(found)} held nets over {len(cells)} cells without pin access and {len(areas)} router violations"
          " join the changed nets")


def pairs(connections):
    words = [word for word in connections if word not in ("(", ")")]
    return list(zip(words[0::2], words[1::2]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("--def", dest="def_file", required=True)
    hold_parser.add_argument("--nets", required=True)
    hold_parser.add_argument("--tech-lef", required=True)
    hold_parser.add_argument("--output", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--def", dest="def_file", required=True)
    splice_parser.add_argument("--nets", required=True)
    splice_parser.add_argument("--tech-lef", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--drc", required=True)
    splice_parser.add_argument("--output", required=True)
    splice_parser.add_argument("--report", required=True)
    blockers_parser = commands.add_parser("blockers")
    blockers_parser.add_argument("--def", dest="def_file", required=True)
    blockers_parser.add_argument("--nets", required=True)
    blockers_parser.add_argument("--tech-lef", required=True)
    blockers_parser.add_argument("--cell-lef", required=True)
    blockers_parser.add_argument("--log", required=True)
    blockers_parser.add_argument("--drc")
    arguments = parser.parse_args()
    try:
        {"hold": hold, "splice": splice, "blockers": blockers}[arguments.command](arguments)
    except RouteError as error:
        print(f"metal route: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
