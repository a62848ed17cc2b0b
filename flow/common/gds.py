# GDS stream-out and merge
#
# Run as: klayout -zz -r gds.py -rd design=NAME -rd def_file=FILE -rd out=FILE
#   -rd tech=LYT -rd lefs="FILES" -rd cells="GDS FILES" [-rd blocks="GDS FILES"]
#   [-rd allow_empty=PATTERN]

import re
import sys

import klayout.db as db


def words(name):
    value = globals().get(name, "")
    return value.split() if value else []


# Read the routed DEF with every cell as an empty placeholder
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = words("lefs")
config.read_lef_with_def = False
config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in the DEF")
print(f"read {def_file}: {layout.cells()} cells")

# Fill the placeholders from the cell libraries, then from hardened blocks
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in words("cells") + words("blocks"):
    layout.read(path, merge)
    print(f"merged {path}")

# Keep only the design's own tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# Report cells that stay without a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).is_empty() and layout.cell(index).child_cells() == 0})
for name in empty:
    print(f"no layout for {name}")
allowed = globals().get("allow_empty", "")
unexpected = [name for name in empty if not (allowed and re.fullmatch(allowed, name))]
if unexpected:
    sys.exit(f"cells without a layout: {' '.join(unexpected)}")

# Write without time stamps, so that the same layout gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"wrote {out}")
