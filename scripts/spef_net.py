#!/usr/bin/env python3
import argparse
import sys


def fail(message):
    print(f"FAIL  {message}")
    raise SystemExit(1)


def read_name_map(lines):
    names = {}
    inside = False
    for line in lines:
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            inside = True
        elif inside and len(fields) == 2 and fields[0][1:].isdigit():
            names[fields[1].replace("\\", "")] = fields[0]
        elif inside and line.startswith("*"):
            break
    return names


def net_block(lines, key):
    start = None
    for number, line in enumerate(lines):
        if start is None and line.startswith("*D_NET ") and line.split()[1] == key:
            start = number
        elif start is not None and line.startswith("*END"):
            return lines[start:number + 1]
    return None


def components(block):
    section = None
    pins = []
    edges = []
    for line in block[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = fields[0]
            continue
        if section == "*CONN" and fields[0] in ("*I", "*P"):
            pins.append(fields[1])
        elif section == "*RES":
            if len(fields) < 4:
                raise ValueError(f"cannot read resistor line '{line.strip()}'")
            edges.append((fields[1], fields[2]))
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for one, other in edges:
        parent[find(one)] = find(other)
    groups = {}
    for pin in pins:
        groups.setdefault(find(pin), []).append(pin)
    return pins, list(groups.values())


def main():
    parser = argparse.ArgumentParser(description="Whether the resistors of named nets in a SPEF join every pin "
                                                 "of each net into one network.")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", action="append", required=True)
    arguments = parser.parse_args()

    try:
        lines = open(arguments.spef).read().splitlines()
    except OSError as error:
        fail(f"cannot read {arguments.spef}: {error}")
    names = read_name_map(lines)
    failed = 0
    for net in arguments.net:
        key = names.get(net, net)
        block = net_block(lines, key)
        if block is None:
            fail(f"net {net}: not in {arguments.spef}")
        try:
            pins, groups = components(block)
        except ValueError as error:
            fail(f"net {net}: {error}")
        if len(pins) < 2:
            fail(f"net {net}: {len(pins)} pins, nothing to join")
        if len(groups) == 1:
            print(f"PASS  net {net}: {len(pins)} pins in one resistor network")
        else:
            print(f"FAIL  net {net}: {len(pins)} pins in {len(groups)} networks: "
                  + "; ".join(" ".join(group) for group in groups))
            failed += 1
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
