#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    \s*(?:
      (?P<open>(?P<group>\w+)\s*\((?P<name>[^()]*)\)\s*\{)
    | (?P<close>\})
    | (?P<complex>(?P<attribute>\w+)\s*\((?P<arguments>[^()]*)\)\s*;?)
    | (?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;"\n]*[^;"\s])\s*;?)
    )""", re.X)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
TIME_UNITS = {"1ns": 1.0, "100ps": 0.1, "10ps": 0.01, "1ps": 0.001}
PIN_CLASSES = [("address", "A_ADDR"), ("data", "A_DIN"), ("mask", "A_BM"), ("enables", "A_MEN"), ("enables", "A_WEN"),
               ("enables", "A_REN")]
CLOCK = "A_CLK"
OUTPUT = "A_DOUT"


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name.strip().strip('"')
        self.attributes = {}
        self.children = []

    def find(self, kind, name=None):
        return [child for child in self.children if child.kind == kind and name in (None, child.name)]


# LIBERTY
def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), open(path).read(), flags=re.S)
    text = text.replace("\\\n", " \n")
    root = Group("file", "")
    stack = [root]
    position = 0
    while text[position:].strip():
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise SystemExit(f"sram_liberty: {path}:{line}: cannot parse")
        position = match.end()
        if match["open"]:
            group = Group(match["group"], match["name"])
            stack[-1].children.append(group)
            stack.append(group)
        elif match["close"]:
            stack.pop()
            if not stack:
                raise SystemExit(f"sram_liberty: {path}: unbalanced braces")
        elif match["complex"]:
            stack[-1].attributes[match["attribute"]] = match["arguments"]
        else:
            stack[-1].attributes[match["key"]] = match["value"].strip('"')
    if len(stack) != 1:
        raise SystemExit(f"sram_liberty: {path}: unbalanced braces")
    return root


def timing_groups(cell, pin):
    groups = cell.find("pin", pin) + cell.find("bus", pin)
    timings = []
    for group in groups:
        timings += group.find("timing")
        for member in group.find("pin"):
            timings += member.find("timing")
    return timings


def value_range(timings, tables, scale):
    values = [float(number) * scale for timing in timings for table in timing.children if table.kind in tables
              for number in NUMBER.findall(table.attributes.get("values", ""))]
    return (min(values), max(values)) if values else None


def range_text(found):
    return "not in the model" if found is None else f"{found[0]:.3f} to {found[1]:.3f}"


# REPORT
def report(path, master, corner, errors):
    library = read_liberty(path)
    libraries = library.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"sram_liberty: {path}: expected one library group")
    unit = libraries[0].attributes.get("time_unit")
    if unit not in TIME_UNITS:
        raise SystemExit(f"sram_liberty: {path}: time unit {unit} not known")
    scale = TIME_UNITS[unit]
    cells = libraries[0].find("cell", master)
    if not cells:
        raise SystemExit(f"sram_liberty: {path}: no cell {master}")
    cell = cells[0]

    def arcs(pin, timing_type):
        return [timing for timing in timing_groups(cell, pin)
                if timing.attributes.get("timing_type") == timing_type
                and timing.attributes.get("related_pin") == CLOCK]

    def span(pin, timing_type, tables):
        found = value_range(arcs(pin, timing_type), tables, scale)
        if found is None:
            errors.append(f"{master} {corner}: no {timing_type} table on {pin}")
            return "missing"
        return range_text(found)

    constraints = ("rise_constraint", "fall_constraint")
    rows = [[pin_class, pin, span(pin, "setup_rising", constraints), span(pin, "hold_rising", constraints)]
            for pin_class, pin in PIN_CLASSES]
    header = ["Class", "Pin", f"Setup to {CLOCK} rise (ns)", f"Hold after {CLOCK} rise (ns)"]
    widths = [max(len(row[column]) for row in [header, *rows]) for column in range(len(header))]
    print(f"{master}, {corner}")
    for row in [header, ["-" * width for width in widths], *rows]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(f"{CLOCK} to {OUTPUT} delay (ns): {span(OUTPUT, 'rising_edge', ('cell_rise', 'cell_fall'))}")

    pulse = value_range(arcs(CLOCK, "min_pulse_width"), constraints, scale)
    print(f"{CLOCK} minimum pulse width (ns): {range_text(pulse)}")
    period = value_range(arcs(CLOCK, "minimum_period"), constraints, scale)
    print(f"{CLOCK} minimum period (ns): {range_text(period)}")
    print()


# FLOW SETTINGS
def flow_libraries(config, libraries):
    masters = re.search(r"^\s*set\s+macro_masters\s+\{([^}]*)\}", open(config).read(), re.M)
    corners = re.search(r"foreach\s+\{corner\s+suffix\s+ram_suffix\}\s+\{([^}]*)\}", open(libraries).read())
    if not masters or not corners:
        raise SystemExit(f"sram_liberty: macro masters or corners not found in {config} and {libraries}")
    words = corners.group(1).split()
    if not words or len(words) % 3:
        raise SystemExit(f"sram_liberty: corner list in {libraries} is not in threes")
    return masters.group(1).split(), [(words[index], words[index + 2]) for index in range(0, len(words), 3)]


def main():
    parser = argparse.ArgumentParser(description="Reports the SRAM macros' clock constraints as the flow reads them.")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lib"))
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--libraries", default="flow/libraries.tcl")
    arguments = parser.parse_args()

    masters, corners = flow_libraries(arguments.config, arguments.libraries)
    errors = []
    for master in masters:
        for corner, suffix in corners:
            path = os.path.join(arguments.lib_dir, f"{master}_{suffix}.lib")
            if not os.path.isfile(path):
                raise SystemExit(f"sram_liberty: {path} not found")
            report(path, master, f"{corner} ({suffix})", errors)
    for error in errors:
        print(f"MISSING  {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
