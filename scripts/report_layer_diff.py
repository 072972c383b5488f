#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import traceback
import xml.etree.ElementTree
from collections import Counter

import klayout.db as db


class LayerDiffError(Exception):
    pass


# LAYER NAMES
def read_layer_names(path):
    """GDS (layer, datatype) to its name in the platform's layer properties, such as Metal1.drawing."""
    if not os.path.isfile(path):
        raise LayerDiffError(f"no layer properties file {path}")
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except xml.etree.ElementTree.ParseError as error:
        raise LayerDiffError(f"cannot parse {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise LayerDiffError(f"{path} names no GDS layer")
    return names


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise LayerDiffError(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise LayerDiffError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise LayerDiffError(f"{path} has no cell {top_name}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def instance_key(instance, names):
    key = (names[instance.cell_index], str(instance.dcplx_trans))
    if instance.is_regular_array():
        key += (str(instance.da), str(instance.db), instance.na, instance.nb)
    return key


def instance_keys(cell, names):
    return Counter(instance_key(instance, names) for instance in cell.each_inst())


def text_key(text):
    return (text.string, text.x, text.y, str(text.trans))


def text_keys(shapes):
    return Counter(text_key(shape.text) for shape in shapes.each(db.Shapes.STexts))


# CELL COMPARISON
class Comparison:
    def __init__(self, base, revision, layer_keys):
        self.sides = (base, revision)
        self.names = tuple({cell.cell_index(): cell.name for cell in side[0].each_cell()} for side in self.sides)
        self.layer_keys = layer_keys
        self.dirty = {}

    def local_differences(self, cells):
        """Boxes of this cell's own shapes and labels that the other side lacks, by layer."""
        boxes = {}
        for key in self.layer_keys:
            shapes = [cell.shapes(side[2][key]) if key in side[2] else None
                      for cell, side in zip(cells, self.sides)]
            if all(entry is None or entry.is_empty() for entry in shapes):
                continue
            regions = [db.Region(entry) if entry is not None else db.Region() for entry in shapes]
            for region in regions:
                region.merged_semantics = False
            found = [polygon.bbox() for polygon in regions[0].not_in(regions[1]).each()]
            found += [polygon.bbox() for polygon in regions[1].not_in(regions[0]).each()]
            texts = [text_keys(entry) if entry is not None else Counter() for entry in shapes]
            for _, x, y, _ in (texts[0] - texts[1]) + (texts[1] - texts[0]):
                found.append(db.Box(x, y, x, y))
            if found:
                boxes[key] = found
        return boxes

    def dirty_layers(self, name):
        """Layers on which the flattened content of a cell may differ between the two sides."""
        if name in self.dirty:
            return self.dirty[name]
        cells = [side[0].cell(name) for side in self.sides]
        if None in cells:
            self.dirty[name] = set(self.layer_keys)
            return self.dirty[name]
        layers = set(self.local_differences(cells))
        keys = [instance_keys(cell, names) for cell, names in zip(cells, self.names)]
        if keys[0] != keys[1]:
            layers = set(self.layer_keys)
        else:
            for child in {key[0] for key in keys[0]}:
                layers |= self.dirty_layers(child)
        self.dirty[name] = layers
        return layers


# WINDOWED FLAT COMPARISON
def flat_content(side, key, window):
    layout, top, layers = side
    region = db.Region()
    texts = Counter()
    if key not in layers or window.is_empty():
        return region, texts
    region = db.Region(db.RecursiveShapeIterator(layout, top, layers[key], window, False))
    iterator = db.RecursiveShapeIterator(layout, top, layers[key], window, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        texts[text_key(iterator.shape().text.transformed(iterator.trans()))] += 1
        iterator.next()
    return region, texts


def compare_layer(base, revision, key, window, dbu):
    base_region, base_texts = flat_content(base, key, window)
    revision_region, revision_texts = flat_content(revision, key, window)
    base_region.merged_semantics = False
    revision_region.merged_semantics = False
    only_base = base_region.not_in(revision_region).count() + sum((base_texts - revision_texts).values())
    only_revision = revision_region.not_in(base_region).count() + sum((revision_texts - base_texts).values())
    base_region.merged_semantics = True
    revision_region.merged_semantics = True
    area = ((base_region ^ revision_region) & window).area() * dbu * dbu
    return only_base, only_revision, area


def main():
    parser = argparse.ArgumentParser(description="GDS layers that differ between a base layout and its revision")
    parser.add_argument("--base", required=True, help="base GDS")
    parser.add_argument("--revision", required=True, help="revised GDS")
    parser.add_argument("--top", required=True, help="top cell, the same in both")
    parser.add_argument("--allow", nargs="+", required=True,
                        help="layer names that may differ (Metal1 or Metal1.pin)")
    parser.add_argument("--layers", required=True, help="the platform's KLayout layer properties (.lyp)")
    parser.add_argument("--report", required=True, help="report file")
    options = parser.parse_args()
    start = time.time()

    names = read_layer_names(options.layers)
    known = {name.split(".")[0] for name in names.values()} | set(names.values())
    unknown = [name for name in options.allow if name not in known]
    if unknown:
        raise LayerDiffError(f"allowed layers not in {options.layers}: {' '.join(unknown)}")
    base = read_layout(options.base, options.top)
    revision = read_layout(options.revision, options.top)
    if abs(base[0].dbu - revision[0].dbu) > 1e-12:
        raise LayerDiffError(f"database units differ: {base[0].dbu} and {revision[0].dbu}")
    dbu = base[0].dbu
    layer_keys = sorted(set(base[2]) | set(revision[2]))

    # TOP CELL DIFFERENCES
    # A flat comparison of the whole layout takes minutes a layer, so only the places where the
    # hierarchy differs are flattened: changed instances, changed shapes of the top cell and every
    # placement of a cell whose own content changed.
    comparison = Comparison(base, revision, layer_keys)
    tops = (base[1], revision[1])
    windows = {key: db.Region() for key in layer_keys}
    for key, boxes in comparison.local_differences(tops).items():
        windows[key].insert([box.enlarged(1, 1) for box in boxes])

    keys = [instance_keys(top, cell_names) for top, cell_names in zip(tops, comparison.names)]
    changed = [keys[0] - keys[1], keys[1] - keys[0]]
    children = {key[0] for key in keys[0] + keys[1]}
    shared = children & set(comparison.names[0].values()) & set(comparison.names[1].values())
    dirty_children = {name: comparison.dirty_layers(name) for name in sorted(shared)}
    dirty_children = {name: layers for name, layers in dirty_children.items() if layers}
    changed_places = db.Region()
    for top, cell_names, changed_keys in zip(tops, comparison.names, changed):
        for instance in top.each_inst():
            name = cell_names[instance.cell_index]
            if name in dirty_children:
                box = instance.bbox().enlarged(1, 1)
                for key in dirty_children[name]:
                    windows[key].insert(box)
            if changed_keys and changed_keys[instance_key(instance, cell_names)] > 0:
                changed_places.insert(instance.bbox().enlarged(1, 1))
    for key in layer_keys:
        windows[key] = (windows[key] + changed_places).merged()

    # LAYER TABLE
    allowed = set(options.allow)
    rows = []
    failures = []
    for key in layer_keys:
        name = names.get(key, "unnamed")
        only_base, only_revision, area = compare_layer(base, revision, key, windows[key], dbu)
        differs = only_base or only_revision or area > 0
        free = name in allowed or name.split(".")[0] in allowed
        status = "same" if not differs else "allowed" if free else "FROZEN"
        rows.append((name, f"{key[0]}/{key[1]}", str(only_base), str(only_revision), f"{area:.3f}", status))
        if differs and not free:
            failures.append(f"FAIL {name} {key[0]}/{key[1]} differs: {only_base} shapes only in base, "
                            f"{only_revision} only in revision, XOR {area:.3f} um2")

    lines = [
        f"Generated by scripts/report_layer_diff.py from {options.base} (base) and {options.revision} "
        f"(revision), top cell {options.top}",
        f"Allowed to differ: {' '.join(options.allow)}",
        f"Top-cell instances only in base: {sum(changed[0].values())}, only in revision: "
        f"{sum(changed[1].values())}",
        "Cells whose content differs: " + (" ".join(sorted(dirty_children)) if dirty_children else "none"),
        "",
    ]
    header = ("layer", "gds", "only in base", "only in revision", "XOR um2", "status")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) if column in (0, 1, 5) else value.rjust(width)
                               for column, (value, width) in enumerate(zip(row, widths))).rstrip())
    lines += [""] + failures
    lines.append(f"Compared in {time.time() - start:.0f} s")
    lines.append(f"LAYER_DIFF CHECK FAILED ({len(failures)})" if failures else "LAYER_DIFF CHECK PASSED")
    text = "\n".join(lines) + "\n"
    with open(options.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayerDiffError, OSError) as error:
        print(f"LAYER_DIFF CHECK ERROR: {error}")
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        print("LAYER_DIFF CHECK ERROR: the comparison stopped")
        sys.exit(2)
