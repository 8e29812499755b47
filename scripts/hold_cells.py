#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

STATEMENT = re.compile(r"((?:[^;\\]++|\\\S+\s)*+);")
HEADER = re.compile(r"module\s+\w+\s*\(([^()]*)\)")
DECLARATION = re.compile(r"(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", re.S)
INSTANCE = re.compile(r"(\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_]\w*(\s*\[\d+\])?")

HOLD_CELL = re.compile(r"hold\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
FLOP = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
LOGIC = re.compile(r"sg13g2_")
SRAM_GROUPS = [
    (re.compile(r"^u_line_buffer\.u_slot\d+_group\d+\.u_macro$"), "line buffer"),
    (re.compile(r"u_spectra\."), "spectra"),
    (re.compile(r"u_gram_fetch\."), "Gram"),
    (re.compile(r"u_objects\."), "object"),
]
SRAM_PINS = {"A_ADDR": "address", "A_DIN": "data", "A_BM": "mask", "A_MEN": "enables", "A_WEN": "enables",
             "A_REN": "enables"}
PIN_CLASSES = ["address", "data", "mask", "enables", "other"]
REGISTER_ROWS = ["flop D", "flop SCD", "other flop pin", "clock-gate enable", "logic"]
ROWS = ([(f"SRAM {group}", pins) for _, group in SRAM_GROUPS for pins in PIN_CLASSES]
        + [("port", "output"), ("port", "input")]
        + [("register", row) for row in REGISTER_ROWS])


class ParseError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if not NET.fullmatch(text):
        raise ParseError(f"net '{text}'")
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


def bits(msb, lsb, names):
    for name in names.split(","):
        name = name.strip()
        if not re.fullmatch(r"[A-Za-z_]\w*", name):
            raise ParseError(f"port '{name}'")
        if msb is None:
            yield name
        else:
            step = 1 if int(lsb) >= int(msb) else -1
            yield from (f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step))


# NETLIST
def read_netlist(path):
    text = open(path).read()
    inputs, outputs = set(), set()
    instances = {}
    loads = defaultdict(list)
    position = 0
    header = False
    for match in STATEMENT.finditer(text):
        if text[position:match.start()].strip():
            break
        position = match.end()
        statement = match.group(1).strip()
        try:
            if not header:
                if not HEADER.fullmatch(statement):
                    raise ParseError("no module header")
                header = True
                continue
            declaration = DECLARATION.fullmatch(statement)
            if declaration:
                kind, msb, lsb, names = declaration.groups()
                if kind != "wire":
                    (inputs if kind == "input" else outputs).update(bits(msb, lsb, names))
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance:
                raise ParseError("not a declaration or an instance")
            master, name, body = instance.groups()
            pins = {}
            cursor = 0
            while cursor < len(body):
                connection = CONNECTION.match(body, cursor)
                if not connection or connection.end() == cursor:
                    raise ParseError(f"connection list of {name}")
                pin, expression = connection.groups()
                cursor = connection.end()
                elements = expression[1:-1].split(",") if expression.startswith("{") else [expression]
                pins[pin] = [net_name(element) for element in elements if element.strip()]
            name = name.lstrip("\\")
            instances[name] = (master, pins)
            for pin, nets in pins.items():
                for net in nets:
                    loads[net].append((name, pin))
        except ParseError as error:
            start = match.start(1) + len(match.group(1)) - len(match.group(1).lstrip())
            line = text.count("\n", 0, start) + 1
            raise SystemExit(f"hold_cells: {path}:{line}: cannot parse ({error})")
    if not header or text[position:].strip() != "endmodule":
        line = text.count("\n", 0, position) + 1
        raise SystemExit(f"hold_cells: {path}:{line}: cannot parse the statement that starts here")
    return inputs, outputs, instances, loads


# SINKS
def sink_row(name, pin, master):
    if master.startswith("RM_"):
        group = next((group for pattern, group in SRAM_GROUPS if pattern.search(name)), None)
        if group is None:
            return None
        return f"SRAM {group}", SRAM_PINS.get(pin, "other")
    if FLOP.match(master):
        return "register", {"D": "flop D", "SCD": "flop SCD"}.get(pin, "other flop pin")
    if CLOCK_GATE.match(master):
        return "register", "clock-gate enable"
    if LOGIC.match(master):
        return "register", "logic"
    return None


# Inverters are followed as well, because the timing repair places some of
# its rebuffering inverters between hold cells and the SRAM pins.
def repeater_output(master, pins):
    for pattern, output in ((PASS_THROUGH, "X"), (INVERTER, "Y")):
        if pattern.match(master) and len(pins.get("A", [])) == 1 and len(pins.get(output, [])) == 1:
            return output
    return None


def classify(hold, inputs, outputs, instances, loads, drivers):
    master, pins = instances[hold]
    if not PASS_THROUGH.match(master) or len(pins.get("A", [])) != 1 or len(pins.get("X", [])) != 1:
        return None, False

    # Forward through repeaters to the real loads
    rows = set()
    pending = [hold]
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        output = repeater_output(*instances[name])
        net = instances[name][1][output][0]
        if net in outputs:
            rows.add(("port", "output"))
        for load, pin in loads[net]:
            if load == name and pin == output:
                continue
            load_master, load_pins = instances[load]
            if pin == "A" and repeater_output(load_master, load_pins):
                pending.append(load)
                continue
            row = sink_row(load, pin, load_master)
            if row is None:
                return None, False
            rows.add(row)

    # Back through repeaters to the driver
    net = pins["A"][0]
    visited = set()
    while net in drivers and net not in visited:
        visited.add(net)
        net = instances[drivers[net]][1]["A"][0]
    if net in inputs:
        rows.add(("port", "input"))

    if not rows:
        return None, False
    kinds = {kind.split()[0] for kind, detail in rows if (kind, detail) != ("port", "input")}
    return min(rows, key=ROWS.index), len(kinds) > 1


# TABLE
def table(header, body, total, style):
    widths = [max(len(str(row[column])) for row in [header, *body, total]) for column in range(len(header))]
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    if style == "rst":
        rule = "  ".join("=" * width for width in widths)
        return [rule, line(header), rule, *map(line, body), line(total), rule]
    rule = "  ".join("-" * width for width in widths)
    return [line(header), rule, *map(line, body), rule, line(total)]


def main():
    parser = argparse.ArgumentParser(description="Classifies the hold-repair cells of a routed netlist by what they protect.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--format", choices=["text", "rst"], default="text")
    parser.add_argument("--at-most", type=int, help="fail above this many hold cells")
    parser.add_argument("--scan-step-registers", metavar="REGEX",
                        help="fail unless every repaired scan step lies in a chain that holds a register matching "
                             "this, at most one step in each such chain")
    arguments = parser.parse_args()

    inputs, outputs, instances, loads = read_netlist(arguments.netlist)
    drivers = {}
    for name, (master, pins) in instances.items():
        output = repeater_output(master, pins)
        if output:
            drivers[pins[output][0]] = name
    holds = sorted(name for name in instances if HOLD_CELL.match(name))
    if not holds:
        raise SystemExit(f"hold_cells: no hold cell in {arguments.netlist}")

    counts = defaultdict(Counter)
    unclassified = []
    mixed = 0
    for hold in holds:
        row, is_mixed = classify(hold, inputs, outputs, instances, loads, drivers)
        if row is None:
            unclassified.append(hold)
            continue
        counts[row][instances[hold][0]] += 1
        mixed += is_mixed

    # REPORT
    masters = sorted({instances[hold][0] for hold in holds})
    header = ["Class", "Detail", "Cells", *(master.removeprefix("sg13g2_") for master in masters)]
    body = [[kind, detail, sum(counts[(kind, detail)].values()), *(counts[(kind, detail)][master] for master in masters)]
            for kind, detail in ROWS if counts[(kind, detail)]]
    classified = len(holds) - len(unclassified)
    total = ["Total", "", classified, *(sum(counts[row][master] for row in counts) for master in masters)]
    print("\n".join(table(header, body, total, arguments.format)))
    print()
    print(f"Hold cells: {len(holds)}, classified {classified}.")
    print(f"Mixed chains: {mixed}, each counted once, SRAM before port before register.")
    if unclassified:
        print(f"Unclassified: {len(unclassified)}, first {unclassified[0]}.")
        return 1
    status = 0
    if arguments.at_most is not None:
        verdict = "PASS" if len(holds) <= arguments.at_most else "FAIL"
        print(f"{verdict}  hold cells: {len(holds)} against at most {arguments.at_most}")
        status |= verdict == "FAIL"
    if arguments.scan_step_registers:
        status |= scan_steps(arguments.netlist, arguments.scan_step_registers, holds, instances, loads)
    return status


# REPAIRED SCAN STEPS
# A step is the connection from one chain register's output to the next
# one's scan input. It counts as repaired where a hold cell stands on it.
# Cells behind a scan input port count under the ports.
def scan_steps(netlist, pattern, holds, instances, loads):
    from scan_chains import trace
    chains = trace(open(netlist).read())[1]
    chain_of = {flop: index for index, (flops, inverted) in enumerate(chains) for flop in flops}
    register = re.compile(pattern)
    marked = {index for index, (flops, inverted) in enumerate(chains) if any(register.search(flop) for flop in flops)}
    if not marked:
        print(f"FAIL  repaired scan steps: no chain holds a register matching {pattern}")
        return 1

    drivers = {}
    for name, (master, pins) in instances.items():
        output = repeater_output(master, pins)
        if output:
            drivers[pins[output][0]] = name
    inputs = read_netlist(netlist)[0]

    # A cell on the path from a scan input port to a chain's first register
    # protects the port, not a step between registers.
    def from_port(hold):
        net = instances[hold][1]["A"][0]
        visited = set()
        while net in drivers and net not in visited:
            visited.add(net)
            net = instances[drivers[net]][1]["A"][0]
        return net in inputs

    repaired = defaultdict(set)
    behind_ports = defaultdict(set)
    for hold in holds:
        into = behind_ports if from_port(hold) else repaired
        pending = [hold]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            output = repeater_output(*instances[name])
            if output is None:
                continue
            for load, pin in loads[instances[name][1][output][0]]:
                if pin == "SCD" and FLOP.match(instances[load][0]):
                    into[chain_of.get(load, -1)].add(load)
                elif pin == "A" and load != name:
                    pending.append(load)
    for chain, flops in sorted(behind_ports.items()):
        print(f"NOTE  repaired scan inputs behind a scan input port: chain {chain}: {len(flops)}, into "
              f"{', '.join(sorted(flops))} (counted with the ports, not as a step)")
    bad = []
    for chain, flops in sorted(repaired.items()):
        where = ", ".join(sorted(flops))
        kind = "with" if chain in marked else "without"
        print(f"NOTE  repaired scan steps: chain {chain} ({kind} those registers): {len(flops)}, into {where}")
        if chain not in marked or len(flops) > 1:
            bad.append(f"chain {chain}: {len(flops)}")
    total = sum(len(flops) for flops in repaired.values())
    if bad:
        print(f"FAIL  repaired scan steps: {total} in all; {'; '.join(bad)} (at most one, in chains {sorted(marked)})")
        return 1
    print(f"PASS  repaired scan steps: {total}, at most one in each of chains {sorted(marked)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
