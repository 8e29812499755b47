#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

PATH = re.compile(r"^Startpoint: (\S+).*?^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="Hold slack at sign-off of the paths from input ports with a "
                                                 "given prefix, against a floor, from sign-off's hold reports.")
    parser.add_argument("--signoff", required=True, help="a configuration's sign-off folder")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--floor", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    try:
        report = json.load(open(os.path.join(arguments.signoff, "report.json")))
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"port_hold: no slack check in {arguments.signoff} ({error})")
    worst = {}
    for item in items:
        match = re.match(r"hold/(\w+)/(fast\w*)$", item["name"])
        if match:
            worst[match.group(1)] = float(item["text"].split()[0])
    if not worst:
        raise SystemExit("port_hold: the slack check has no hold item at the fast corner")

    status = 0
    for mode in sorted(worst):
        files = glob.glob(os.path.join(arguments.signoff, "timing", mode, "fast*", "hold.rpt"))
        if len(files) != 1:
            raise SystemExit(f"port_hold: {len(files)} fast-corner hold reports for {mode}")
        slacks = [float(slack) for start, slack in PATH.findall(open(files[0]).read())
                  if start.startswith(arguments.prefix)]
        # The report lists the worst paths only. Without a path from these
        # ports in it, the mode's worst hold is a bound for them.
        if slacks:
            figure, how = min(slacks), f"worst of {len(slacks)} reported paths"
        else:
            figure, how = worst[mode], "bound by the worst hold of the mode, no such path among the reported ones"
        verdict = "PASS" if figure >= arguments.floor else "FAIL"
        print(f"{verdict}  hold of {arguments.prefix}* in {mode}: {figure:+.4f} ns ({how}), at least {arguments.floor:+.3f}")
        status |= verdict == "FAIL"
    return status


if __name__ == "__main__":
    sys.exit(main())
