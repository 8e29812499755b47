#!/usr/bin/env python3
"""Matches two traces of one case beat by pixel and traces each difference to a dispatcher rule."""
import argparse
import collections
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import horsham_sue_model as model  # noqa: E402

TRACE = re.compile(r"^TRACE (\d+) ([01]) (\d+) (\d+) (\d+) ([0-9a-f]{32}) ([0-9a-f])$")


def read_trace(path):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = TRACE.match(line.rstrip("\n"))
            if not match:
                raise SystemExit("compare_by_pixel: %s:%d is not a beat" % (path, number))
            cycle, kind, x, y, label, abund, flags = match.groups()
            beats.append((int(cycle), int(kind), int(x), int(y), int(label), abund, int(flags, 16)))
    if not beats:
        raise SystemExit("compare_by_pixel: %s holds no beat" % path)
    return beats


def by_pixel(beats):
    # The n-th result of a pixel position is the same pixel in both traces, since the frames of a
    # case never overlap in the output.
    seen = collections.Counter()
    table = {}
    for position, (cycle, kind, x, y, label, abund, flags) in enumerate(
            beat for beat in beats if beat[1] == 0):
        key = (x, y, seen[x, y])
        seen[x, y] += 1
        table[key] = (cycle, position, (label, abund, flags))
    return table


def model_pixels(stim, rules):
    lanes, events = model.read_stim(stim)
    result = model.simulate(lanes, events, rules)
    seen = collections.Counter()
    table = {}
    position = 0
    for cycle, beat in zip(result.cycles, result.beats):
        if beat[0] != "PIX":
            continue
        _, x, y, label, abundance, flags = beat
        value = 0
        for k, a in enumerate(abundance):
            value |= a << (16 * k)
        table[x, y, seen[x, y]] = (cycle, position, (label, "%032x" % value, flags))
        seen[x, y] += 1
        position += 1
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="trace of the earlier RTL")
    parser.add_argument("current", help="trace of the present RTL")
    parser.add_argument("--stim", required=True, help="the case, for the model's attribution")
    arguments = parser.parse_args()

    reference = by_pixel(read_trace(arguments.reference))
    current = by_pixel(read_trace(arguments.current))
    if set(reference) != set(current):
        print("compare_by_pixel: the traces hold different pixels (%d only in the reference, %d only in the current)"
              % (len(set(reference) - set(current)), len(set(current) - set(reference))))
        return 1

    # The model under each set of rules: what each rule alone moves.
    runs = {name: model_pixels(arguments.stim, rules) for name, rules in (
        ("none", model.RELEASE_14_RULES), ("line_hold", {model.LINE_HOLD}),
        ("idle_first", {model.IDLE_FIRST}), ("both", model.RULES))}
    for name, label in (("none", "reference"), ("both", "current")):
        trace = reference if label == "reference" else current
        mismatched = sum(1 for key in trace if runs[name][key] != trace[key])
        if mismatched:
            print("compare_by_pixel: the model's %s rules differ from the %s trace in %d pixels"
                  % (name, label, mismatched))
            return 1

    print("pixels %d" % len(reference))
    for field, name in ((0, "cycle"), (1, "order"), (2, "value")):
        moved = [key for key in reference if reference[key][field] != current[key][field]]
        causes = collections.Counter()
        for key in moved:
            by_line = runs["line_hold"][key][field] != runs["none"][key][field]
            by_idle = runs["idle_first"][key][field] != runs["none"][key][field]
            causes["D1 and D3" if by_line and by_idle else "D1" if by_line else "D3" if by_idle
                   else "neither rule alone"] += 1
        print("differ in %s: %d%s" % (name, len(moved), "".join(
            ", %d traced to %s" % (count, cause) for cause, count in sorted(causes.items()))))
        if field == 0 and moved:
            shift = [current[key][0] - reference[key][0] for key in moved]
            print("cycle change from %+d to %+d, mean %+.1f" % (min(shift), max(shift), sum(shift) / len(shift)))
        if field == 2:
            for key in moved:
                print("value of x %d y %d (result %d of it): label, abundances, flags %s, now %s"
                      % (key + (reference[key][2], current[key][2])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
