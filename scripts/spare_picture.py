# Picture of the spare cells of a placed or routed level
# Run as: klayout -zz -r scripts/spare_picture.py -rd def=FILE -rd lefs="LEF ..." -rd out=PNG
#         [-rd used="INSTANCE ..."] [-rd width=PIXELS]
# Macros are green, standard cells grey, free spare gates and ties blue, spare
# flops orange and the spares that an ECO uses red.

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file = globals().get("def")
lef_files = globals().get("lefs", "").split()
out = globals().get("out")
used = set(globals().get("used", "").split())
width = int(globals().get("width", "1200"))
if not def_file or not lef_files or not out:
    print("spare-picture: FAIL, give -rd def=FILE -rd lefs=\"LEF ...\" -rd out=PNG")
    sys.exit(1)

# Read the cell sizes from the LEF files
sizes = {}
for path in lef_files:
    name = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None

# Read the die and the placed components
with open(def_file) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
start = text.index("\nCOMPONENTS")
end = text.index("END COMPONENTS")
component = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

# Draw each kind of cell on a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
kinds = ["die", "macro", "cell", "gate", "flop", "used"]
numbers = {kind: number for number, kind in enumerate(kinds, start=1)}
layers = {kind: layout.layer(numbers[kind], 0) for kind in kinds}
top.shapes(layers["die"]).insert(db.DBox(*die))
counts = {"gate": 0, "flop": 0, "used": 0}
for match in component.finditer(text, start, end):
    name, master, x, y, orient = match.groups()
    if master.startswith(("FILLER", "TAPCELL", "DECAP")) or master not in sizes:
        continue
    width_um, height_um = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width_um, height_um = height_um, width_um
    x_um = int(x) / units
    y_um = int(y) / units
    kind = "cell"
    if master.startswith(("fakeram", "mfe_")):
        kind = "macro"
    elif name.startswith("spare_"):
        kind = "used" if name in used else ("flop" if "_flop_" in name else "gate")
        counts[kind] += 1
    box = db.DBox(x_um, y_um, x_um + width_um, y_um + height_um)
    if kind in ("gate", "flop", "used"):
        box = box.enlarged(0.6, 0.6)
    top.shapes(layers[kind]).insert(box)
print(f"spare-picture: {counts['gate']} free spare gates and ties, {counts['flop']} spare flops, {counts['used']} used")

# Render the layers from a scratch GDS, spares last
scratch = out + ".gds"
layout.write(scratch)
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(scratch, True)
view.max_hier()
colors = {"die": "#000000", "macro": "#8ce99a", "cell": "#ced4da", "gate": "#1c7ed6", "flop": "#f08c00", "used": "#e03131"}
view.clear_layers()
for kind in kinds:
    node = lay.LayerProperties()
    node.source = f"{numbers[kind]}/0@1"
    node.fill_color = int(colors[kind][1:], 16)
    node.frame_color = int(colors[kind][1:], 16)
    node.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(out, width, height)
os.remove(scratch)
print(f"spare-picture: wrote {out} ({width} x {height})")
