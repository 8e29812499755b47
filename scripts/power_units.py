#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from hold_cells import read_netlist, table

GROUPS = ["clock", "registers", "logic", "hold cells", "SRAMs"]
UNITS = ["lane 0", "lane 1", "staging registers", "dispatcher", "Gram digit copies", "Gram fetch",
         "merge and output", "object unit", "line buffer", "projection", "registration", "pixel input",
         "register file and port", "pass-through", "spare cells", "clock tree", "ports", "other"]
SIGNOFF_GROUPS = [("clock", "clock_power_mw", ["clock"]),
                  ("sequential", "sequential_power_mw", ["registers"]),
                  ("combinational", "combinational_power_mw", ["logic", "hold cells"]),
                  ("macro", "macro_power_mw", ["SRAMs"])]
TOLERANCE = 0.005

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
INPUT_PINS = {"A", "B", "C", "D", "A0", "A1", "A2", "B1", "B2", "C1", "A_N", "B_N", "S", "CLK", "GATE", "SCD", "SCE",
              "RESET_B", "SET_B"}
CLOCK_PINS = {"CLK", "A_CLK"}
FLOP_OR_LATCH = re.compile(r"sg13g2_(s?df|s?dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate)")
FILLER = re.compile(r"sg13g2_(fill|decap)")
HOLD_CELL = re.compile(r"hold\d+$")
PORT_BUFFER = re.compile(r"(input|output)\d+$|\w+_port\d+$")

# Digit copies first, so that the rest of the fetch falls to Gram fetch
UNIT_NAMES = [
    (re.compile(r"u_solver_core\.g_lane\[(\d+)\]\."), "lane {}"),
    (re.compile(r"u_solver_core\.u_dispatcher\.g_stage\[\d+\]\."), "staging registers"),
    (re.compile(r"u_solver_core\.u_dispatcher\."), "dispatcher"),
    (re.compile(r"u_solver_core\.u_gram_fetch\.((lower|upper)_digits\[|u_(lower|upper)_gate\.|g_copy\[)"),
     "Gram digit copies"),
    (re.compile(r"u_solver_core\.u_gram_fetch\."), "Gram fetch"),
    (re.compile(r"u_result_output\."), "merge and output"),
    (re.compile(r"u_object_unit\."), "object unit"),
    (re.compile(r"u_line_buffer\."), "line buffer"),
    (re.compile(r"u_projection\."), "projection"),
    (re.compile(r"u_registration\."), "registration"),
    (re.compile(r"u_pixel_input\."), "pixel input"),
    (re.compile(r"u_(register_file|cfg_port)\."), "register file and port"),
    (re.compile(r"u_raw_stage\d+\."), "pass-through"),
    (re.compile(r"spare_"), "spare cells"),
]


def fail(message):
    raise SystemExit(f"power_units: {message}")


def named_unit(name):
    for pattern, unit in UNIT_NAMES:
        match = pattern.match(name)
        if match:
            return unit.format(*match.groups())
    return None


def is_sequential(master):
    return master.startswith("RM_") or bool(FLOP_OR_LATCH.match(master) or CLOCK_GATE.match(master))


# POWER TABLE
def read_power(path):
    power = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                internal, switching, leakage, total = map(float, fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} appears twice")
            power[fields[0]] = (fields[1], total * 1e3)
    if not power:
        fail(f"{path}: no instance")
    return power


# CLOCK NETS
# Walk back from every clock pin through repeaters and clock gates, so that
# a buffer on any branch of a tree counts as clock, whatever its name.
def clock_nets(instances, drivers):
    pending = [nets[0] for master, pins in instances.values() for pin, nets in pins.items()
               if pin in CLOCK_PINS and nets]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master, pins = instances[driver]
        if REPEATER.match(master):
            pending.extend(pins.get("A", []))
        elif CLOCK_GATE.match(master):
            pending.extend(pins.get("CLK", []))
    return seen


# FORWARD CONES
class Cones:
    def __init__(self, instances, loads, outputs, unit_of):
        self.instances, self.loads, self.outputs, self.unit_of = instances, loads, outputs, unit_of
        self.reached = {}

    def step(self, name):
        units = set()
        followers = []
        for pin, nets in self.instances[name][1].items():
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                if net in self.outputs:
                    units.add("ports")
                for load, load_pin in self.loads[net]:
                    if load_pin in OUTPUT_PINS:
                        continue
                    if is_sequential(self.instances[load][0]):
                        units.add(self.unit_of(load))
                    else:
                        followers.append(load)
        return units, followers

    # A cell met again while its own cone is open adds nothing, which only
    # matters on a combinational loop.
    def units(self, start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if not expanded:
                if name in self.reached:
                    continue
                self.reached[name] = None
                stack.append((name, True))
                stack.extend((follower, False) for follower in self.step(name)[1])
                continue
            units, followers = self.step(name)
            for follower in followers:
                units |= self.reached[follower] or set()
            self.reached[name] = frozenset(units)
        return self.reached[start]


# LAYOUT
def analyse(name, power_path, netlist_path):
    report_path = Path(power_path).resolve().parent.parent / "report.json"
    try:
        figures = json.load(open(report_path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{name}: no sign-off report ({error})")
    needed = ["power_mw", *(key for label, key, parts in SIGNOFF_GROUPS)]
    if any(key not in figures for key in needed):
        fail(f"{name}: {report_path} holds no power figures")
    try:
        power = read_power(power_path)
    except OSError as error:
        fail(f"{name}: {error}")
    inputs, outputs, instances, loads = read_netlist(netlist_path)

    drivers = {}
    for cell, (master, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = cell
    clocks = clock_nets(instances, drivers)

    def on_clock_net(cell):
        master, pins = instances[cell]
        return bool(REPEATER.match(master)) and any(net in clocks for pin, nets in pins.items()
                                                    if pin in OUTPUT_PINS for net in nets)

    def direct_unit(cell):
        if on_clock_net(cell):
            return "clock tree"
        if PORT_BUFFER.match(cell):
            return "ports"
        return named_unit(cell)

    def unit_of(cell):
        return direct_unit(cell) or "other"

    for cell, (master, pins) in instances.items():
        unknown = [pin for pin in pins if pin not in OUTPUT_PINS | INPUT_PINS
                   and not (master.startswith("RM_") and pin.startswith("A_"))]
        if unknown:
            fail(f"{netlist_path}: pin {unknown[0]} of {cell} ({master}) has no known direction")

    missing = [cell for cell in power if cell not in instances]
    absent = [cell for cell in missing if not (FILLER.match(power[cell][0]) and power[cell][1] == 0.0)]
    if absent:
        fail(f"{len(absent)} instances of {power_path} are not in {netlist_path}, first {absent[0]}")
    unpowered = [cell for cell in instances if cell not in power]
    if unpowered:
        fail(f"{len(unpowered)} instances of {netlist_path} have no power line, first {unpowered[0]}")

    cones = Cones(instances, loads, outputs, unit_of)
    by_unit = defaultdict(lambda: defaultdict(float))
    split = [0, 0.0]
    unreached = [0, 0.0]
    for cell, (master, pins) in instances.items():
        total = power[cell][1]
        if master != power[cell][0]:
            fail(f"{cell} is {master} in the netlist and {power[cell][0]} in the power table")
        if master.startswith("RM_"):
            group = "SRAMs"
        elif CLOCK_GATE.match(master) or on_clock_net(cell):
            group = "clock"
        elif FLOP_OR_LATCH.match(master):
            group = "registers"
        elif HOLD_CELL.match(cell):
            group = "hold cells"
        else:
            group = "logic"

        unit = direct_unit(cell)
        if unit or is_sequential(master):
            units = {unit or "other"}
        else:
            units = cones.units(cell)
            if len(units) > 1:
                split[0] += 1
                split[1] += total
            if not units:
                units = {"other"}
                unreached[0] += 1
                unreached[1] += total
        for unit in units:
            if unit not in UNITS:
                fail(f"{cell} falls to unit '{unit}', which has no row")
            by_unit[unit][group] += total / len(units)

    total = sum(entry[1] for entry in power.values())
    if abs(total - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        fail(f"{name}: instances sum to {total:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
    return {"units": by_unit, "figures": figures, "total": total, "split": split, "unreached": unreached,
            "fillers": len(missing), "instances": len(instances)}


# REPORT
def mw(value):
    return f"{value:.3f}"


def plus(value):
    return f"{round(value, 3) + 0.0:+.3f}"


def group_totals(layout):
    return {group: sum(layout["units"][unit][group] for unit in layout["units"]) for group in GROUPS}


def unit_table(units, difference=False):
    show = plus if difference else mw
    body = [[unit, show(sum(units[unit].values())), *(show(units[unit][group]) for group in GROUPS)]
            for unit in UNITS if any(abs(value) > 5e-4 for value in units[unit].values())]
    total = ["total", show(sum(sum(entry.values()) for entry in units.values())),
             *(show(sum(units[unit][group] for unit in units)) for group in GROUPS)]
    return table(["unit", "total", *GROUPS], body, total, "text")


def print_layout(name, layout):
    figures = layout["figures"]
    groups = group_totals(layout)
    print(f"{name}: power in mW")
    print()
    body = []
    for label, key, parts in SIGNOFF_GROUPS:
        own = sum(groups[part] for part in parts)
        body.append([" + ".join(parts), mw(own), label, mw(figures[key]), plus(own - figures[key])])
    own = sum(groups.values())
    total = ["total", mw(own), "power", mw(figures["power_mw"]), plus(own - figures["power_mw"])]
    print("\n".join(table(["group", "mW", "sign-off group", "sign-off mW", "difference"], body, total, "text")))
    rest = max(abs(float(row[4])) for row in body)
    print(f"Sign-off counts every cell with a clock on its output as clock (tree buffers and clock gates) "
          f"and the hold cells ({mw(groups['hold cells'])} mW) as combinational. "
          + ("Counted the same way, the groups agree." if rest < 5e-4 else
             f"Counted the same way, a group still differs by up to {rest:.3f} mW."))
    print()
    print("\n".join(unit_table(layout["units"])))
    print()
    split, unreached = layout["split"], layout["unreached"]
    print(f"Instances: {layout['instances']} in the netlist, {layout['fillers']} filler cells of zero power "
          f"only in the power table.")
    print(f"Unnamed cells split evenly among units: {split[0]} ({mw(split[1])} mW). "
          f"Reaching no register, SRAM or port: {unreached[0]} ({mw(unreached[1])} mW), counted as other.")
    deviation = 100 * (layout["total"] - figures["power_mw"]) / figures["power_mw"]
    print(f"Sum over every instance {mw(layout['total'])} mW against sign-off's {mw(figures['power_mw'])} mW "
          f"({plus(deviation)}%, limit {100 * TOLERANCE:.1f}%).")
    print()


def main():
    parser = argparse.ArgumentParser(description="Power of routed layouts by unit and by group, in mW, "
                                                 "from sign-off's per-instance power table.")
    parser.add_argument("--layout", nargs=3, action="append", required=True,
                        metavar=("NAME", "INSTANCES_TSV", "NETLIST"))
    parser.add_argument("--budget", nargs=2, action="append", default=[], metavar=("NAME", "MW"),
                        help="fail where sign-off's power of the named layout exceeds this")
    arguments = parser.parse_args()

    layouts = [(name, analyse(name, power, netlist)) for name, power, netlist in arguments.layout]
    for name, layout in layouts:
        print_layout(name, layout)

    first_name, first = layouts[0]
    for name, layout in layouts[1:]:
        difference = defaultdict(lambda: defaultdict(float))
        for unit in UNITS:
            for group in GROUPS:
                difference[unit][group] = layout["units"][unit][group] - first["units"][unit][group]
        print(f"{name} against {first_name}: difference in mW")
        print()
        print("\n".join(unit_table(difference, difference=True)))
        print()

    # BUDGETS
    status = 0
    figures = {name: layout["figures"]["power_mw"] for name, layout in layouts}
    for name, budget in arguments.budget:
        if name not in figures:
            fail(f"budget for {name}, which is not a layout here")
        verdict = "PASS" if figures[name] <= float(budget) else "FAIL"
        print(f"{verdict}  power of {name}: {mw(figures[name])} mW against a budget of {float(budget):.2f} mW")
        status |= verdict == "FAIL"
    return status


if __name__ == "__main__":
    sys.exit(main())
