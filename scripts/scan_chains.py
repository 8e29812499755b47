#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 10
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
# Cells that pass the chain on: output pin, input pin, inverting
REPEATERS = [
    (re.compile(r"^sg13g2_(buf|dlygate)"), "X", "A", False),
    (re.compile(r"^sg13g2_inv"), "Y", "A", True),
]
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)


def net_name(text):
    return re.sub(r"\s+", "", text.strip().lstrip("\\"))


# NETLIST
def read_netlist(text):
    instances = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net.strip()}
        instances[name] = (master, pins, match.start(3), match.end(3))
        for pin, net in pins.items():
            loads[net].append((name, pin))
    aliases = defaultdict(list)
    for left, right in ASSIGN.findall(text):
        aliases[net_name(right)].append(net_name(left))
    return instances, loads, aliases


def next_stage(net, instances, loads, aliases, outputs):
    """Follows repeaters from a net to the scan input or scan output it feeds."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            found.append(("port", current, inverted))
        for alias in aliases.get(current, []):
            pending.append((alias, inverted))
        for name, pin in loads.get(current, []):
            master, pins, _, _ = instances[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, inverted))
                continue
            for pattern, output, data, inverting in REPEATERS:
                if pattern.match(master) and pin == data and output in pins:
                    pending.append((pins[output], inverted ^ inverting))
    return found


def trace(text):
    instances, loads, aliases = read_netlist(text)
    outputs = {f"scan_out[{chain}]" for chain in range(CHAINS)}
    chains = []
    for chain in range(CHAINS):
        flops = []
        net = f"scan_in[{chain}]"
        inverted = False
        end = None
        while end is None:
            stages = next_stage(net, instances, loads, aliases, outputs)
            if len(stages) != 1:
                where = flops[-1] if flops else net
                raise SystemExit(f"scan chain {chain}: {len(stages)} scan loads after {where}")
            kind, name, flip = stages[0]
            inverted ^= flip
            if kind == "port":
                end = name
                break
            if name in flops:
                raise SystemExit(f"scan chain {chain}: loops back to {name}")
            flops.append(name)
            net = instances[name][1].get("Q")
            if net is None:
                raise SystemExit(f"scan chain {chain}: {name} has no Q net")
        if end != f"scan_out[{chain}]":
            raise SystemExit(f"scan chain {chain}: ends at {end}")
        chains.append((flops, inverted))
    return instances, chains


# BROKEN COPY
# Connects one flop's scan input to the net ahead of its predecessor, so
# that the chain is one flop short.
def break_chain(text, instances, chains, chain):
    flops = chains[chain][0]
    middle = len(flops) // 2
    victim = instances[flops[middle]]
    bypass = instances[flops[middle - 1]][1]["SCD"]
    body = text[victim[2]:victim[3]]
    body, count = re.subn(r"\.SCD\((.*?)\)", lambda _: f".SCD({escaped(bypass)} )", body, count=1, flags=re.S)
    if count != 1:
        raise SystemExit(f"scan chain {chain}: no SCD pin on {flops[middle]}")
    return text[:victim[2]] + body + text[victim[3]:]


def escaped(net):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net):
        return net
    return "\\" + net


# STEP LENGTHS
def read_places(path):
    places = {}
    units = 1000.0
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = component.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def step_lengths(chains, places):
    total = 0.0
    longest = (0.0, "")
    over_mm = 0
    for flops, _ in chains:
        for before, after in zip(flops, flops[1:]):
            if before not in places or after not in places:
                raise SystemExit(f"scan steps: {before if before not in places else after} is not placed in the DEF")
            (x0, y0), (x1, y1) = places[before], places[after]
            length = abs(x1 - x0) + abs(y1 - y0)
            total += length
            over_mm += length > 1000.0
            longest = max(longest, (length, f"{before} to {after}"))
    print(f"scan steps: {total / 1000.0:.0f} mm in all, {over_mm} steps over 1 mm, "
          f"the longest {longest[0]:.0f} um ({longest[1]})")
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chain lengths")
    parser.add_argument("--break-chain", type=int, help="write a copy of the netlist with this chain cut short")
    parser.add_argument("--broken", help="path of the broken copy")
    parser.add_argument("--def", dest="def_file", help="placed DEF, to sum the chains' step lengths")
    parser.add_argument("--placed", nargs=2, metavar=("NETLIST", "DEF"),
                        help="the chains in placement order, whose step lengths the --def ones are held to")
    parser.add_argument("--wiring-ratio", type=float, help="fail where the steps exceed this times the placed ones")
    args = parser.parse_args()
    if (args.placed is None) != (args.wiring_ratio is None) or (args.placed and not args.def_file):
        parser.error("--placed and --wiring-ratio go together, with --def")

    text = open(args.netlist).read()
    instances, chains = trace(text)
    for chain, (flops, inverted) in enumerate(chains):
        print(f"scan chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
              f"{flops[0]} to {flops[-1]}")

    status = 0
    if args.def_file:
        total = step_lengths(chains, read_places(args.def_file))
        if args.placed:
            print("placement order:")
            placed_chains = trace(open(args.placed[0]).read())[1]
            if [len(flops) for flops, _ in placed_chains] != [len(flops) for flops, _ in chains]:
                print("FAIL  scan wiring: the chains' lengths differ from placement order's")
                return 1
            placed = step_lengths(placed_chains, read_places(args.placed[1]))
            ratio = total / placed
            verdict = "PASS" if ratio <= args.wiring_ratio else "FAIL"
            print(f"{verdict}  scan wiring: {total / 1000.0:.1f} mm, {ratio:.3f} times placement order's "
                  f"{placed / 1000.0:.1f} mm, at most {args.wiring_ratio}")
            status = verdict == "FAIL"

    if args.break_chain is not None:
        broken = break_chain(text, instances, chains, args.break_chain)
        open(args.broken, "w").write(broken)
        print(f"scan chain {args.break_chain}: cut short in {args.broken}")

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inversions = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
    with open(args.header, "w") as header:
        header.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inversions}}};\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
