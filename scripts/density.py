#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# GLOBAL RULES
# Layer name, (layer, datatype) pairs that count, pairs cut out, and the
# kit's global rules on it as (rule, bound, percent).
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], [("AFil.g", "min", 35.0), ("AFil.g1", "max", 55.0)]),
    ("GatPoly", [(5, 0), (5, 22)], [], [("GFil.g", "min", 15.0)]),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], [("M1.j", "min", 35.0), ("M1.k", "max", 60.0)]),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], [("M2.j", "min", 35.0), ("M2.k", "max", 60.0)]),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], [("M3.j", "min", 35.0), ("M3.k", "max", 60.0)]),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], [("M4.j", "min", 35.0), ("M4.k", "max", 60.0)]),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], [("M5.j", "min", 35.0), ("M5.k", "max", 60.0)]),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], [("TM1.c", "min", 25.0), ("TM1.d", "max", 70.0)]),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], [("TM2.c", "min", 25.0), ("TM2.d", "max", 70.0)]),
]

# The kit's figures and ours may differ in the last printed digit.
AGREEMENT_PERCENT = 0.01


def fail(message):
    print(f"density: {message}", file=sys.stderr)
    sys.exit(1)


def run_kit(gds, top, out_dir, threads):
    kit_script = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(kit_script):
        fail(f"no density deck at {kit_script}")
    python = os.environ.get("PYTHON_EXE", sys.executable)
    command = [python, kit_script, f"--path={gds}", f"--topcell={top}", "--density_only",
               f"--density_thr={threads}", f"--run_dir={out_dir}"]
    with open(os.path.join(out_dir, "kit.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    # The kit's script ends with status 1 when it finds violations.
    with open(os.path.join(out_dir, "kit.log")) as log:
        completed = "Completed running Density checks." in log.read()
    if status not in (0, 1) or not completed:
        fail(f"the kit's density run ended with status {status}, see {out_dir}/kit.log")


def read_kit(out_dir):
    reports = [name for name in os.listdir(out_dir) if name.endswith("_density.lyrdb")]
    logs = [name for name in os.listdir(out_dir) if name.endswith("_density.log")]
    if len(reports) != 1 or len(logs) != 1:
        fail(f"expected one density report and log in {out_dir}, found {reports} and {logs}")

    with open(os.path.join(out_dir, logs[0])) as log:
        text = log.read()
    area = re.search(r"Total area of the design is ([0-9.eE+]+) um\^2", text)
    if not area or "completed in" not in text:
        fail(f"the kit's density log {logs[0]} did not complete or gave no chip area")

    root = ElementTree.parse(os.path.join(out_dir, reports[0])).getroot()
    items = root.find("items")
    if items is None:
        fail(f"the density report {reports[0]} has no items section")
    markers = {}
    ratios = {}
    for item in items:
        rule = (item.findtext("category") or "").strip("'")
        if not rule:
            fail("a density marker names no rule")
        markers[rule] = markers.get(rule, 0) + 1
        for value in item.iter("value"):
            found = re.search(r"ratio_percent\s*:\s*([0-9.]+)", value.text or "")
            if found:
                ratios[rule] = float(found.group(1))
    return float(area.group(1)), markers, ratios


def measure(gds, top_name):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    scale = layout.dbu * layout.dbu
    figures = {}
    for name, counted, cut, _ in LAYERS:
        region = db.Region()
        for layer, datatype in counted:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index))
        for layer, datatype in cut:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region -= db.Region(top.begin_shapes_rec(index))
        figures[name] = region.merged().area() * scale
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="horsham_sue")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--reuse", action="store_true", help="read an earlier kit run in --out")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.gds):
        fail(f"no GDS at {arguments.gds}")
    os.makedirs(arguments.out, exist_ok=True)
    if not arguments.reuse:
        for name in os.listdir(arguments.out):
            if name.endswith((".lyrdb", "_density.log")):
                os.remove(os.path.join(arguments.out, name))
        run_kit(arguments.gds, arguments.top, arguments.out, arguments.threads)
    chip_area, markers, kit_ratios = read_kit(arguments.out)
    areas = measure(arguments.gds, arguments.top)

    # TABLE
    lines = [f"chip area {chip_area:.0f} um2 (the kit's)", "",
             f"{'layer':<10} {'density %':>9}  {'rule':<8} {'limit %':>9}  {'kit':<8} {'kit %':>7}"]
    disagreements = []
    for name, _, _, rules in LAYERS:
        percent = 100.0 * areas[name] / chip_area
        for rule, bound, limit in rules:
            outside = percent < limit if bound == "min" else percent > limit
            kit_outside = markers.get(rule, 0) > 0
            kit_percent = kit_ratios.get(rule)
            if outside != kit_outside:
                disagreements.append(f"{rule}: {percent:.3f}% here, the kit {'flags' if kit_outside else 'passes'} it")
            if kit_percent is not None and abs(kit_percent - percent) > AGREEMENT_PERCENT:
                disagreements.append(f"{rule}: {percent:.3f}% here, {kit_percent:.3f}% by the kit")
            verdict = "outside" if kit_outside else "inside"
            shown = f"{kit_percent:7.3f}" if kit_percent is not None else f"{'':>7}"
            lines.append(f"{name:<10} {percent:9.3f}  {rule:<8} {bound} {limit:5.1f}  {verdict:<8} {shown}")
    lines += ["", "window rules (markers)"]
    global_rules = {rule for _, _, _, rules in LAYERS for rule, _, _ in rules}
    window = sorted(rule for rule in markers if rule not in global_rules)
    for rule in window:
        lines.append(f"{rule:<10} {markers[rule]}")
    if not window:
        lines.append("none")

    report = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "density.txt"), "w") as output:
        output.write(report)
    print(report, end="")
    if disagreements:
        fail("the measured densities disagree with the kit's run: " + "; ".join(disagreements))


if __name__ == "__main__":
    main()
