import os
import sys

import klayout.db as db

design = os.environ["DESIGN"]
def_file = os.environ["LAYOUT_DEF"]
gds_file = os.environ["LAYOUT_GDS"]
technology_file = os.environ["LAYOUT_LYT"]
lef_files = os.environ["LAYOUT_LEFS"].split()
cell_gds_files = os.environ["CELL_GDS"].split()

# layer map and reader options come from the kit's technology, the LEF paths from here,
# because the technology file would look for them beside the DEF
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: the DEF has no top cell {design}")
abstract_cells = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}

# cell layouts replace the LEF abstracts of the same name
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in cell_gds_files:
    cells = db.Layout()
    cells.read(path)
    drawn |= {cell.name for cell in cells.each_cell()}
    layout.read(path, merge)

# library cells that the design does not use would stand as further top cells
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

missing = sorted(name for name in abstract_cells if name not in drawn and not name.startswith("VIA_"))
if missing:
    sys.exit(f"gds: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# pins
# the DEF's pin shapes land on datatype 16 only, and metal drawn on 20 is what joins a wire to them
pin_copies = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 16 or not 67 <= info.layer <= 72:
        continue
    target = layout.layer(info.layer, 20)
    shapes = top.shapes(layer_index)
    top.shapes(target).insert(shapes)
    pin_copies += shapes.size()

# a DEF streamed with LEF paths that do not resolve loses its vias without an error
via_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA")}
via_shapes = sum(1 for instance in top.each_inst() if instance.cell_index in via_cells)
if via_shapes == 0:
    sys.exit("gds: the layout has no vias")

layout.write(gds_file)
print(f"gds: {gds_file} with {len(drawn & abstract_cells)} cell layouts, {pin_copies} pin shapes copied, {via_shapes} vias")
