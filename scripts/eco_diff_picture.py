#!/usr/bin/env python3
"""Picture of a metal-only revision against its base: the routing shapes of the top cell and the
router's vias that the revision adds (red) and removes (blue), on the given layers, over the die's
outline, with a count for each layer. A via cell that spans two of the layers counts on each.
The standard cells are left out, since a metal-only revision keeps them all."""
import argparse
import os
import re
import sys
import tempfile
import xml.etree.ElementTree
from collections import Counter

import klayout.db as db
import klayout.lay as lay


def layer_numbers(path, names):
    """GDS (layer, datatype) of each drawing layer that names gives, from the platform's .lyp."""
    root = xml.etree.ElementTree.parse(path).getroot()
    found = {}
    for entry in root.iter("properties"):
        name = (entry.findtext("name") or "").strip()
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if match and name in [f"{layer}.drawing" for layer in names]:
            found.setdefault(name.split(".")[0], (int(match.group(1)), int(match.group(2))))
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"ECO_DIFF_PICTURE: no drawing layer for {' '.join(missing)} in {path}")
    return found


def read_top(path, top_name):
    if not os.path.isfile(path):
        sys.exit(f"ECO_DIFF_PICTURE: no GDS file {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"ECO_DIFF_PICTURE: {path} has no cell {top_name}")
    return layout, top


def top_shapes(layout, top, number):
    index = layout.find_layer(number[0], number[1])
    region = db.Region() if index is None else db.Region(top.shapes(index))
    region.merged_semantics = False
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp)")
    parser.add_argument("--names", nargs="+", required=True, help="layers to compare, such as Metal1 Via1")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=1600)
    options = parser.parse_args()

    numbers = layer_numbers(options.layers, options.names)
    base, base_top = read_top(options.base, options.top)
    revision, revision_top = read_top(options.revision, options.top)
    if abs(base.dbu - revision.dbu) > 1e-12:
        sys.exit("ECO_DIFF_PICTURE: database units differ")

    picture = db.Layout()
    picture.dbu = base.dbu
    cell = picture.create_cell(options.top)
    removed_layer = picture.layer(1, 0, "removed")
    added_layer = picture.layer(2, 0, "added")
    outline_layer = picture.layer(3, 0, "outline")
    outline = base_top.bbox()
    cell.shapes(outline_layer).insert(outline)

    # The router's vias stand in the top cell as instances of via cells (VIA_*), wires as shapes.
    via_keys = []
    for layout, top in ((base, base_top), (revision, revision_top)):
        keys = Counter()
        for instance in top.each_inst():
            child = layout.cell(instance.cell_index)
            if child.name.startswith("VIA_"):
                keys[(child.name, str(instance.trans))] += 1
        via_keys.append(keys)
    via_layers = {}
    for layout in (base, revision):
        for child in layout.each_cell():
            if not child.name.startswith("VIA_"):
                continue
            for name in options.names:
                index = layout.find_layer(*numbers[name])
                if index is not None and not child.shapes(index).is_empty():
                    via_layers.setdefault(child.name, set()).add(name)
    via_counts = Counter()
    for keys, layer, side, layout, top in ((via_keys[1] - via_keys[0], added_layer, "added", revision, revision_top),
                                           (via_keys[0] - via_keys[1], removed_layer, "removed", base, base_top)):
        wanted = set(keys)
        for instance in top.each_inst():
            child = layout.cell(instance.cell_index)
            key = (child.name, str(instance.trans))
            if key in wanted:
                cell.shapes(layer).insert(instance.bbox())
        for (name, _), count in keys.items():
            for via_layer in via_layers.get(name, ()):
                via_counts[(via_layer, side)] += count

    total = [0, 0]
    for name in options.names:
        before = top_shapes(base, base_top, numbers[name])
        after = top_shapes(revision, revision_top, numbers[name])
        removed = before.not_in(after)
        added = after.not_in(before)
        cell.shapes(removed_layer).insert(removed)
        cell.shapes(added_layer).insert(added)
        counts = (added.count() + via_counts[(name, "added")], removed.count() + via_counts[(name, "removed")])
        print(f"{name:8s} added {counts[0]:6d}  removed {counts[1]:6d}")
        total[0] += counts[0]
        total[1] += counts[1]
    print(f"{'all':8s} added {total[0]:6d}  removed {total[1]:6d}  (shapes of the top cell and via cells placed in it)")

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "diff.gds")
        picture.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        for layer, datatype, color in ((3, 0, 0x808080), (1, 0, 0x4060ff), (2, 0, 0xff3030)):
            properties = lay.LayerPropertiesNode()
            properties.source = f"{layer}/{datatype}@1"
            properties.fill_color = color
            properties.frame_color = color
            properties.width = 1 if layer == 3 else 2
            properties.dither_pattern = 1 if layer == 3 else 0
            view.insert_layer(view.end_layers(), properties)
        view.set_config("background-color", "#000000")
        view.max_hier()
        view.zoom_fit()
        height = round(options.width * outline.height() / outline.width())
        view.save_image(options.picture, options.width, height)
    print(f"picture {options.picture}: the top cell's shapes that the revision adds (red) and removes (blue)")


if __name__ == "__main__":
    main()
