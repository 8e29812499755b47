#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    components = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                if not master.startswith("sg13g2_fill"):
                    components[name] = (master, int(x), int(y), orient)
    if not components:
        raise SystemExit(f"check_eco_places: no placed component in {path}")
    return components


def main():
    parser = argparse.ArgumentParser(description="Holds the late change's layout to the base's macros and pass-through flops.")
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--kept", default=r"^u_raw_stage[12]\.", help="instances that must keep their place")
    parser.add_argument("--most-moved", type=int, default=300)
    arguments = parser.parse_args()

    base = read_components(arguments.base)
    revision = read_components(arguments.revision)
    kept = re.compile(arguments.kept)
    failures = 0

    # MACROS AND PASS-THROUGH FLOPS
    groups = {
        "macros": [name for name, (master, *_) in base.items() if master.startswith("RM_")],
        "pass-through flops": [name for name in base if kept.search(name)],
    }
    for group, names in groups.items():
        if not names:
            print(f"FAIL  {group}: none found in the base layout")
            failures += 1
            continue
        changed = [name for name in names if revision.get(name, (None,))[1:] != base[name][1:]
                   or revision[name][0] != base[name][0]]
        if changed:
            print(f"FAIL  {group}: {len(changed)} of {len(names)} moved, resized or removed, first {changed[0]}")
            failures += 1
        else:
            print(f"PASS  {group}: {len(names)} in their base places")

    # MOVED CELLS
    moved = [name for name in base if name in revision and base[name][1:] != revision[name][1:]]
    removed = [name for name in base if name not in revision]
    verdict = "PASS" if len(moved) <= arguments.most_moved else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict}  moved: {len(moved)} base instances (at most {arguments.most_moved}),"
          f" {len(removed)} removed, {len(set(revision) - set(base))} added")

    print(f"Late change places: {3 - failures} items pass, {failures} fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
