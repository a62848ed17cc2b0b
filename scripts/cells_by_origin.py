#!/usr/bin/env python3
# Placed cells by origin

import argparse
import collections
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("level", help="layout folder of one level, holding the stage DEFs")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the level")
parser.add_argument("--name", help="level name for the titles (default: the folder name)")
parser.add_argument("--rst", help="write the table as a list-table fragment to this file")
parser.add_argument("--map", help="write one line per placed cell (instance, master, origin, detail, area) to this file")
parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"),
                    help="folder of the kit's cell and macro LEFs, for the cell sizes")
parser.add_argument("--lef", action="append", default=[], help="another LEF with sizes, such as a hardened block's abstract")
arguments = parser.parse_args()

STAGES = ["1_floorplan", "2_pdn", "3_scan_swap", "4_global_place", "4_spares", "5_scan_stitch",
          "6_place", "7_cts_tree", "7_cts_func", "7_cts", "8_global_route", "8_route", "9_final"]
# Saved on the way by the clock tree and routing stages, or only where the layout has spares
OPTIONAL_STAGES = {"4_spares", "7_cts_tree", "8_global_route"}
FINAL = "9_final"

ORIGINS = ["synthesis", "tie", "scan", "spare", "tap", "clock tree", "port buffers",
           "repair of slew and capacitance", "timing repair", "hold repair", "antenna repair",
           "crosstalk protection"]

# Name rules of each stage's commands: (stage, origin, detail, name pattern)
# In the stages that run both repair_design and repair_timing, rebuffer cells
# are taken as timing repair, because repair_design there names its cells
# load_slew, max_length and wire.
DESIGN_REPAIR = r"(load_slew|max_length|wire|fanout)\d+"
TIMING_REPAIR = r"(rebuffer|remap|clone_?|split|gate_clone)\d+"
RULES = [
    ("1_floorplan", "tap", "taps and end caps", r"(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_.+"),
    ("3_scan_swap", "scan", "scan swap inverters", r".+_scan_inv"),
    ("4_global_place", "repair of slew and capacitance", "timing-driven global placement",
     r"(rebuffer|split|load_slew|max_length|wire|fanout)\d+"),
    ("4_spares", "spare", "group tie cells", r"spare_.+_tielo"),
    ("4_spares", "spare", "flops", r"spare_.+_flop_.+"),
    ("4_spares", "spare", "gates", r"spare_.+"),
    ("5_scan_stitch", "scan", "scan out buffers", r"scan_out_buffer_\d+"),
    ("6_place", "repair of slew and capacitance", "placement",
     r"(rebuffer|split|load_slew|max_length|wire|fanout)\d+"),
    ("7_cts_tree", "clock tree", "tree builder", r"clk(buf|load)_.+"),
    ("7_cts_tree", "clock tree", "delay chains", r".+_delay_\d+_buffer\d*"),
    ("7_cts_tree", "clock tree", "divider tap", r"divider_clock_buffer\d*"),
    ("7_cts_tree", "clock tree", "scan match buffers", r".+_scan_match(_\d+)?_buffer\d*"),
    ("7_cts_tree", "clock tree", "SRAM clock buffers", r".+_clock_buffer\d*"),
    ("7_cts_tree", "scan", "divider scan delay", r"divider_scan_delay_buffer\d*"),
    ("7_cts_tree", "port buffers", "input port buffers", r".+_port_buffer\d*"),
    ("7_cts_tree", "repair of slew and capacitance", "clock tree stage", DESIGN_REPAIR),
    ("7_cts_tree", "timing repair", "clock tree stage", TIMING_REPAIR),
    ("7_cts_tree", "hold repair", "clock tree stage, with setup repair", r"hold\d+"),
    ("7_cts_func", "hold repair", "clock tree stage", r"hold\d+"),
    ("7_cts", "hold repair", "both modes after the tree", r"hold\d+"),
    ("8_global_route", "crosstalk protection", "quiet net repeaters", r"quiet_repeater_\d+"),
    ("8_global_route", "repair of slew and capacitance", "global routes", DESIGN_REPAIR),
    ("8_global_route", "timing repair", "global routes", TIMING_REPAIR),
    ("8_global_route", "hold repair", "global routes", r"hold\d+"),
    ("8_route", "antenna repair", "global routes", r"ANTENNA.*"),
    ("8_route", "repair of slew and capacitance", "extracted wires", DESIGN_REPAIR),
    ("8_route", "timing repair", "extracted wires", TIMING_REPAIR),
    ("8_route", "hold repair", "extracted wires, router hooks", r"hold\d+"),
]
FILL_MASTER = re.compile(r"(FILLER|DECAP|FILL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VTS = ["R", "L", "SL"]
SCAN_TWIN = re.compile(r"^DFF([HL])QN?x(\d)_ASAP7_75t_(\w+)$")


def fail(message, names=()):
    print(f"FAIL {message}")
    for name in names:
        print(f"  {name}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_components(path):
    cells = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
        else:
            fail(f"origin input: {path} has no COMPONENTS section")
        text = []
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
        else:
            fail(f"origin input: {path} has no end of its COMPONENTS section")
    for entry in "".join(text).split(";"):
        fields = entry.split()
        if len(fields) >= 3 and fields[0] == "-":
            cells[plain(fields[1])] = fields[2]
    return cells


# Read the nets of the final DEF as pins by net and net by pin
def read_nets(path):
    pins_of = collections.defaultdict(list)
    net_of = {}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                break
        net = None
        open_list = False
        for line in stream:
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
                open_list = True
                stripped = stripped[2 + len(net):]
            if not open_list:
                continue
            cut = len(stripped)
            for mark in ("+", ";"):
                if mark in stripped:
                    cut = min(cut, stripped.index(mark))
                    open_list = False
            for inst, pin in connection.findall(stripped[:cut]):
                key = (plain(inst), pin)
                pins_of[net].append(key)
                net_of[key] = net
    return pins_of, net_of


def read_netlist(path):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    cells = {}
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                cells[plain(match.group(2))] = match.group(1)
    if not cells:
        fail(f"origin input: no cells in {path}")
    return cells


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) >= 2 and fields[0] == "MACRO":
                    macro = fields[1]
                elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                    size = (float(fields[1]), float(fields[3].rstrip(";")))
                    if sizes.get(macro, size) != size:
                        fail(f"origin input: {macro} has two sizes, {sizes[macro]} and {size}, in the LEFs")
                    sizes[macro] = size
                    macro = None
    return sizes


def vt_of(master):
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else "-"


# Find the stage DEFs and check their order in time
level = arguments.level
name = arguments.name or os.path.basename(os.path.normpath(level))
present = []
for stage in STAGES:
    path = os.path.join(level, stage + ".def")
    if os.path.exists(path):
        present.append(stage)
    elif stage not in OPTIONAL_STAGES:
        fail(f"origin input: {path} is missing")
previous_time = 0.0
previous_stage = None
for stage in present:
    stamp = os.path.getmtime(os.path.join(level, stage + ".def"))
    # Allow two seconds, because a checkout writes files in no set order.
    if stamp + 2.0 < previous_time:
        fail(f"origin input: {stage}.def is older than {previous_stage}.def, so the stages come from different runs")
    previous_time = max(previous_time, stamp)
    previous_stage = stage
print(f"{name}: stages {' '.join(present)}")

# Merge the rules of an absent stage into the next present one
rules_of = collections.defaultdict(list)
pending = []
for stage in STAGES:
    pending.append(stage)
    if stage in present:
        for origin_stage, origin, detail, pattern in RULES:
            if origin_stage in pending:
                rules_of[stage].append((origin, detail, re.compile(pattern + "$")))
        pending = []

# Read the cell sizes
if not os.path.isdir(arguments.lef_dir):
    fail(f"origin input: no LEF folder {arguments.lef_dir}")
lefs = sorted(os.path.join(arguments.lef_dir, entry) for entry in os.listdir(arguments.lef_dir) if entry.endswith(".lef"))
for path in arguments.lef:
    if not os.path.exists(path):
        fail(f"origin input: {path} is missing")
sizes = read_sizes(lefs + arguments.lef)

# Date every cell by the stage where it first appears
synthesized = read_netlist(arguments.netlist)
first_stage = {}
for stage in present:
    cells = read_components(os.path.join(level, stage + ".def"))
    print(f"{name}: {stage} has {len(cells)} cells")
    for cell, master in cells.items():
        if cell not in first_stage:
            first_stage[cell] = stage
final = cells
nets_of, net_of = read_nets(os.path.join(level, FINAL + ".def"))

# Trace the scan enable tree from its port through buffers and inverters
scan_tree = set()
start = [net for net, pins in nets_of.items() if ("PIN", "scan_en") in pins]
if len(start) != 1:
    fail(f"origin input: {len(start)} nets on the port scan_en in {FINAL}.def")
todo = list(start)
while todo:
    net = todo.pop()
    for inst, pin in nets_of[net]:
        master = final.get(inst, "")
        if pin == "A" and re.match(r"(BUF|INV|HB)", master) and inst not in scan_tree:
            scan_tree.add(inst)
            output = net_of.get((inst, "Y"))
            if output:
                todo.append(output)

# Classify every placed cell of the final stage
counts = collections.OrderedDict()
areas = collections.Counter()
placed_map = []
unsized = set()
unknown = []
fill = 0
resized = 0
vt_changed = 0
scan_swapped = 0
for cell, master in final.items():
    stage = first_stage[cell]
    if FILL_MASTER.match(master):
        fill += 1
        continue
    origin = detail = None
    if stage == "1_floorplan" and cell in synthesized:
        expected = synthesized[cell]
        twin = SCAN_TWIN.match(expected)
        if twin:
            expected = f"SDF{twin.group(1)}x{twin.group(2)}_ASAP7_75t_{twin.group(3)}"
            scan_swapped += 1
        if master != expected:
            resized += 1
            vt_changed += vt_of(master) != vt_of(expected)
        if "_ASAP7_" not in master:
            origin, detail = "synthesis", "macros"
        elif master.startswith("TIE"):
            origin, detail = "tie", "netlist tie cells"
        else:
            origin, detail = "synthesis", "netlist cells"
    else:
        for rule_origin, rule_detail, pattern in rules_of[stage]:
            if pattern.match(cell):
                origin, detail = rule_origin, rule_detail
                break
    if origin is None:
        unknown.append(f"{cell} ({master}, first in {stage})")
        continue
    if origin in ("repair of slew and capacitance", "timing repair") and cell in scan_tree:
        origin, detail = "scan", "scan enable tree"
    row = counts.setdefault((origin, detail), collections.Counter())
    row[vt_of(master)] += 1
    if master not in sizes:
        unsized.add(master)
        continue
    area = sizes[master][0] * sizes[master][1]
    areas[(origin, detail)] += area
    placed_map.append((cell, master, origin, detail, area))

if unknown:
    fail(f"origin unknown: {len(unknown)} cell(s) of {name} match no command of their stage", sorted(unknown))
if unsized:
    fail(f"origin input: {len(unsized)} master(s) of {name} have no size in the LEFs", sorted(unsized))

# Check the total against the placed count
placed = len(final) - fill
total = sum(sum(row.values()) for row in counts.values())
if total != placed:
    fail(f"origin total: {total} classified against {placed} placed")
rows = []
for origin in ORIGINS:
    details = [(detail, row) for (row_origin, detail), row in counts.items() if row_origin == origin]
    for detail, row in sorted(details, key=lambda entry: -sum(entry[1].values())):
        rows.append([origin, detail, sum(row.values())] + [row[vt] for vt in VTS] + [f"{areas[(origin, detail)]:.2f}"])
    if not details:
        rows.append([origin, "", 0, 0, 0, 0, "0.00"])
taps = sum(row[2] for row in rows if row[0] == "tap")
macros = sum(row[2] for row in rows if row[1] == "macros")
netlist_cells = sum(1 for master in synthesized.values() if "_ASAP7_" in master)
kept = sum(row[2] for row in rows if row[0] in ("synthesis", "tie") and row[1] != "macros")
figures = [
    ("placed cells, fill left out", placed),
    ("standard cells without taps", placed - taps - macros),
    ("standard cells of the netlist", netlist_cells),
    ("netlist cells removed by the layout", netlist_cells - kept),
    ("netlist cells resized", resized),
    ("of which with another Vt", vt_changed),
    ("flops swapped for scan flops", scan_swapped),
    ("fill cells left out", fill),
    ("cell area in um2, fill left out", f"{sum(areas.values()):.2f}"),
]

# Print the table
header = ["Origin", "Detail", "Cells", "RVT", "LVT", "SLVT", "Area (um2)"]
widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
print(f"{name}: placed cells by origin")
for row in [header] + rows:
    print("  " + "  ".join(str(value).ljust(widths[column]) if column < 2 else str(value).rjust(widths[column])
                           for column, value in enumerate(row)))
for label, value in figures:
    print(f"  {label}: {value}")
print(f"PASS origin total: {total} cells classified, equal to the placed count")

# Write the list-table fragment
if arguments.rst:
    with open(arguments.rst, "w") as stream:
        stream.write(f".. list-table:: Placed cells of {name} by origin\n   :header-rows: 1\n\n")
        for row in [header] + rows:
            stream.write("\n".join(f"   {'*' if column == 0 else ' '} - {value}"
                                   for column, value in enumerate(row)) + "\n")
        stream.write("\n")
        for label, value in figures:
            stream.write(f"* {label[0].upper() + label[1:]}: {value}\n")
    print(f"wrote {arguments.rst}")

# Write the map of placed cells
if arguments.map:
    with open(arguments.map, "w") as stream:
        stream.write("instance\tmaster\torigin\tdetail\tarea_um2\n")
        for cell, master, origin, detail, area in sorted(placed_map):
            stream.write(f"{cell}\t{master}\t{origin}\t{detail}\t{area:.6f}\n")
    print(f"wrote {arguments.map} with {len(placed_map)} cells")
