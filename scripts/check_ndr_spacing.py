#!/usr/bin/env python3
import argparse
import sys
from array import array
from collections import defaultdict

# The rule is held on a net's own pieces, not on its TAPER pieces at the pins, which are only
# reported. A via pad beside a neighbour's pad can still come a little closer, so 5 um a net pass.
LIMIT_UM = 5.0
BUCKET = 10000                         # database units, 10 um at 1000 a micron
SUPPLY = 1
TAPER = 2

failures = 0


def verdict(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    if not ok:
        failures += 1


def finish():
    print(f"NDR_SPACING CHECK FAILED ({failures})" if failures else "NDR_SPACING CHECK PASSED")
    sys.exit(1 if failures else 0)


def stop(text):
    verdict(False, text)
    finish()


# TECHNOLOGY LEF
def read_lef(path):
    layers = {}
    order = []
    vias = {}
    block = (None, None)
    via_layer = None
    table = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for raw in lines:
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        keyword = words[0].upper()
        kind, name = block
        if kind is None and keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            block = (keyword, keyword)
        elif kind is None and keyword in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") \
                and len(words) >= 2:
            block = (keyword, words[1])
            if keyword == "LAYER":
                layers[words[1]] = {"width": None, "spacing": None}
                table = False
            elif keyword == "VIA":
                vias[words[1]] = []
        elif keyword == "END" and len(words) == 2 and words[1] == name:
            block = (None, None)
        elif kind == "VIA" and keyword == "LAYER":
            via_layer = words[1]
        elif kind == "VIA" and keyword == "RECT":
            vias[name].append((via_layer,) + tuple(float(value) for value in words[1:5]))
        elif kind != "LAYER":
            continue
        elif keyword == "TYPE" and words[1] == "ROUTING":
            order.append(name)
        elif keyword == "WIDTH" and len(words) == 2:
            layers[name]["width"] = float(words[1])
        elif keyword == "SPACING" and layers[name]["spacing"] is None:
            layers[name]["spacing"] = float(words[1])
        elif keyword == "SPACINGTABLE":
            table = True
        elif table and keyword == "WIDTH" and float(words[1]) == 0.0 and layers[name]["spacing"] is None:
            layers[name]["spacing"] = float(words[2])
    routing = {name: layers[name] for name in order}
    missing = [name for name, entry in routing.items() if entry["width"] is None or entry["spacing"] is None]
    if not routing or missing or not vias:
        stop(f"{path}: no routing layers or vias, or no width or spacing on {' '.join(missing)}")
    return routing, order, vias


# DEF
def statements(handle, section, path):
    """Yields the token lists of one DEF section's statements, up to its END line."""
    tokens = []
    for line in handle:
        if line.startswith("END " + section):
            if tokens:
                stop(f"{path}: statement left open at the end of {section}")
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens[:-1]
            tokens = []
    stop(f"{path}: {section} has no END")


def point(tokens, index, last, path):
    """Reads ( x y [extension] ) at index; '*' repeats the last coordinate."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        stop(f"{path}: bad point {' '.join(tokens[index:end + 1])}")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, end + 1


class Layout:
    def __init__(self, layers, order, lef_vias):
        self.layers = layers
        self.order = order
        self.lef_vias = lef_vias
        self.vias = {}
        self.rules = {}
        self.names = []
        self.ndr = {}
        self.shapes = {name: array("q") for name in order}
        self.units = None

    def add(self, layer, box, net, flags):
        if layer not in self.shapes:
            return
        self.shapes[layer].extend((box[0], box[1], box[2], box[3], net, flags))

    def wire(self, layer, start, end, width, extensions, net, flags, path):
        half = width // 2
        first = half if extensions[0] is None else extensions[0]
        second = half if extensions[1] is None else extensions[1]
        if start[1] == end[1]:
            low, high = (start, end) if start[0] <= end[0] else (end, start)
            extend_low, extend_high = (first, second) if start[0] <= end[0] else (second, first)
            box = (low[0] - extend_low, low[1] - half, high[0] + extend_high, low[1] + half)
        elif start[0] == end[0]:
            low, high = (start, end) if start[1] <= end[1] else (end, start)
            extend_low, extend_high = (first, second) if start[1] <= end[1] else (second, first)
            box = (low[0] - half, low[1] - extend_low, low[0] + half, high[1] + extend_high)
        else:
            stop(f"{path}: diagonal wire on {layer} of {self.names[net]}")
        self.add(layer, box, net, flags)

    def via(self, name, at, net, flags, path):
        if name not in self.vias:
            stop(f"{path}: via {name} of {self.names[net]} is not defined")
        for layer, box in self.vias[name]:
            self.add(layer, (at[0] + box[0], at[1] + box[1], at[0] + box[2], at[1] + box[3]), net, flags)
        return self.vias[name]

    def lef_via_shapes(self):
        scale = self.units
        for name, rects in self.lef_vias.items():
            self.vias[name] = [(layer, tuple(round(value * scale) for value in rect))
                               for layer, *rect in rects if layer in self.layers]

    def def_via(self, tokens, path):
        name = tokens[1]
        fields = {}
        index = 2
        shapes = []
        while index < len(tokens):
            if tokens[index] != "+":
                stop(f"{path}: unread token {tokens[index]} in via {name}")
            key = tokens[index + 1]
            if key == "RECT":
                layer = tokens[index + 2]
                low, _, after = point(tokens, index + 3, (0, 0), path)
                high, _, index = point(tokens, after, (0, 0), path)
                if layer in self.layers:
                    shapes.append((layer, (low[0], low[1], high[0], high[1])))
                continue
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            fields[key] = tokens[index + 2:end]
            index = end
        if "VIARULE" in fields:
            if "PATTERN" in fields:
                fields.pop("PATTERN")
            width, height = (int(value) for value in fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            space_x, space_y = (int(value) for value in fields["CUTSPACING"])
            enclosure = [int(value) for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * width + (columns - 1) * space_x) // 2
            half_y = (rows * height + (rows - 1) * space_y) // 2
            for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                shapes.append((layer, (x - half_x - enclose_x, y - half_y - enclose_y,
                                       x + half_x + enclose_x, y + half_y + enclose_y)))
            unread = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                                    "ORIGIN", "OFFSET"}
            if unread:
                stop(f"{path}: via {name} has {' '.join(sorted(unread))}")
        elif fields or not shapes:
            stop(f"{path}: via {name} has neither a via rule nor rectangles")
        self.vias[name] = shapes

    def rule(self, tokens, path):
        name = tokens[1]
        entries = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                entry = {"width": None, "spacing": None, "extension": None}
                index += 3
                while index < len(tokens) and tokens[index] != "+":
                    key, value = tokens[index], tokens[index + 1]
                    if key in ("WIDTH", "SPACING"):
                        entry[key.lower()] = int(value)
                    elif key == "WIREEXT":
                        entry["extension"] = int(value)
                    elif key != "DIAGWIDTH":
                        stop(f"{path}: unread {key} in rule {name}")
                    index += 2
                entries[layer] = entry
            elif tokens[index] == "+" and tokens[index + 1] in ("VIA", "VIARULE", "MINCUTS", "PROPERTY"):
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            elif tokens[index] == "+" and tokens[index + 1] == "HARDSPACING":
                index += 2
            else:
                stop(f"{path}: unread token {tokens[index]} in rule {name}")
        for layer, entry in entries.items():
            if layer in self.layers and entry["width"] is None:
                stop(f"{path}: rule {name} gives no width on {layer}")
        self.rules[name] = entries

    def width_of(self, layer, rule, taper):
        if rule is not None and not taper and layer in self.rules[rule]:
            return self.rules[rule][layer]["width"], self.rules[rule][layer]["extension"]
        return round(self.layers[layer]["width"] * self.units), None

    def net(self, tokens, special, path):
        name = tokens[1].replace("\\", "")
        net = len(self.names)
        self.names.append(name)
        base = SUPPLY if special else 0
        rule = None
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            index += 1
        layer = None
        width = extension = None
        flags = base
        last = None
        last_extension = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" or token == "NEW":
                key = tokens[index + 1] if token == "+" else "NEW"
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                    index += 1 if token == "NEW" else 2
                    layer = tokens[index]
                    if layer not in self.layers:
                        stop(f"{path}: {name} is routed on an unknown layer {layer}")
                    index += 1
                    last = None
                    flags = base
                    taper_rule = None
                    if special:
                        width = int(tokens[index])
                        extension = 0
                        index += 1
                    elif tokens[index] == "TAPER":
                        flags = base | TAPER
                        index += 1
                    elif tokens[index] == "TAPERRULE":
                        taper_rule = tokens[index + 1]
                        flags = base | TAPER
                        index += 2
                    if not special:
                        if taper_rule is not None:
                            if taper_rule not in self.rules:
                                stop(f"{path}: {name} tapers to an unknown rule {taper_rule}")
                            width, extension = self.width_of(layer, taper_rule, False)
                        else:
                            width, extension = self.width_of(layer, rule, flags & TAPER)
                elif key in ("SHAPE", "MASK") and layer is not None:
                    index += 3
                elif key == "NONDEFAULTRULE":
                    rule = tokens[index + 2]
                    if rule not in self.rules:
                        stop(f"{path}: {name} names an unknown rule {rule}")
                    self.ndr[net] = rule
                    index += 3
                elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY",
                             "XTALK", "VOLTAGE", "FIXEDBUMP"):
                    index += 2 if key == "FIXEDBUMP" else 3
                    layer = None
                elif key == "PROPERTY":
                    index += 2
                    while index < len(tokens) and tokens[index] != "+":
                        index += 1
                    layer = None
                else:
                    stop(f"{path}: unread + {key} in net {name}")
            elif layer is None:
                stop(f"{path}: unread token {token} in net {name}")
            elif token == "(":
                here, here_extension, index = point(tokens, index, last or (0, 0), path)
                if last is not None:
                    ends = tuple(extension if value is None else value for value in (last_extension, here_extension))
                    self.wire(layer, last, here, width, ends, net, flags, path)
                last, last_extension = here, here_extension
            elif token == "RECT" and last is not None and tokens[index + 1] == "(" and tokens[index + 6] == ")":
                values = [int(value) for value in tokens[index + 2:index + 6]]
                self.add(layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2],
                                 last[1] + values[3]), net, flags)
                index += 7
            elif token == "VIRTUAL":
                last, last_extension, index = point(tokens, index + 1, last, path)
            elif token == "MASK":
                index += 2
            elif last is not None and token in self.vias:
                shapes = self.via(token, last, net, flags, path)
                index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    stop(f"{path}: via array {token} in {name}")
                if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if tokens[index] != "N":
                        stop(f"{path}: turned via {token} in {name}")
                    index += 1
                metals = [shape_layer for shape_layer, _ in shapes]
                others = [shape_layer for shape_layer in metals if shape_layer != layer]
                if others and not special:
                    layer = others[0]
                    width, extension = self.width_of(layer, rule, flags & TAPER)
                last_extension = None
            else:
                stop(f"{path}: unread token {token} in net {name}")


def read_def(path, layers, order, lef_vias):
    layout = Layout(layers, order, lef_vias)
    seen = set()
    try:
        handle = open(path)
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout.units = int(words[3])
                layout.lef_via_shapes()
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "SPECIALNETS", "NETS"):
                section = words[0]
                if layout.units is None:
                    stop(f"{path}: {section} before UNITS")
                seen.add(section)
                for tokens in statements(handle, section, path):
                    if tokens[0] != "-":
                        stop(f"{path}: unread statement in {section}: {' '.join(tokens[:6])}")
                    if section == "VIAS":
                        layout.def_via(tokens, path)
                    elif section == "NONDEFAULTRULES":
                        layout.rule(tokens, path)
                    else:
                        layout.net(tokens, section == "SPECIALNETS", path)
    missing = {"NONDEFAULTRULES", "SPECIALNETS", "NETS"} - seen
    if missing:
        stop(f"{path}: no {' '.join(sorted(missing))} section")
    if not layout.ndr:
        stop(f"{path}: no net carries a non-default rule")
    return layout


# CLOSE RUNS
def union_length(intervals):
    total = 0
    end = None
    for low, high in sorted(intervals):
        if end is None or low > end:
            total += high - low
            end = high
        elif high > end:
            total += high - end
            end = high
    return total


def grouped(entries):
    intervals = defaultdict(list)
    for key, interval in entries:
        intervals[key].append(interval)
    return intervals


def measure(layout):
    """For each net with a rule: wire length, close runs per layer and measure, neighbours, crossings."""
    units = layout.units
    level = {name: number for number, name in enumerate(layout.order)}
    spacing = {}
    for net, rule in layout.ndr.items():
        for layer in layout.order:
            entry = layout.rules[rule].get(layer, {})
            minimum = round(layout.layers[layer]["spacing"] * units)
            spacing[(rule, layer)] = (entry.get("spacing") or minimum, minimum)

    own = defaultdict(list)
    wanted = defaultdict(set)
    for layer, shapes in layout.shapes.items():
        for start in range(0, len(shapes), 6):
            net = shapes[start + 4]
            if net in layout.ndr:
                box = tuple(shapes[start:start + 4])
                own[net].append((layer, box, shapes[start + 5]))
                reach = 2 * spacing[(layout.ndr[net], layer)][0]
                for other in layout.order[max(0, level[layer] - 1):level[layer] + 2]:
                    for x in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
                        for y in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                            wanted[other].add((x, y))

    buckets = {layer: defaultdict(list) for layer in layout.order}
    for layer, shapes in layout.shapes.items():
        keys = wanted[layer]
        if not keys:
            continue
        index = buckets[layer]
        for start in range(0, len(shapes), 6):
            x_low, y_low, x_high, y_high = shapes[start:start + 4]
            for x in range(x_low // BUCKET, x_high // BUCKET + 1):
                for y in range(y_low // BUCKET, y_high // BUCKET + 1):
                    if (x, y) in keys:
                        index[(x, y)].append(start)

    results = {}
    for net, pieces in own.items():
        rule = layout.ndr[net]
        runs = defaultdict(list)
        beside = defaultdict(lambda: defaultdict(list))
        lengths = defaultdict(int)
        crossing = defaultdict(int)
        crossing_area = 0
        crossed = set()
        wire = defaultdict(int)
        for layer, box, flags in pieces:
            wire[layer] += max(box[2] - box[0], box[3] - box[1])
            rule_spacing, minimum = spacing[(rule, layer)]
            reach = 2 * rule_spacing
            for other in layout.order[max(0, level[layer] - 1):level[layer] + 2]:
                shapes = layout.shapes[other]
                seen = set()
                for x in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
                    for y in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                        seen.update(buckets[other].get((x, y), ()))
                for start in seen:
                    neighbour = shapes[start + 4]
                    if neighbour == net:
                        continue
                    near = shapes[start:start + 4]
                    supply = shapes[start + 5] & SUPPLY
                    gap_x = max(near[0] - box[2], box[0] - near[2])
                    gap_y = max(near[1] - box[3], box[1] - near[3])
                    if other != layer:
                        if gap_x < 0 and gap_y < 0 and not supply:
                            area = ((min(box[2], near[2]) - max(box[0], near[0]))
                                    * (min(box[3], near[3]) - max(box[1], near[1])))
                            crossing_area += area
                            lengths[("cross", layer)] += area
                            crossed.add((other, start))
                            crossing[neighbour] += area
                        continue
                    if gap_x < 0 <= gap_y:
                        key = (layer, "x", near[1] >= box[3], box[3] if near[1] >= box[3] else box[1])
                        interval = (max(box[0], near[0]), min(box[2], near[2]))
                        gap = gap_y
                    elif gap_y < 0 <= gap_x:
                        key = (layer, "y", near[0] >= box[2], box[2] if near[0] >= box[2] else box[0])
                        interval = (max(box[1], near[1]), min(box[3], near[3]))
                        gap = gap_x
                    elif gap_x < 0 and gap_y < 0:
                        key = (layer, "overlap", start, 0)
                        interval = (0, min(-gap_x, -gap_y))
                        gap = 0
                    else:
                        continue
                    if gap >= reach:
                        continue
                    if not supply:
                        runs["near"].append((key, interval))
                        beside[neighbour]["near"].append((key, interval))
                    if gap < rule_spacing and supply:
                        runs["supply"].append((key, interval))
                    elif gap < rule_spacing and flags & TAPER:
                        runs["taper"].append((key, interval))
                    elif gap < rule_spacing:
                        runs["close"].append((key, interval))
                        beside[neighbour]["close"].append((key, interval))
                    if gap <= minimum and not supply:
                        runs["minimum"].append((key, interval))
        for measure_name, entries in runs.items():
            for key, intervals in grouped(entries).items():
                lengths[(measure_name, key[0])] += union_length(intervals)
        neighbours = {}
        for other in set(beside) | set(crossing):
            neighbours[other] = [sum(union_length(intervals) for intervals in grouped(beside[other][name]).values())
                                 for name in ("close", "near")] + [crossing[other]]
        results[layout.names[net]] = {
            "rule": rule, "wire": dict(wire), "lengths": lengths, "crossing_area": crossing_area,
            "crossings": len(crossed),
            "neighbours": {layout.names[other]: values for other, values in neighbours.items()}}
    return results


# REPORT
def total(entry, measure_name, layer=None):
    return sum(value for (name, on), value in entry["lengths"].items()
               if name == measure_name and (layer is None or on == layer))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--neighbours", help="writes each net's neighbours, for the coupling split")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="um of close run a net")
    args = parser.parse_args()

    layers, order, lef_vias = read_lef(args.lef)
    layout = read_def(args.def_path, layers, order, lef_vias)
    results = measure(layout)
    units = layout.units

    def um(value):
        return value / units

    rules = defaultdict(int)
    for rule in layout.ndr.values():
        rules[rule] += 1
    header = [f"Generated by scripts/check_ndr_spacing.py from {args.def_path}",
              f"rules: {', '.join(f'{rule} on {count} nets' for rule, count in sorted(rules.items()))}",
              "close: the rule's own pieces beside another signal net's wire, closer than the rule's spacing",
              "taper: the same on the net's TAPER pieces at pins, where the default rule holds (not counted)",
              "at min: at or under the LEF minimum spacing; near: under twice the rule's spacing",
              "supply: closer than the rule's spacing to supply wires, not counted against the limit",
              "cross: overlap with other signal nets' wires on the layers above and below", ""]

    layer_lines = [f"{'layer':10s} {'spacing':>9s} {'wire um':>10s} {'close um':>9s} {'taper um':>9s} {'at min um':>9s} "
                   f"{'near um':>9s} {'supply um':>9s} {'cross um2':>9s}"]
    for layer in order:
        wire = sum(entry["wire"].get(layer, 0) for entry in results.values())
        if not wire:
            continue
        spacings = sorted({layout.rules[rule].get(layer, {}).get("spacing") or 0 for rule in rules})
        layer_lines.append(
            f"{layer:10s} {'/'.join(f'{um(value):.2f}' for value in spacings):>9s} {um(wire):10.1f} "
            + " ".join(f"{um(sum(total(entry, name, layer) for entry in results.values())):9.1f}"
                       for name in ("close", "taper", "minimum", "near", "supply"))
            + f" {sum(total(entry, 'cross', layer) for entry in results.values()) / units / units:9.1f}")

    net_lines = [f"{'net':32s} {'rule':10s} {'wire um':>9s} {'close um':>9s} {'taper um':>8s} "
                 f"{'at min um':>9s} {'near um':>8s} {'supply um':>9s} {'cross um2':>9s} {'crossings':>9s}"
                 "  worst neighbour (close um)"]
    ranked = sorted(results.items(), key=lambda item: (-total(item[1], "close"), -total(item[1], "taper"), item[0]))
    worst = {}
    for name, entry in ranked:
        close = {other: values[0] for other, values in entry["neighbours"].items() if values[0]}
        worst[name] = max(close.items(), key=lambda item: item[1]) if close else None
        net_lines.append(
            f"{name:32s} {entry['rule']:10s} {um(sum(entry['wire'].values())):9.1f} "
            f"{um(total(entry, 'close')):9.1f} {um(total(entry, 'taper')):8.1f} "
            f"{um(total(entry, 'minimum')):9.1f} {um(total(entry, 'near')):8.1f} "
            f"{um(total(entry, 'supply')):9.1f} {entry['crossing_area'] / units / units:9.2f} "
            f"{entry['crossings']:9d}  " + (f"{worst[name][0]} ({um(worst[name][1]):.1f})" if worst[name] else "-"))

    close_all = sum(total(entry, "close") for entry in results.values())
    wire_all = sum(sum(entry["wire"].values()) for entry in results.values())
    summary = (f"summary: {len(results)} nets with a rule, {um(wire_all):.1f} um of wire, {um(close_all):.1f} um "
               f"close ({100.0 * close_all / wire_all:.2f}%), worst {ranked[0][0]} "
               f"{um(total(ranked[0][1], 'close')):.1f} um, limit {args.limit:g} um a net")
    with open(args.report, "w") as handle:
        handle.write("\n".join(header + layer_lines + [""] + net_lines + ["", summary]) + "\n")
    print("\n".join(layer_lines + [""] + net_lines[:11]))
    print(f"({len(ranked)} nets in {args.report})")
    print(summary)

    if args.neighbours:
        with open(args.neighbours, "w") as handle:
            handle.write(f"# Generated by scripts/check_ndr_spacing.py from {args.def_path}\n"
                         "# net neighbour close_um near_um crossing_um2\n")
            for name, entry in sorted(results.items()):
                for other, (close, near, area) in sorted(entry["neighbours"].items()):
                    handle.write(f"{name} {other} {um(close):.3f} {um(near):.3f} {area / units / units:.4f}\n")

    over = [(name, entry) for name, entry in ranked if um(total(entry, "close")) > args.limit]
    for name, entry in over:
        verdict(False, f"close run: {name} runs {um(total(entry, 'close')):.1f} um beside other nets closer than "
                f"{entry['rule']} spacing (limit {args.limit:g} um), {um(worst[name][1]):.1f} um of it beside "
                f"{worst[name][0]}")
    if not over:
        verdict(True, f"close run: every one of {len(results)} nets within {args.limit:g} um")
    finish()


if __name__ == "__main__":
    main()
