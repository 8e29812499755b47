#!/usr/bin/env python3
import argparse
import json
import math
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict

SPARE_NAME = re.compile(r"^spare_x(\d+)_y(\d+)_(\w+)_(\d+)$")
TIE_NET = re.compile(r"^spare_x\d+_y\d+_high_\d+$")
OUTPUT_PINS = {"Y", "X", "Q", "L_HI"}
FLOP = "sdfrbpq_1"


class EcoError(Exception):
    pass


# DEF
def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    cells = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if place is None:
            raise EcoError(f"unplaced component {match.group(1)}")
        cells[plain(match.group(1))] = (match.group(2), int(place.group(1)) / units, int(place.group(2)) / units)
    start = text.index("\nNETS")
    section = text[start:text.index("END NETS", start)]
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^)]*\))*)", section, re.M):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in pins if inst != "PIN"]
    return cells, nets


# CONE
def verilog_name(name):
    return "\\" + name + " "


def write_cone(patch, enables, path, isolate=()):
    cells = patch["new_cells"]
    driven, read = set(), set()
    for cell in cells:
        for pin, net in cell["pins"].items():
            (driven if pin in OUTPUT_PINS else read).add(net)
    register_q = {register["pins"]["Q"] for register in patch["new_registers"]}
    outputs = {move["new_net"] for move in patch["pin_moves"]} & driven
    sources = {}
    for index, register in enumerate(patch["new_registers"]):
        data = register["pins"]["D"]
        name = f"register_d_{index}"
        enable = enables.get(register["name"])
        sources[name] = (data, enable, register["pins"]["Q"])
        read.add(data)
        if enable:
            read.add(enable)
            read.add(register["pins"]["Q"])
    inputs = sorted((read - driven) | (register_q & read))
    lines = ["module cone ("]
    ports = [verilog_name(net) for net in inputs + sorted(outputs) + sorted(sources)]
    lines.append("  " + ",\n  ".join(ports) + ");")
    lines += [f"  input {verilog_name(net)};" for net in inputs]
    lines += [f"  output {verilog_name(net)};" for net in sorted(outputs) + sorted(sources)]
    lines += [f"  wire {verilog_name(net)};" for net in sorted(driven - outputs)]
    isolated = {net: f"{net}_isolated" for net in isolate}
    lines += [f"  wire {verilog_name(net + '_isolated')}, {verilog_name(net + '_inverted')};" for net in sorted(isolated)]
    for number, net in enumerate(sorted(isolated)):
        lines.append(f"  isolation_inverter isolate_{number} (.A({verilog_name(net)}), .Y({verilog_name(net + '_inverted')}));")
        lines.append(f"  assign {verilog_name(net + '_isolated')} = ~{verilog_name(net + '_inverted')};")
    for cell in cells:
        connections = ", ".join(f".{pin}({verilog_name(isolated.get(net, net))})" for pin, net in cell["pins"].items())
        lines.append(f"  {cell['master']} {verilog_name(cell['name'])} ({connections});")
    for name, (data, enable, q) in sorted(sources.items()):
        if enable:
            lines.append(f"  assign {verilog_name(name)} = {verilog_name(enable)} ? {verilog_name(isolated.get(data, data))} : {verilog_name(q)};")
        else:
            lines.append(f"  assign {verilog_name(name)} = {verilog_name(isolated.get(data, data))};")
    lines.append("endmodule")
    if isolated:
        lines += ["", "(* blackbox *)", "module isolation_inverter (input A, output Y);", "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return inputs, sorted(outputs), sorted(sources)


# The cone comes from a netlist that synthesis built for area, with ripple
# comparators and a ripple decrement. SOP balancing between two rounds of
# choice-based resynthesis turns them into trees before the mapping: 10 gate
# levels in place of 18, for 4% more gates.
DEPTH_SCRIPT = "strash;&get,-n;&st;&synch2;&if,-g,-K,6;&synch2;&nf,-D,500;&put"


def map_cone(cone, liberty, types, work):
    with open(liberty) as handle:
        names = re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(), re.M)
    barred = " ".join(f"-dont_use {name}" for name in names if name.removeprefix("sg13g2_") not in types)
    script = os.path.join(work, "map.ys")
    mapped = os.path.join(work, "mapped.v")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -ignore_miss_func {liberty}\n"
                     f"read_verilog {cone}\n"
                     "hierarchy -top cone\nflatten\nsynth -top cone -flatten\n"
                     f"abc -liberty {liberty} {barred} -script +{DEPTH_SCRIPT}\n"
                     f"opt_clean\nstat\nwrite_verilog -noattr {mapped}\n")
    log = os.path.join(work, "map.log")
    result = subprocess.run(["yosys", "-q", "-l", log, script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"), timeout=600)
    if result.returncode != 0:
        raise EcoError(f"cone mapping failed, see {log}")
    return read_mapped(mapped)


def read_mapped(path):
    with open(path) as handle:
        text = handle.read()
    token = r"(\\\S+ |[\w$.\[\]]+|1'h[01])"
    gates, aliases = [], {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|isolation_inverter)\s+\S+\s*\((.*?)\);", text, re.M | re.S):
        pins = {pin: plain(net).strip() for pin, net in re.findall(r"\.(\w+)\(" + token + r"\)", match.group(2))}
        kind = "inv_1" if match.group(1) == "isolation_inverter" else match.group(1).removeprefix("sg13g2_")
        gates.append((kind, pins))
    for match in re.finditer(r"^\s*assign\s+" + token + r"\s*=\s*" + token + r"\s*;", text, re.M):
        aliases[plain(match.group(1)).strip()] = plain(match.group(2)).strip()
    for gate in gates:
        for net in gate[1].values():
            if net.startswith("1'h"):
                raise EcoError("the mapped cone ties a gate input to a constant")
    for net in aliases.values():
        if net.startswith("1'h"):
            raise EcoError("the mapped cone drives a constant")
    return gates, aliases


# ASSIGNMENT
# Kuhn-Munkres on a rectangular cost matrix, rows no more than columns.
def assign(costs):
    rows, columns = len(costs), len(costs[0]) if costs else 0
    infinity = float("inf")
    u, v = [0.0] * (rows + 1), [0.0] * (columns + 1)
    owner, way = [0] * (columns + 1), [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current, delta, best = owner[column], infinity, 0
            for other in range(1, columns + 1):
                if used[other]:
                    continue
                cost = costs[current - 1][other - 1] - u[current] - v[other]
                if cost < least[other]:
                    least[other], way[other] = cost, column
                if least[other] < delta:
                    delta, best = least[other], other
            for other in range(columns + 1):
                if used[other]:
                    u[owner[other]] += delta
                    v[other] -= delta
                else:
                    least[other] -= delta
            column = best
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    result = [0] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--islands", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--types", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--rounds", type=int, default=12)
    parser.add_argument("--anneal-steps", type=int, default=400000)
    parser.add_argument("--start-temperature", type=float, default=50.0)
    parser.add_argument("--start", help="an earlier round's report, whose assignment the annealing starts from")
    parser.add_argument("--depth-weight", type=float, default=9.0)
    parser.add_argument("--neighbours", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--slack", help="worst setup slack of each net from an earlier round, in ns")
    parser.add_argument("--slack-weight", type=float, default=10.0)
    parser.add_argument("--slack-margin", type=float, default=0.3)
    parser.add_argument("--buffer", default="buf_4")
    parser.add_argument("--buffers", type=int, default=36)
    parser.add_argument("--buffer-fanout", type=int, default=6)
    parser.add_argument("--small-buffer", default="buf_1")
    parser.add_argument("--isolate-span", type=float, default=60.0)
    parser.add_argument("--isolate-loads", type=int, default=3)
    parser.add_argument("--pin-weight", type=float, default=20.0)
    parser.add_argument("--enable-weight", type=float, default=20.0)
    parser.add_argument("--isolate-reach", type=float, default=40.0)
    parser.add_argument("--buffer-reach", type=float, default=60.0)
    parser.add_argument("--group-reach", type=float, default=250.0)
    parser.add_argument("--max-fanout", type=int, default=7)
    parser.add_argument("--buffer-span", type=float, default=150.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    types = arguments.types.split()

    with open(arguments.patch) as handle:
        patch = json.load(handle)
    cells, nets = read_def(arguments.def_file)
    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    with open(arguments.islands) as handle:
        region_of = {line.split()[0]: line.split()[1] for line in handle if line.strip() and not line.startswith("#")}

    # Free spares: outputs open, inputs on island ties.
    free = defaultdict(list)
    for name, (master, x, y) in cells.items():
        match = SPARE_NAME.match(name)
        if not match or master.removeprefix("sg13g2_") == "tiehi":
            continue
        kind = master.removeprefix("sg13g2_")
        connected = pins_of.get(name, {})
        if kind == FLOP:
            busy = not TIE_NET.match(connected.get("D", ""))
        else:
            busy = any(not TIE_NET.match(net) for pin, net in connected.items() if pin not in OUTPUT_PINS) or \
                any(len(nets[net]) > 1 for pin, net in connected.items() if pin in OUTPUT_PINS)
        if not busy:
            free[kind].append((name, x, y))
    if not free:
        raise EcoError("the base holds no free spare cells")

    # Gated registers are rebuilt on the free-running clock with a hold
    # multiplexer on the gate's enable.
    enables = {}
    for register in patch["new_registers"]:
        gate = register["clock"].get("clock_gate")
        if not gate and register["clock"].get("net") != arguments.clock:
            raise EcoError(f"{register['name']} is on {register['clock'].get('net')}, and the spare flops on {arguments.clock}")
        if gate:
            enable = pins_of.get(gate, {}).get("GATE")
            if not enable:
                raise EcoError(f"no enable net on clock gate {gate}")
            enables[register["name"]] = enable
    cone = os.path.join(arguments.work, "cone.v")
    inputs, outputs, sources = write_cone(patch, enables, cone)
    gates, aliases = map_cone(cone, arguments.liberty, types, arguments.work)

    # ISOLATION
    # A base net that the mapped cone reads at several pins gets one spare
    # inverter of its own, kept out of the mapping, so that the base paths
    # through it see a single new pin. The cone is then mapped again.
    register_nets = {register["pins"]["Q"] for register in patch["new_registers"]}
    readers = Counter(net for _, pins in gates for pin, net in pins.items() if pin not in OUTPUT_PINS)
    isolate = sorted(net for net in inputs if net not in register_nets and net not in set(enables.values())
                     and readers[net] >= arguments.isolate_loads and not TIE_NET.match(net))
    if isolate:
        inputs, outputs, sources = write_cone(patch, enables, cone, isolate)
        gates, aliases = map_cone(cone, arguments.liberty, types, arguments.work)
    demand = Counter(kind for kind, _ in gates)
    demand[FLOP] = len(patch["new_registers"])
    for kind, count in demand.items():
        if count > len(free[kind]):
            raise EcoError(f"{count} {kind} needed, {len(free[kind])} free")

    # NETS
    # Register outputs become the spare flops' own output nets once the flops
    # are chosen. Mapped internal nets get new names.
    register_q = {register["pins"]["Q"]: index for index, register in enumerate(patch["new_registers"])}
    renamed = {}
    counter = 0
    for _, pins in gates:
        for net in pins.values():
            if net in renamed or net in inputs or net in outputs or net in sources:
                continue
            counter += 1
            renamed[net] = f"eco_spare_{counter}"
    for net in sources:
        renamed[net] = f"eco_spare_d_{sources.index(net)}"

    def final_net(net, flop_of):
        net = aliases.get(net, net)
        if net in register_q:
            return pins_of[flop_of[register_q[net]]]["Q"]
        return renamed.get(net, net)

    # Base anchors: every base pin on a net that the cone touches.
    anchors = defaultdict(list)
    for net in inputs:
        if net not in register_q:
            anchors[net] += [cells[inst][1:] for inst, _ in nets.get(net, []) if inst in cells]
    for move in patch["pin_moves"]:
        inst = plain(move["instance"])
        anchors[move["new_net"]].append(cells[inst][1:])

    # Iterated placement: each gate and flop aims at the mean of the pins on
    # its nets, and each type is assigned to its free spares at least total
    # distance to those aims.
    items = [(kind, pins) for kind, pins in gates]
    for index, register in enumerate(patch["new_registers"]):
        items.append((FLOP, {"D": f"register_d_{index}", "Q": register["pins"]["Q"]}))
    position = [None] * len(items)
    members = defaultdict(list)
    for number, (_, pins) in enumerate(items):
        for net in pins.values():
            members[aliases.get(net, net)].append(number)
    # An isolating inverter stands beside its base net's driver, whatever
    # the rest of the cone does.
    pinned = {}
    for number, (kind, pins) in enumerate(items):
        if pins.get("Y", "").endswith("_inverted") and pins.get("A") in isolate:
            drivers = [cells[inst][1:] for inst, pin in nets.get(pins["A"], []) if pin in OUTPUT_PINS and inst in cells]
            if drivers:
                pinned[number] = drivers[0]
    choice = {}
    history = []
    for round_number in range(arguments.rounds):
        aims = []
        for number, (_, pins) in enumerate(items):
            if number in pinned:
                aims.append(pinned[number])
                continue
            points = []
            for net in pins.values():
                net = aliases.get(net, net)
                points += anchors.get(net, [])
                points += [position[other] for other in members[net] if other != number and position[other]]
            aims.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                        if points else None)
        if round_number == 0:
            for _ in range(len(items)):
                for number, (_, pins) in enumerate(items):
                    if aims[number] is None:
                        points = [aims[other] for net in pins.values() for other in members[aliases.get(net, net)]
                                  if other != number and aims[other]]
                        if points:
                            aims[number] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            if any(aim is None for aim in aims):
                raise EcoError("a mapped gate has no placed neighbour")
        total = 0.0
        for kind in demand:
            numbers = [number for number, item in enumerate(items) if item[0] == kind]
            candidates = free[kind]
            costs = [[(arguments.pin_weight if number in pinned else 1.0) * (abs(x - aims[number][0]) + abs(y - aims[number][1]))
                      for _, x, y in candidates] for number in numbers]
            for number, column in zip(numbers, assign(costs)):
                choice[number] = candidates[column]
                position[number] = candidates[column][1:]
                total += costs[numbers.index(number)][column]
        history.append(round(total))
        if total <= min(history):
            best_choice = dict(choice)
    choice = best_choice

    # A later round may start from an earlier round's assignment, where the
    # mapping is the same, and anneal from there at a lower temperature.
    if arguments.start:
        with open(arguments.start) as handle:
            earlier = json.load(handle)["assignment"]
        names = {entry[0]: entry for kind in free for entry in free[kind]}
        if len(earlier) != len(items):
            raise EcoError(f"{arguments.start} assigns {len(earlier)} cells, the cone has {len(items)}")
        choice = {}
        for key, name in earlier.items():
            kind, number = key.split(":")
            number = int(number)
            if items[number][0] != kind or name not in names:
                raise EcoError(f"{arguments.start} does not fit this cone at {key}")
            choice[number] = names[name]

    # Annealing on the weighted half-perimeter of every net, with each net
    # weighted by the logic depth of the longest path through it, so that
    # the deep comparator paths get the shortest wires. Where an earlier
    # round's routed timing is given, each net also weighs by how far its
    # worst setup slack falls short.
    slack = {}
    if arguments.slack:
        with open(arguments.slack) as handle:
            for line in handle:
                name, value = line.split()
                slack[plain(name)] = float(value)
    output_pins = {"Y", "X", "Q"}
    driver_of, loads_of = {}, defaultdict(list)
    for number, (_, pins) in enumerate(items):
        for pin, net in pins.items():
            net = aliases.get(net, net)
            if pin in output_pins:
                driver_of[net] = number
            else:
                loads_of[net].append(number)
    order = []
    state = {}

    def visit(number):
        if state.get(number) == 2:
            return
        if state.get(number) == 1:
            raise EcoError("the mapped cone has a loop")
        state[number] = 1
        if items[number][0] != FLOP:
            for pin, net in items[number][1].items():
                net = aliases.get(net, net)
                if pin not in output_pins and net in driver_of:
                    visit(driver_of[net])
        state[number] = 2
        order.append(number)

    for number in range(len(items)):
        visit(number)
    arrive = {number: 0 for number in range(len(items))}
    for number in order:
        if items[number][0] == FLOP:
            continue
        for pin, net in items[number][1].items():
            net = aliases.get(net, net)
            if pin not in output_pins and net in driver_of:
                arrive[number] = max(arrive[number], arrive[driver_of[net]] + 1)
    remain = {number: 0 for number in range(len(items))}
    for number in reversed(order):
        for pin, net in items[number][1].items():
            net = aliases.get(net, net)
            if pin in output_pins:
                for load in loads_of[net]:
                    if items[load][0] != FLOP:
                        remain[number] = max(remain[number], remain[load] + 1)
    deepest = max(arrive[number] + remain[number] for number in range(len(items))) or 1
    net_members = {net: sorted(set(numbers)) for net, numbers in members.items()}
    weight = {}
    for net, numbers in net_members.items():
        depth = max(arrive[number] + remain[number] for number in numbers)
        weight[net] = 1.0 + arguments.depth_weight * (depth / deepest) ** 4
        if net not in register_q and renamed.get(net, net) in slack:
            weight[net] += arguments.slack_weight * max(0.0, arguments.slack_margin - slack[renamed.get(net, net)])
        # A gate's enable reaches its hold multiplexers through a register
        # port crossing with a budget of one cycle, so they gather near its
        # driver.
        if net in enables.values():
            weight[net] += arguments.enable_weight
    nets_of = defaultdict(list)
    for net, numbers in net_members.items():
        for number in numbers:
            nets_of[number].append(net)
    position = [choice[number][1:] for number in range(len(items))]
    occupant = {choice[number][0]: number for number in range(len(items))}
    by_kind = defaultdict(list)
    for kind, entries in free.items():
        by_kind[kind] = entries
    nearby = {}
    for kind, entries in by_kind.items():
        for name, x, y in entries:
            ranked = sorted(entries, key=lambda other: abs(other[1] - x) + abs(other[2] - y))
            nearby[name] = ranked[1:arguments.neighbours + 1]

    def net_cost(net):
        points = anchors.get(net, []) + [position[number] for number in net_members[net]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    cost = {net: net_cost(net) for net in net_members}
    current = sum(cost.values())
    generator = random.Random(arguments.seed)
    temperature = arguments.start_temperature
    steps = arguments.anneal_steps
    cooling = (0.5 / temperature) ** (1.0 / steps)
    start_cost = current
    for step in range(steps):
        number = generator.randrange(len(items))
        name = choice[number][0]
        target = generator.choice(nearby[name])
        other = occupant.get(target[0])
        if number in pinned or other in pinned:
            temperature *= cooling
            continue
        affected = set(nets_of[number])
        if other is not None:
            affected |= set(nets_of[other])
        affected = sorted(affected)
        before = sum(cost[net] for net in affected)
        old_place = choice[number]
        choice[number] = target
        position[number] = target[1:]
        if other is not None:
            choice[other] = old_place
            position[other] = old_place[1:]
        after_costs = {net: net_cost(net) for net in affected}
        delta = sum(after_costs.values()) - before
        if delta <= 0 or generator.random() < math.exp(-delta / temperature):
            cost.update(after_costs)
            current += delta
            del occupant[old_place[0]]
            occupant[target[0]] = number
            if other is not None:
                occupant[old_place[0]] = other
        else:
            choice[number] = old_place
            position[number] = old_place[1:]
            if other is not None:
                choice[other] = target
                position[other] = target[1:]
        temperature *= cooling
    history.append(round(current))
    anneal = (round(start_cost), round(current), deepest)
    flop_of = {index: choice[len(gates) + index][0] for index in range(len(patch["new_registers"]))}

    # BUFFERS
    # Three kinds of net get a spare buffer beside their driver, which then
    # drives only the spare loads, in this order:
    # - a clock gate's enable, which comes from the base, often from a small
    #   gate, and reaches the hold multiplexers of the spare flops;
    # - the nets with the most weighted length or with many loads;
    # - a base net that the cone reads, so that the base paths through it see
    #   one short wire more and not the cone's wires (where an earlier round
    #   gave slack, the nets with the least go first).
    # Only a buffer within reach of the driver serves, since a far one turns
    # the net into a detour.
    # Strong buffers serve the first two kinds and the busier base nets,
    # small ones the rest, while they last.
    buffer_kind = arguments.buffer
    used_names = {choice[number][0] for number in range(len(items))}
    pools = {kind: [entry for entry in free.get(kind, []) if entry[0] not in used_names]
             for kind in (buffer_kind, arguments.small_buffer)}

    def buffer_target(net):
        loads = [number for number in net_members.get(net, []) if number != driver_of.get(net)]
        if not loads:
            return None
        if net in driver_of:
            source = position[driver_of[net]]
        elif net in inputs and net not in register_q:
            drivers = [cells[inst][1:] for inst, pin in nets.get(net, []) if pin in OUTPUT_PINS and inst in cells]
            if not drivers:
                return None
            source = drivers[0]
        else:
            return None
        points = [source] + [position[number] for number in loads]
        span = max(p[0] for p in points) - min(p[0] for p in points) + max(p[1] for p in points) - min(p[1] for p in points)
        return source, loads, span

    enable_nets = sorted(set(enables.values()))
    plan = []
    for net in enable_nets:
        target = buffer_target(net)
        if target:
            plan.append((net, target, (buffer_kind, arguments.small_buffer)))
    base_ranking = []
    for net in inputs:
        if net in register_q or net in enable_nets:
            continue
        target = buffer_target(net)
        if target and target[2] >= arguments.isolate_span:
            key = (0, slack[net]) if net in slack else (1, -target[2])
            base_ranking.append((key, net, target))
    base_ranking.sort()
    ranking = []
    for net in net_members:
        if net in inputs:
            continue
        target = buffer_target(net)
        if target and (target[2] >= arguments.buffer_span or len(target[1]) >= arguments.buffer_fanout):
            ranking.append((weight[net] * target[2] * (1.0 + len(target[1]) / arguments.buffer_fanout), net, target))
    ranking.sort(reverse=True)
    for _, net, target in ranking[:arguments.buffers]:
        plan.append((net, target, (buffer_kind,)))
    for _, net, target in base_ranking:
        kinds = (arguments.small_buffer, buffer_kind) if len(target[1]) <= 3 else (buffer_kind, arguments.small_buffer)
        plan.append((net, target, kinds))
    isolating = {net for _, net, _ in base_ranking}
    # A net whose spare loads pass the fanout limit is split: its loads are
    # cut into groups of neighbours along the longer side of their box, and
    # each group gets a buffer of its own, the nearest free one to the group.
    for net in net_members:
        target = buffer_target(net)
        if target and len(target[1]) > arguments.max_fanout and net not in {entry[0] for entry in plan}:
            plan.append((net, target, (buffer_kind, arguments.small_buffer)))
    buffered = []
    for net, (source, loads, _), kinds in plan:
        groups = [loads]
        if len(loads) > arguments.max_fanout:
            xs = [position[number][0] for number in loads]
            ys = [position[number][1] for number in loads]
            axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
            ordered = sorted(loads, key=lambda number: position[number][axis])
            count = -(-len(ordered) // arguments.max_fanout)
            size = -(-len(ordered) // count)
            groups = [ordered[start:start + size] for start in range(0, len(ordered), size)]
        for group in groups:
            if len(groups) == 1:
                centre = source
                reach = arguments.isolate_reach if net in isolating else arguments.buffer_reach
            else:
                centre = (sum(position[number][0] for number in group) / len(group),
                          sum(position[number][1] for number in group) / len(group))
                reach = arguments.group_reach
            distance = lambda entry: abs(entry[1] - centre[0]) + abs(entry[2] - centre[1])
            pool = next((pools[kind] for kind in kinds if any(distance(entry) <= reach for entry in pools[kind])), None)
            if pool is None:
                continue
            nearest = min(pool, key=distance)
            pool.remove(nearest)
            buffered.append((net, nearest[0], f"eco_spare_buffered_{len(buffered) + 1}", set(group)))
    moved = {}
    for net, _, new_net, loads in buffered:
        for number in loads:
            for pin, pin_net in items[number][1].items():
                if aliases.get(pin_net, pin_net) == net and pin not in output_pins:
                    moved[(number, pin)] = new_net

    # CONNECTIONS
    connections = []
    new_nets = set()
    for number, (kind, pins) in enumerate(gates):
        inst = choice[number][0]
        for pin, net in pins.items():
            net = moved.get((number, pin)) or final_net(net, flop_of)
            connections.append((inst, pin, net))
            if net not in nets:
                new_nets.add(net)
    for net, inst, new_net, _ in buffered:
        connections.append((inst, "A", final_net(net, flop_of)))
        connections.append((inst, "X", new_net))
        new_nets.add(new_net)
    reset_loads = Counter()
    for index, register in enumerate(patch["new_registers"]):
        inst = flop_of[index]
        data = moved.get((len(gates) + index, "D")) or final_net(f"register_d_{index}", flop_of)
        connections.append((inst, "D", data))
        if data not in nets:
            new_nets.add(data)
        _, x, y = cells[inst]
        leaves = [net for net in register["reset_leaf_nets"] if net in nets]
        leaves = [net for net in leaves if len(nets[net]) - 1 + reset_loads[net] < 8]
        if not leaves:
            raise EcoError(f"no reset leaf has room for {register['name']}")
        driver = {net: next(cells[inst_name][1:] for inst_name, pin in nets[net] if pin in OUTPUT_PINS) for net in leaves}
        leaf = min(leaves, key=lambda net: abs(driver[net][0] - x) + abs(driver[net][1] - y))
        reset_loads[leaf] += 1
        connections.append((inst, "RESET_B", leaf))
    for move in patch["pin_moves"]:
        net = final_net(move["new_net"], flop_of)
        connections.append((plain(move["instance"]), move["pin"], net))
        if net not in nets:
            new_nets.add(net)
    touched = set(new_nets)
    for inst, pin, net in connections:
        touched.add(net)
        old = pins_of.get(inst, {}).get(pin)
        if old:
            touched.add(old)

    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by scripts/spare_eco.py from " + arguments.patch + "\n")
        handle.write("set metal_nets {\n" + "".join(f"    {{{net}}}\n" for net in sorted(new_nets)) + "}\n")
        handle.write("set metal_connections {\n" + "".join(f"    {{{{{inst}}} {pin} {{{net}}}}}\n"
                                                          for inst, pin, net in connections) + "}\n")
        handle.write("set metal_touched {\n" + "".join(f"    {{{net}}}\n" for net in sorted(touched)) + "}\n")

    used = Counter()
    used_by_region = defaultdict(Counter)
    for number, (name, _, _) in choice.items():
        kind = items[number][0]
        used[kind] += 1
        used_by_region[region_of.get("_".join(name.split("_")[:3]), "unknown")][kind] += 1
    for _, name, _, _ in buffered:
        kind = cells[name][0].removeprefix("sg13g2_")
        used[kind] += 1
        used_by_region[region_of.get("_".join(name.split("_")[:3]), "unknown")][kind] += 1
    available = defaultdict(Counter)
    for kind, entries in free.items():
        for name, _, _ in entries:
            island = "_".join(name.split("_")[:3])
            available[region_of.get(island, "unknown")][kind] += 1
    report = {
        "patch": arguments.patch,
        "mapped_gates": len(gates),
        "registers": len(patch["new_registers"]),
        "gated_registers": sorted(enables),
        "used": dict(sorted(used.items())),
        "free_before": {region: dict(sorted(counts.items())) for region, counts in available.items()},
        "used_by_region": {region: dict(sorted(counts.items())) for region, counts in used_by_region.items()},
        "distance_by_round_um": history,
        "annealing_weighted_length_um": {"start": anneal[0], "end": anneal[1], "deepest_path_gates": anneal[2]},
        "buffers": [[net, inst] for net, inst, _, _ in buffered],
        "base_nets_read": len(base_ranking),
        "base_nets_isolated": len(isolate),
        "connections": len(connections),
        "new_nets": len(new_nets),
        "touched_nets": len(touched),
        "assignment": {items[number][0] + ":" + str(number): name for number, (name, _, _) in sorted(choice.items())},
    }
    with open(arguments.report, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"spare ECO: {len(gates)} gates and {len(patch['new_registers'])} flops on spares, "
          f"{len(touched)} nets touched, distance by round {history[:-1]}, weighted length {anneal[0]} to {anneal[1]} um, "
          f"deepest path {anneal[2]} gates")
    for kind in sorted(used):
        print(f"  {kind:16s} used {used[kind]:4d} of {len(free[kind]):4d} free")


if __name__ == "__main__":
    try:
        main()
    except (EcoError, OSError, ValueError, KeyError) as error:
        print(f"spare ECO: {error}", file=sys.stderr)
        sys.exit(1)
