#!/usr/bin/env python3
import sys

import klayout.db as db

SITE_WIDTH = 0.48

# BAD CASE
# A copy of a GDS with one logic cell in the top cell moved right by one site, so that its active,
# poly, contact and implant shapes move with it.
source, top_name, target = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source}: no cell {top_name}")

candidates = []
for instance in top.each_inst():
    name = layout.cell(instance.cell_index).name
    if name.startswith("sg13g2_") and not any(word in name for word in ("fill", "decap", "tap", "antenna")):
        box = instance.bbox()
        candidates.append((box.bottom, box.left, name, instance))
if not candidates:
    sys.exit(f"{source}: no logic cell in {top_name}")

bottom, left, name, instance = min(candidates, key=lambda entry: entry[:3])
instance.transform(db.DTrans(SITE_WIDTH, 0))
layout.write(target)
print(f"moved {name} at ({left * layout.dbu:.2f}, {bottom * layout.dbu:.2f}) by {SITE_WIDTH} um to {target}")
