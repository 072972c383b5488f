# Run as: klayout -zz -r flow/congestion_map.py -rd layout_def=DEF -rd guides=GUIDES -rd lefs="LEF ..."
#   -rd adjustments="Metal1 0.3 ..." -rd picture=PNG
# Tracks are counted without the grid's vias, so the shares read a little low.
import re

import klayout.db as db
import klayout.lay as lay

GCELL_NM = 7200
HORIZONTAL = {"Metal1": 420, "Metal3": 420, "Metal5": 420}
VERTICAL = {"Metal2": 480, "Metal4": 480}
BLOCKED_OVER_MACROS = {"Metal1", "Metal2", "Metal3", "Metal4"}
BANDS = [(0.5, "#1f3a93"), (0.7, "#2e8b57"), (0.85, "#d4c400"), (1.0, "#e67e22"), (9e9, "#c0392b")]

pairs = adjustments.split()  # noqa: F821 (set by -rd)
adjust = {pairs[i]: float(pairs[i + 1]) for i in range(0, len(pairs), 2)}

# Die and macros from the DEF, macro sizes from their LEFs
sizes = {}
for path in lefs.split():  # noqa: F821
    name = None
    for line in open(path):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            name = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and name:
            sizes[name] = (round(float(found.group(1)) * 1000), round(float(found.group(2)) * 1000))
die = None
macros = []
for line in open(layout_def):  # noqa: F821
    found = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if found:
        die = [int(value) for value in found.groups()]
    found = re.match(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", line)
    if found and found.group(1) in sizes:
        width, height = sizes[found.group(1)]
        x, y = int(found.group(2)), int(found.group(3))
        macros.append(db.Box(x, y, x + width, y + height))

columns = die[2] // GCELL_NM + 1
rows = die[3] // GCELL_NM + 1
demand = {layer: [[0] * columns for _ in range(rows)] for layer in list(HORIZONTAL) + list(VERTICAL)}

# A guide along its layer over n cells is a wire across the n - 1 edges between them, as the
# global router counts it. A cell takes the fuller of its two edges on each layer.
layer_pattern = re.compile(r"(\d+) (\d+) (\d+) (\d+) (Metal\d)$")
for line in open(guides):  # noqa: F821
    found = layer_pattern.match(line.strip())
    if not found:
        continue
    x1, y1, x2, y2 = (int(value) for value in found.groups()[:4])
    layer = found.group(5)
    if layer not in demand:
        continue
    first_column, last_column = x1 // GCELL_NM, (x2 - 1) // GCELL_NM
    first_row, last_row = y1 // GCELL_NM, (y2 - 1) // GCELL_NM
    if layer in HORIZONTAL:
        for column in range(first_column, last_column):
            demand[layer][first_row][column] += 1
    else:
        for row in range(first_row, last_row):
            demand[layer][row][first_column] += 1


def cell_use(layer, row, column):
    grid = demand[layer]
    if layer in HORIZONTAL:
        return max(grid[row][column], grid[row][column - 1] if column else 0)
    return max(grid[row][column], grid[row - 1][column] if row else 0)


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
band_layers = [layout.layer(100 + index, 0) for index in range(len(BANDS))]
outline_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
top.shapes(outline_layer).insert(db.Box(*die))
covered = [[False] * columns for _ in range(rows)]
for box in macros:
    top.shapes(macro_layer).insert(box)
    for row in range(box.bottom // GCELL_NM, (box.top - 1) // GCELL_NM + 1):
        for column in range(box.left // GCELL_NM, (box.right - 1) // GCELL_NM + 1):
            covered[row][column] = True

for row in range(rows):
    for column in range(columns):
        cell = db.Box(column * GCELL_NM, row * GCELL_NM, (column + 1) * GCELL_NM, (row + 1) * GCELL_NM)
        worst = 0.0
        for layer, pitch in list(HORIZONTAL.items()) + list(VERTICAL.items()):
            if covered[row][column] and layer in BLOCKED_OVER_MACROS:
                continue
            tracks = GCELL_NM / pitch * (1.0 - adjust.get(layer, 0.0))
            if tracks > 0:
                worst = max(worst, cell_use(layer, row, column) / tracks)
        if worst == 0.0:
            continue
        band = next(index for index, (limit, _) in enumerate(BANDS) if worst <= limit)
        top.shapes(band_layers[band]).insert(cell)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for layer, (limit, colour) in zip(band_layers, BANDS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
for layer, colour, pattern in ((macro_layer, 0x808080, 5), (outline_layer, 0x000000, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1400, 1000)  # noqa: F821
counts = [len(list(top.shapes(layer).each())) for layer in band_layers]
print("congestion map:", ", ".join(f"up to {limit:g}: {count}" for (limit, _), count in zip(BANDS, counts)))
