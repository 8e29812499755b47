#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

METAL_MASKS = "Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5"
TILE_MICRONS = 200.0


class MaskError(Exception):
    pass


# LAYER NAMES
def read_layer_names():
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    if not os.path.isfile(path):
        raise MaskError(f"no layer properties at {path}")
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if match and "." in name:
            names[(int(match[1]), int(match[2]))] = name
    return names


# LAYOUTS
def read_layout(path, top_name):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise MaskError(f"{path} has no cell {top_name}")
    return layout, top


def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.cell_inst.size()
    shapes = collections.Counter()
    texts = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            shapes[(info.layer, info.datatype)] += count * cell_shapes.size()
            texts[(info.layer, info.datatype)] += count * sum(1 for _ in cell_shapes.each(kdb.Shapes.STexts))
    return shapes, texts


def flat_texts(layout, top, pair):
    texts = kdb.Texts(top.begin_shapes_rec(layout.layer(*pair)))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


# TILED XOR
class AreaSum(kdb.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


def xor_areas(base, base_top, revision, revision_top, pairs, threads):
    processor = kdb.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(TILE_MICRONS, TILE_MICRONS)
    receivers = []
    script = []
    for number, pair in enumerate(pairs):
        processor.input(f"a{number}", base_top.begin_shapes_rec(base.layer(*pair)))
        processor.input(f"b{number}", revision_top.begin_shapes_rec(revision.layer(*pair)))
        receivers.append(AreaSum())
        processor.output(f"o{number}", receivers[-1])
        script.append(f"var x{number} = a{number} ^ b{number}; _output(o{number}, _tile ? x{number}.area(_tile.bbox) : x{number}.area)")
    processor.queue("; ".join(script))
    processor.execute("mask XOR")
    return [receiver.total * base.dbu * base.dbu for receiver in receivers]


# REPORT
def write_report(directory, rows, masks, outside):
    with open(os.path.join(directory, "masks.txt"), "w") as report:
        report.write("Every datatype of a layer (pin, text, filler and markers) is counted with that layer's mask.\n")
        report.write("Texts have no area and are compared by string and position.\n\n")
        report.write(f"{'layer':<20} {'gds':>7} {'base':>10} {'revision':>10} {'xor um2':>12} {'texts':>7}  status\n")
        for row in rows:
            report.write(
                f"{row['name']:<20} {row['gds']:>7} {row['base_shapes']:>10} {row['revision_shapes']:>10} "
                f"{row['xor_area_um2']:>12.3f} {row['texts_differing']:>7}  {row['status']}\n"
            )
        report.write("\n")
        for mask, entry in masks.items():
            scope = "allowed" if entry["allowed"] else "not allowed"
            report.write(f"mask {mask:<12} {entry['status']:<8} {scope}\n")
        changed = sum(1 for entry in masks.values() if entry["status"] == "changed")
        if outside:
            report.write(f"MASKS: {changed} changed, {len(outside)} outside the allowed layers: {', '.join(outside)}\n")
        else:
            report.write(f"MASKS: {changed} changed, all within the allowed layers\n")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--allowed", default=METAL_MASKS)
    parser.add_argument("--any", action="store_true", help="every layer may change; the run only reports them")
    arguments = parser.parse_args()
    start = time.time()

    names = read_layer_names()
    allowed = [name for name in arguments.allowed.split(",") if name]
    known = {name.split(".")[0] for name in names.values()}
    if arguments.any:
        allowed = sorted(known)
    unknown_allowed = [name for name in allowed if name not in known]
    if unknown_allowed:
        raise MaskError("allowed layers not in the layer map: " + ", ".join(unknown_allowed))

    base, base_top = read_layout(arguments.base, arguments.top)
    revision, revision_top = read_layout(arguments.revision, arguments.top)
    if abs(base.dbu - revision.dbu) > 1e-12:
        raise MaskError(f"database units differ: {base.dbu} and {revision.dbu}")

    base_shapes, base_texts = flat_counts(base, base_top)
    revision_shapes, revision_texts = flat_counts(revision, revision_top)
    pairs = sorted(pair for pair in set(base_shapes) | set(revision_shapes) if base_shapes[pair] or revision_shapes[pair])
    unnamed = [f"{layer}/{datatype}" for layer, datatype in pairs if (layer, datatype) not in names]
    if unnamed:
        raise MaskError("layers not in the layer map: " + ", ".join(unnamed))

    areas = xor_areas(base, base_top, revision, revision_top, pairs, arguments.threads)

    # COMPARE
    rows = []
    masks = {}
    for pair, area in zip(pairs, areas):
        texts_differing = 0
        if base_texts[pair] or revision_texts[pair]:
            before = flat_texts(base, base_top, pair)
            after = flat_texts(revision, revision_top, pair)
            texts_differing = sum(((before - after) + (after - before)).values())
        status = "changed" if area > 0 or texts_differing else "same"
        mask = names[pair].split(".")[0]
        rows.append({
            "name": names[pair], "gds": f"{pair[0]}/{pair[1]}", "mask": mask,
            "base_shapes": base_shapes[pair], "revision_shapes": revision_shapes[pair],
            "xor_area_um2": round(area, 6), "texts_differing": texts_differing, "status": status,
        })
        entry = masks.setdefault(mask, {"status": "same", "allowed": mask in allowed, "layers": []})
        entry["layers"].append(names[pair])
        if status == "changed":
            entry["status"] = "changed"
    outside = [mask for mask, entry in masks.items() if entry["status"] == "changed" and not entry["allowed"]]

    os.makedirs(arguments.out, exist_ok=True)
    changed = write_report(arguments.out, rows, masks, outside)
    summary = {
        "base": arguments.base, "revision": arguments.revision, "top": arguments.top, "allowed": allowed,
        "layers": rows, "masks": masks, "changed": changed, "outside": outside,
        "seconds": round(time.time() - start, 1),
    }
    with open(os.path.join(arguments.out, "masks.json"), "w") as output:
        json.dump(summary, output, indent=1)
    print(f"mask_diff: {changed} masks changed, {len(outside)} outside the allowed layers, {summary['seconds']} s")
    return 1 if outside else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"mask_diff: error: {error}", file=sys.stderr)
        sys.exit(2)
