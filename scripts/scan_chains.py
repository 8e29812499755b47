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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include with the chain lengths")
    parser.add_argument("--break-chain", type=int, help="write a copy of the netlist with this chain cut short")
    parser.add_argument("--broken", help="path of the broken copy")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances, chains = trace(text)
    for chain, (flops, inverted) in enumerate(chains):
        print(f"scan chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}, "
              f"{flops[0]} to {flops[-1]}")

    if args.break_chain is not None:
        broken = break_chain(text, instances, chains, args.break_chain)
        open(args.broken, "w").write(broken)
        print(f"scan chain {args.break_chain}: cut short in {args.broken}")

    lengths = ", ".join(str(len(flops)) for flops, _ in chains)
    inversions = ", ".join("1'b1" if inverted else "1'b0" for _, inverted in chains)
    with open(args.header, "w") as header:
        header.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
        header.write(f"localparam bit CHAIN_INVERTED [{CHAINS}] = '{{{inversions}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
