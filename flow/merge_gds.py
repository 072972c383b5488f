# Run as: klayout -zz -r flow/merge_gds.py -rd layout_def=DEF -rd top=TOP -rd lyt=LYT -rd map=MAP
#   -rd lefs="TECH.lef CELLS.lef MACRO.lef ..." -rd cells="CELLS.gds MACRO.gds ..." -rd gds=OUT.gds
#   [-rd allow_empty=REGEX]
# Streams the routed DEF and puts the kit's layouts in place of the LEF views of its cells.
import re
import sys

import klayout.db as db

# The LEF files and the layer map are given by full path, since the technology file would look
# for them beside the DEF and, not finding them, stream the wires without their vias.
technology = db.Technology()
technology.load(lyt)  # noqa: F821 (set by -rd)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = map  # noqa: F821
lefdef.lef_files = lefs.split()  # noqa: F821
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(layout_def, options)  # noqa: F821
top_cell = layout.cell(top)  # noqa: F821
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in {layout_def}")  # noqa: F821

# Cells from the LEF views are emptied and filled again from the kit's GDS files by name. Via
# cells made from the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():  # noqa: F821
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)  # noqa: F821

pattern = re.compile(globals().get("allow_empty", "") or "^$")
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not pattern.match(cell.name):
        print(f"merge_gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:  # noqa: F821
        print(f"merge_gds: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

merged.write(gds)  # noqa: F821
print(f"merge_gds: wrote {gds} with {merged.cells()} cells")  # noqa: F821
