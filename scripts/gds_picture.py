# Layout picture from a merged GDS
# Run as: klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd out=PNG -rd width=PIXELS

import sys

import klayout.db as db
import klayout.lay as lay

gds = globals().get("gds")
out = globals().get("out")
width = int(globals().get("width", "1000"))
if not gds or not out:
    print("gds-picture: FAIL, give -rd gds=FILE -rd out=PNG")
    sys.exit(1)

# Load the layout with every level of the hierarchy shown
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
print(f"gds-picture: {top.name}, {layout.layers()} layers, {layout.cells()} cells")
view.max_hier()
view.zoom_fit()

# Draw the metals and the cell outlines, lightest first
colors = {1: "#2b8a3e", 2: "#1c7ed6", 3: "#f08c00", 4: "#ae3ec9", 5: "#e03131", 6: "#0ca678", 7: "#5c7cfa"}
shown = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index())
    metal = {19: 1, 20: 2, 30: 3, 40: 4, 50: 5, 60: 6, 70: 7}.get(info.layer)
    if metal is not None and info.datatype == 0:
        node.fill_color = int(colors[metal][1:], 16)
        node.frame_color = node.fill_color
        node.dither_pattern = 2
        node.visible = True
        shown += 1
    elif info.layer == 235:
        node.frame_color = 0x000000
        node.fill_color = 0xffffff
        node.dither_pattern = 1
        node.visible = True
    else:
        node.visible = False
    view.set_layer_properties(iterator, node)
    iterator.next()
if shown == 0:
    print("gds-picture: FAIL, no metal layer found")
    sys.exit(1)

# Write the picture at the die's aspect ratio
box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(out, width, height)
print(f"gds-picture: wrote {out} ({width} x {height})")
