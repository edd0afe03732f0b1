import re

import klayout.db as db

DRAWN, PIN = 0, 251

# LAYOUT FROM THE DEF
# The technology's reader options give the layer map. The LEF files are named in full,
# because the technology file finds its own relative to the DEF.
technology = db.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.dbu = technology.dbu
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.dbu = technology.dbu
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"gds_merge: the DEF holds no cell {design}")

# Cells that stand for LEF macros need a drawn layout. Via cells come from the DEF.
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros |= set(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
placed = {layout.cell(index).name for index in top.called_cells()} & macros

# CELL LAYOUTS
# Each cell is replaced by its drawn layout. A partition's GDS brings its own cells
# too, which overwrite the kit's by name.
overwrite = db.LoadLayoutOptions()
overwrite.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
drawn = set()
for path in gds.split():
    source = db.Layout()
    source.read(path)
    names = {cell.name for cell in source.each_cell()}
    layout.read(path, overwrite)
    drawn |= names & placed

# Cells without a drawn layout are left empty. Only the memories may be so.
empty = re.compile(allow_empty)
missing = sorted(placed - drawn)
for name in missing:
    if not empty.fullmatch(name):
        raise RuntimeError(f"gds_merge: no GDS holds cell {name}")
    layout.cell(name).clear()
    print(f"gds_merge: {name} has no layout and stays empty")

# Cells that the GDS files brought but the design does not place go.
for cell in list(layout.top_cells()):
    if cell.name != design:
        layout.prune_cell(cell.cell_index(), -1)

# PINS
# Port shapes come from the DEF on the pin datatype only. They are copied to the drawn
# layer, so that wires of the level above land on metal.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == PIN:
        target = layout.layer(info.layer, DRAWN)
        top.shapes(target).insert(top.shapes(index))

# Without time stamps the same layout always gives the same file, which sign-off's
# comparison of a partition's GDS between levels needs.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"gds_merge: wrote {out} with {len(placed)} cells placed, {len(missing)} of them empty")
