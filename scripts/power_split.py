#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from hold_cells import read_netlist, table
from power_units import CLOCK_GATE, CLOCK_PINS, FLOP_OR_LATCH, OUTPUT_PINS, REPEATER, clock_nets, named_unit

SUPPLY_V = 1.2
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_CAP = re.compile(r"^\s*capacitance\s*:\s*([0-9.eE+-]+)")
REPAIR_NAME = re.compile(r"(rebuffer|split|wire|max_cap|max_length|clone|place|input|output)\d+$")


def fail(message):
    raise SystemExit(f"power_split: {message}")


def plain(name):
    return name.replace("\\", "")


# INPUTS
def read_parts(path):
    parts = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                internal, switching, leakage = (1e3 * float(value) for value in fields[2:5])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            parts[plain(fields[0])] = (internal, switching, leakage)
    if not parts:
        fail(f"{path}: no instance")
    return parts


def read_locations(path):
    locations = {}
    with open(path) as lines:
        units = None
        inside = False
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    locations[plain(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    if units is None or not locations:
        fail(f"{path}: no units or no placed components")
    return locations


def read_net_caps(path):
    names = {}
    caps = {}
    with open(path) as lines:
        section = None
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith("*D_NET") and len(line.split()) == 2:
                    key, name = line.split()
                    names[key] = plain(name)
                    continue
                if line.strip() and not line.startswith("*"):
                    continue
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = "nets"
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                caps[names.get(key, plain(key))] = float(cap)
    if not caps:
        fail(f"{path}: no *D_NET")
    return caps


def read_pin_caps(path, masters):
    caps = {}
    cell = None
    pin = None
    with open(path) as lines:
        for line in lines:
            match = LIBERTY_CELL.match(line)
            if match:
                cell = match.group(1) if match.group(1) in masters else None
                continue
            if cell is None:
                continue
            match = LIBERTY_PIN.match(line)
            if match:
                pin = match.group(1)
                continue
            match = LIBERTY_CAP.match(line)
            if match and pin is not None and (cell, pin) not in caps:
                caps[(cell, pin)] = float(match.group(1))
    return caps


# STEINER ESTIMATE
# A rectilinear spanning tree over the pins' cell origins stands in for the
# routed tree, only to share a net's wire between its loads.
def tree_length(points):
    if len(points) < 2:
        return 0.0
    left = {index: math.inf for index in range(1, len(points))}
    last = 0
    length = 0.0
    while left:
        for index in left:
            distance = abs(points[index][0] - points[last][0]) + abs(points[index][1] - points[last][1])
            if distance < left[index]:
                left[index] = distance
        last = min(left, key=left.get)
        length += left.pop(last)
    return length


def mw(value):
    return f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Power of a routed layout split for diagnosis: the clock "
                                                 "tree by buffer level and sink group, the registers by part "
                                                 "with the scan steps' share of their output nets, and the "
                                                 "logic by net.")
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True, help="the typical corner's parasitics that power used")
    parser.add_argument("--liberty", required=True, help="the typical standard-cell library")
    parser.add_argument("--top-nets", type=int, default=15)
    arguments = parser.parse_args()

    inputs, outputs, instances, loads = read_netlist(arguments.netlist)
    parts = read_parts(arguments.instances)
    locations = read_locations(arguments.def_file)
    net_caps = read_net_caps(arguments.spef)
    missing = [cell for cell in instances if cell not in parts]
    if missing:
        fail(f"{len(missing)} instances without a power line, first {missing[0]}")

    drivers = {}
    for cell, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = cell
    clocks = clock_nets(instances, drivers)

    def output_nets(cell):
        return [net for pin, nets in instances[cell][1].items() if pin in OUTPUT_PINS for net in nets]

    # A repeater fed from a clock net counts as a tree cell even where its
    # output drives nothing, so that buffers left without loads are found.
    def is_tree(cell):
        master, pins = instances[cell]
        if CLOCK_GATE.match(master):
            return True
        if not REPEATER.match(master):
            return False
        return any(net in clocks for net in output_nets(cell)) or any(net in clocks for net in pins.get("A", []))

    def total(cell):
        return sum(parts[cell])

    # CLOCK TREE
    tree = [cell for cell in instances if is_tree(cell)]
    tree_set = set(tree)
    parent = {}
    for cell in tree:
        master, pins = instances[cell]
        inputs_of = pins.get("CLK" if CLOCK_GATE.match(master) else "A", [])
        source = drivers.get(inputs_of[0]) if inputs_of else None
        parent[cell] = source if source in tree_set else None
    children = defaultdict(list)
    for cell, above in parent.items():
        if above is not None:
            children[above].append(cell)

    level = {}
    for cell in tree:
        depth, walk = 1, cell
        while parent[walk] is not None:
            walk = parent[walk]
            depth += 1
            if depth > 200:
                fail(f"the clock tree loops at {cell}")
        level[cell] = depth

    def sink_unit(cell, pin):
        master = instances[cell][0]
        if master.startswith("RM_"):
            return "SRAMs"
        if CLOCK_GATE.match(master):
            return None
        return named_unit(cell) or "other"

    direct_sinks = defaultdict(list)
    for cell in tree:
        for net in output_nets(cell):
            for load, pin in loads[net]:
                if pin in CLOCK_PINS and load not in tree_set:
                    direct_sinks[cell].append(sink_unit(load, pin))

    below = {}
    for cell in sorted(tree, key=lambda name: -level[name]):
        units = defaultdict(int)
        for unit in direct_sinks[cell]:
            units[unit] += 1
        for child in children[cell]:
            for unit, count in below[child].items():
                units[unit] += count
        below[cell] = units

    def tree_group(cell):
        units = below[cell]
        if not units:
            return "no sink"
        if len(units) == 1:
            return next(iter(units))
        return "shared"

    print("Clock tree by buffer level (level 1 is driven by the clk port)")
    print()
    by_level = defaultdict(lambda: [0, 0.0, 0.0])
    for cell in tree:
        entry = by_level[level[cell]]
        entry[0] += 1
        entry[1] += parts[cell][1]
        entry[2] += total(cell)
    body = [[str(depth), str(by_level[depth][0]), mw(by_level[depth][1]), mw(by_level[depth][2])]
            for depth in sorted(by_level)]
    print("\n".join(table(["level", "cells", "switching mW", "total mW"], body,
                          ["all", str(len(tree)), mw(sum(e[1] for e in by_level.values())),
                           mw(sum(e[2] for e in by_level.values()))], "text")))
    print()

    print("Clock tree by sink group (a cell whose subtree clocks one unit only counts there)")
    print()
    by_group = defaultdict(lambda: [0, 0, 0.0])
    for cell in tree:
        group = tree_group(cell)
        entry = by_group[group]
        entry[0] += 1
        entry[1] += len(direct_sinks[cell])
        entry[2] += total(cell)
    body = [[group, str(by_group[group][0]), str(by_group[group][1]), mw(by_group[group][2])]
            for group in sorted(by_group, key=lambda name: -by_group[name][2])]
    print("\n".join(table(["sink group", "tree cells", "sinks driven", "total mW"], body,
                          ["all", str(len(tree)), str(sum(e[1] for e in by_group.values())),
                           mw(sum(e[2] for e in by_group.values()))], "text")))
    print()

    print("Shared tree cells by level, with the units below them")
    print()
    shared = defaultdict(lambda: [0, 0.0])
    for cell in tree:
        if tree_group(cell) == "shared":
            shared[level[cell]][0] += 1
            shared[level[cell]][1] += total(cell)
    body = [[str(depth), str(shared[depth][0]), mw(shared[depth][1])] for depth in sorted(shared)]
    print("\n".join(table(["level", "cells", "total mW"], body,
                          ["all", str(sum(e[0] for e in shared.values())), mw(sum(e[1] for e in shared.values()))],
                          "text")))
    print()

    named = [("early SRAM clock buffers", re.compile(r"early_clock_\d+$")),
             ("late output leaf buffers", re.compile(r"late_output_\d+$")),
             ("solver control leaf buffers", re.compile(r"solver_leaf_\d+$")),
             ("clock gates", None)]
    body = []
    for label, pattern in named:
        cells = [cell for cell in tree if (CLOCK_GATE.match(instances[cell][0]) if pattern is None
                                           else pattern.search(cell))]
        body.append([label, str(len(cells)), mw(sum(total(cell) for cell in cells))])
    loadless = [cell for cell in tree if not direct_sinks[cell] and not children[cell]]
    body.append(["tree cells without a load", str(len(loadless)), mw(sum(total(cell) for cell in loadless))])
    print("\n".join(table(["tree cells", "count", "total mW"], body, ["", "", ""], "text")[:-2]))
    for cell in loadless:
        print(f"  no load: {cell} ({instances[cell][0]}), level {level[cell]}, {mw(total(cell))} mW")
    print()

    # Path from the root to each early digit gate
    gates = [cell for cell in tree if CLOCK_GATE.match(instances[cell][0]) and "u_gram_fetch" in cell
             and re.search(r"u_(lower|upper)_gate", cell)]
    for gate in sorted(gates):
        chain = []
        walk = parent[gate]
        while walk is not None:
            chain.append(walk)
            walk = parent[walk]
        print(f"  gate {gate}: level {level[gate]}, fed by {parent[gate]}, "
              f"{len(direct_sinks[gate])} sinks, units below its feed {dict(below[parent[gate]]) if parent[gate] else {}}")
    print()

    # REGISTERS
    flops = [cell for cell, (master, pins) in instances.items() if FLOP_OR_LATCH.match(master)]
    masters = {instances[cell][0] for cell in instances}
    pin_caps = read_pin_caps(arguments.liberty, masters)
    by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    step_lengths = []
    uncapped = 0
    for cell in flops:
        unit = named_unit(cell) or "other"
        internal, switching, leakage = parts[cell]
        entry = by_unit[unit]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        q_nets = instances[cell][1].get("Q", [])
        if not q_nets:
            continue
        net = q_nets[0]
        scan_loads = [(load, pin) for load, pin in loads[net] if pin == "SCD"]
        cap = net_caps.get(plain(net))
        if not scan_loads or cap is None:
            uncapped += bool(scan_loads)
            continue
        sinks = [(load, pin) for load, pin in loads[net] if load != cell and pin not in OUTPUT_PINS]
        points = [locations[cell]] + [locations[load] for load, pin in sinks if load in locations]
        others = [locations[cell]] + [locations[load] for load, pin in sinks if pin != "SCD" and load in locations]
        with_scan, without_scan = tree_length(points), tree_length(others)
        step_lengths.append(with_scan - without_scan)
        sink_cap = sum(pin_caps.get((instances[load][0], pin), 0.0) for load, pin in sinks)
        scan_pin_cap = sum(pin_caps.get((instances[load][0], pin), 0.0) for load, pin in scan_loads)
        wire_cap = max(cap - sink_cap, 0.0)
        share = wire_cap * ((with_scan - without_scan) / with_scan if with_scan > 0 else 0.0) + scan_pin_cap
        fraction = min(share / cap, 1.0) if cap > 0 else 0.0
        entry[4] += switching * fraction
        entry[5] += share

    print("Registers by unit: internal (clock and data pins), switching (output nets) and the share of the")
    print("output nets' switching that the scan step to the next register's SCD pin loads (estimate)")
    print()
    body = [[unit, str(e[0]), mw(e[1]), mw(e[2]), mw(e[3]), mw(e[4]), f"{e[5]:.1f}"]
            for unit, e in sorted(by_unit.items(), key=lambda item: -(item[1][1] + item[1][2]))]
    totals = [sum(e[index] for e in by_unit.values()) for index in range(6)]
    print("\n".join(table(["unit", "flops", "internal", "switching", "leakage", "scan share", "scan pF"], body,
                          ["total", str(totals[0]), mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(totals[4]),
                           f"{totals[5]:.1f}"], "text")))
    print(f"Scan steps measured: {len(step_lengths)}, {sum(step_lengths) / 1000:.1f} mm of spanning-tree length "
          f"added by the SCD loads; {uncapped} scan-driving nets without parasitics.")
    print()

    # Scan steps through buffers (repair on a shift path)
    step_buffers = []
    for cell, (master, pins) in instances.items():
        if cell in tree_set or not REPEATER.match(master):
            continue
        nets = output_nets(cell)
        if nets and all(pin in ("SCD", "A") for net in nets for load, pin in loads[net]) \
                and any(pin == "SCD" for net in nets for load, pin in loads[net]):
            step_buffers.append(cell)
    print(f"Buffers that drive only scan inputs or further such buffers: {len(step_buffers)}, "
          f"{mw(sum(total(cell) for cell in step_buffers))} mW")
    print()

    # LOGIC
    logic = [cell for cell, (master, pins) in instances.items()
             if cell not in tree_set and not FLOP_OR_LATCH.match(master) and not master.startswith("RM_")
             and not CLOCK_GATE.match(master)]
    kinds = defaultdict(lambda: [0, 0.0, 0.0])
    for cell in logic:
        master = instances[cell][0]
        if re.search(r"hold\d+$", cell):
            kind = "hold cells"
        elif REPEATER.match(master) and REPAIR_NAME.search(cell):
            kind = "repair and port buffers"
        elif REPEATER.match(master):
            kind = "other buffers and inverters"
        else:
            kind = "logic gates"
        kinds[kind][0] += 1
        kinds[kind][1] += parts[cell][1]
        kinds[kind][2] += total(cell)
    body = [[kind, str(e[0]), mw(e[1]), mw(e[2])] for kind, e in sorted(kinds.items(), key=lambda item: -item[1][2])]
    print("\n".join(table(["logic kind", "cells", "switching mW", "total mW"], body,
                          ["all", str(sum(e[0] for e in kinds.values())), mw(sum(e[1] for e in kinds.values())),
                           mw(sum(e[2] for e in kinds.values()))], "text")))
    print()

    nets = []
    for cell in logic + flops:
        for net in output_nets(cell):
            nets.append((parts[cell][1], net, cell, instances[cell][0], len(loads[net]) - 1, net_caps.get(plain(net), 0.0)))
    nets.sort(reverse=True)
    print(f"Output nets with the most switching power (top {arguments.top_nets} of logic and registers)")
    print()
    body = [[net, master, str(fanout), f"{1000 * cap:.1f}", mw(power)]
            for power, net, cell, master, fanout, cap in nets[:arguments.top_nets]]
    print("\n".join(table(["net", "driver", "loads", "fF", "switching mW"], body, ["", "", "", "", ""], "text")[:-2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
