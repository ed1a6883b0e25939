# ----------------------------------------------------------------------------
# merge_gds.py : GDS of a level from its DEF and the cell layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/common/merge_gds.py -rd def=DEF -rd gds=OUT -rd tech=LYT
#         -rd lefs="TECH.lef CELLS.lef ..." -rd cells="CELLS.gds ..."
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The LEF paths are given in full, since the technology file counts its own from the DEF's folder.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cell views
# The DEF reader gives each cell its LEF outline and pins. Those are cleared and the kit's drawn cells read into
# the same names, while the vias that the DEF defines keep their shapes.
placed = {layout.cell(index).name for index in top.each_child_cell()}
for name in placed:
    if not name.startswith("VIA") and not name.startswith("via"):
        layout.cell(name).clear()
for cell_gds in cells.split():
    layout.read(cell_gds)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    print(f"merge_gds: {len(empty)} cells have no layout: {' '.join(empty[:10])}", file=sys.stderr)
    sys.exit(1)

# Only the level and what it places
for index in list(layout.top_cells()):
    if index.cell_index() != top.cell_index():
        layout.delete_cell_rec(index.cell_index())

layout.write(gds)
print(f"merge_gds: {top.name} with {len(placed)} cell views to {gds}")
