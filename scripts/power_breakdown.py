#!/usr/bin/env python3
# Power and area breakdown

import argparse
import collections
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("signoff", help="sign-off folder of one level, holding report.json and power/instances.tsv")
parser.add_argument("--map", required=True, help="placed cells by origin, one line per instance")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the level, to place unnamed cells in units")
parser.add_argument("--channel", help="sign-off folder of the hardened channel, for the power it counts at the top")
parser.add_argument("--name", help="level name for the titles (default: the folder name)")
parser.add_argument("--rst", help="write the tables as list-tables to this file")
arguments = parser.parse_args()

ORIGINS = ["synthesis", "tie", "scan", "spare", "tap", "clock tree", "port buffers",
           "repair of slew and capacitance", "timing repair", "hold repair", "antenna repair"]
FILL_MASTER = re.compile(r"(FILLER|DECAP|FILL)")
CHANNEL_MASTER = "mfe_channel"
UNNAMED = re.compile(r"_\d+_$")
SHARED = "(shared by units)"
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
MACRO_OUTPUT = re.compile(r"(rd_out|read_\w+|scan_out)$")
GROUPS = [("internal", "internal_power_mw"), ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw")]
KINDS = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
         ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")]
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MAP_HEADER = ["instance", "master", "origin", "detail", "area_um2"]


def fail(message, names=()):
    print(f"FAIL {message}")
    for name in names:
        print(f"  {name}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"power input: {path} is missing")
    return path


def read_figures(folder):
    path = need(os.path.join(folder, "report.json"))
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
        return {key: float(figures[key]) for key in ["power_mw"] + [key for _, key in GROUPS + KINDS]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"power input: {path} has no readable figure {error}")


def read_table(path, header, numbers):
    rows = []
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != header:
                    fail(f"power input: unparsed line {number} of {path}, where the header {' '.join(header)} was expected",
                         [line.rstrip()])
                continue
            try:
                if len(fields) != len(header):
                    raise ValueError
                values = [float(value) for value in fields[len(header) - numbers:]]
            except ValueError:
                fail(f"power input: unparsed line {number} of {path}", [line.rstrip()])
            rows.append((fields, values))
    return rows


# Read the netlist's cells as pins by net and unit by cell
def read_netlist(path):
    text = re.sub(r"\d+'[bdh][0-9a-fA-FxXzZ_]+", " ", open(need(path)).read())
    block = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
    net_name = re.compile(r"\\\S+|[A-Za-z_][\w$.]*(?:\[\d+\])?")
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    masters = {}
    for match in block.finditer(text):
        master, cell, body = match.group(1), match.group(2).replace("\\", ""), match.group(3)
        if master in keywords:
            continue
        masters[cell] = master
        standard = "_ASAP7_" in master
        for pin, expression in connection.findall(body):
            output = pin in OUTPUT_PINS if standard else bool(MACRO_OUTPUT.match(pin))
            for net in net_name.findall(expression):
                net = net.replace("\\", "")
                if output:
                    driver[net] = cell
                    outputs[cell].append(net)
                else:
                    loads[net].append(cell)
                    inputs[cell].append(net)
    if not masters:
        fail(f"power input: no cells in {path}")
    return masters, driver, loads, inputs, outputs


def unit_by_name(cell):
    if "." in cell:
        return cell.split(".")[0]
    return "(level module)"


# Give every unnamed cell the unit of its nearest named loads, else of its nearest named drivers.
# A cell whose nearest named cells lie in several units is shared logic.
def place_unnamed(masters, driver, loads, inputs, outputs):
    unit = {cell: unit_by_name(cell) for cell, master in masters.items()
            if not UNNAMED.match(cell) and master != CHANNEL_MASTER}
    how = {}
    for direction in ("loads", "drivers"):
        frontier = list(unit)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for cell in frontier:
                if direction == "loads":
                    neighbours = [driver.get(net) for net in inputs[cell]]
                else:
                    neighbours = [load for net in outputs[cell] for load in loads[net]]
                for neighbour in neighbours:
                    if neighbour and neighbour not in unit and UNNAMED.match(neighbour):
                        votes[neighbour][unit[cell]] += 1
            for cell, counter in votes.items():
                unit[cell] = next(iter(counter)) if len(counter) == 1 else SHARED
                how[cell] = direction
            frontier = list(votes)
    return unit, how


def milliwatts(values):
    return [f"{1e3 * value:.4f}" for value in values]


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


# Read the inputs
folder = arguments.signoff
name = arguments.name or os.path.basename(os.path.normpath(folder))
figures = read_figures(folder)
instances = read_table(os.path.join(folder, "power", "instances.tsv"), TSV_HEADER, 4)
placed = read_table(arguments.map, MAP_HEADER, 1)
print(f"{name}: {len(instances)} instances of the power run, {len(placed)} placed cells in the map")

# Match the power run's instances with the map
power = {}
fill = 0
channels = set()
for fields, values in instances:
    instance, master = fields[0], fields[1]
    if FILL_MASTER.match(master):
        fill += 1
    elif master == CHANNEL_MASTER:
        channels.add(instance)
    else:
        power[instance] = (master, values)
cells = {}
for fields, values in placed:
    if fields[1] == CHANNEL_MASTER:
        channels.add(fields[0])
    cells[fields[0]] = (fields[1], fields[2], fields[3], values[0])
missing = sorted(set(power) - set(cells))
if missing:
    fail(f"power match: {len(missing)} instance(s) of instances.tsv are not in the map", missing)
unpowered = sorted(set(cells) - set(power) - channels)
if unpowered:
    fail(f"power match: {len(unpowered)} placed cell(s) of the map are not in instances.tsv", unpowered)
other = sorted(f"{cell} ({power[cell][0]} in the power run, {cells[cell][0]} in the map)"
               for cell in power if power[cell][0] != cells[cell][0])
if other:
    fail(f"power match: {len(other)} cell(s) have another master in the map", other)
print(f"PASS power match: {len(power)} instances in both, {fill} fill cells and {len(channels)} channel macros set aside")
for channel in sorted(channels):
    print(f"  channel macro {channel}")

# Find the counted channel power
channel_mw = 0.0
if channels:
    if not arguments.channel:
        fail(f"power input: {name} holds {len(channels)} channel macros, and no channel sign-off folder was given")
    channel_mw = read_figures(arguments.channel)["power_mw"]
counted_mw = len(channels) * channel_mw
instances_mw = 1e3 * sum(values[3] for _, values in power.values())
sram_mw = 1e3 * sum(values[3] for master, values in power.values() if "_ASAP7_" not in master)
own_mw = figures["power_mw"] - counted_mw
stated_mw = round(own_mw - instances_mw, 4) + 0.0

# Sum by unit, by origin class and area by origin class
masters, driver, loads, inputs, outputs = read_netlist(arguments.netlist)
unit, how = place_unnamed(masters, driver, loads, inputs, outputs)
by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
area_by_class = collections.defaultdict(lambda: [0, 0.0])
placed_by = collections.Counter()
for cell, (master, origin, detail, area) in cells.items():
    group = f"{origin}, {detail}" if origin == "synthesis" else origin
    if master == CHANNEL_MASTER:
        group = "hardened channels"
    area_by_class[group][0] += 1
    area_by_class[group][1] += area
    if cell not in power:
        continue
    if origin in ("synthesis", "tie"):
        if UNNAMED.match(cell):
            placed_by[how.get(cell, "none")] += 1
        key = unit.get(cell, "(unattributed)")
    else:
        key = f"layout: {origin}"
    values = power[cell][1]
    for table in (by_unit[key], by_class[group]):
        table[0] += 1
        for column in range(4):
            table[column + 1] += values[column]


def class_order(group):
    origin = group.split(",")[0]
    return (ORIGINS.index(origin) if origin in ORIGINS else len(ORIGINS), group)


# Build the tables
tables = []
header = ["Group", "Power (mW)", "Share (%)"]
cells_mw = sum(figures[key] for _, key in GROUPS)
rows = [[label, f"{figures[key]:.4f}", share(figures[key], cells_mw)] for label, key in GROUPS]
rows.append(["instances (internal, switching and leakage)", f"{cells_mw:.4f}", "100.0"])
rows += [[label, f"{figures[key]:.4f}", share(figures[key], figures["power_mw"])] for label, key in KINDS]
rows.append(["total (clock, sequential, combinational and macro)", f"{figures['power_mw']:.4f}", "100.0"])
tables.append((f"Power of {name} by group", header, rows))

header = ["Part", "Power (mW)", "Derivation"]
rows = [["total", f"{figures['power_mw']:.4f}", "sign-off total"],
        ["channels counted", f"{counted_mw:.4f}", f"{len(channels)} x {channel_mw:.4f}, the channel's own total"],
        ["own share", f"{own_mw:.4f}", "total less the channels counted"],
        ["instances", f"{instances_mw:.4f}", "sum of the power run's instances"],
        ["of which SRAM macros", f"{sram_mw:.4f}", "Liberty power of the SRAM instances"],
        ["stated SRAM power", f"{stated_mw:.4f}", "own share less the instances"]]
tables.append((f"Own share of {name}", header, rows))

header = ["Unit", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
ordered = sorted(by_unit, key=lambda key: (key.startswith("layout: "), -by_unit[key][4]))
rows = [[key, by_unit[key][0]] + milliwatts(by_unit[key][1:]) + [share(1e3 * by_unit[key][4], instances_mw)]
        for key in ordered]
tables.append((f"Power of {name} by unit", header, rows))

header = ["Origin", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
rows = [[group, by_class[group][0]] + milliwatts(by_class[group][1:]) + [share(1e3 * by_class[group][4], instances_mw)]
        for group in sorted(by_class, key=class_order)]
tables.append((f"Power of {name} by origin", header, rows))

total_area = sum(entry[1] for entry in area_by_class.values())
header = ["Origin", "Cells", "Area (um2)", "Share (%)"]
rows = [[group, area_by_class[group][0], f"{area_by_class[group][1]:.2f}", share(area_by_class[group][1], total_area)]
        for group in sorted(area_by_class, key=class_order)]
rows.append(["total", sum(entry[0] for entry in area_by_class.values()), f"{total_area:.2f}", "100.0"])
tables.append((f"Cell area of {name} by origin, fill left out", header, rows))

unnamed = sum(placed_by.values())
shared = sum(1 for cell in power if UNNAMED.match(cell) and unit.get(cell) == SHARED)
notes = [
    f"Synthesis and tie cells go to the unit of their instance prefix. The {unnamed} unnamed synthesis cells "
    f"go to the unit of their nearest named loads in the netlist ({placed_by['loads']}), else of their nearest "
    f"named drivers ({placed_by['drivers']}), and {placed_by['none']} stay unattributed. {shared} of them "
    f"reach several units at the same depth and are summed as shared logic.",
    "Cells that the layout added carry names of the tool, so they are summed by origin as layout rows.",
    "Unit and origin shares are of the instances' power. The stated SRAM power and the channels counted lie outside it.",
]
if channels:
    notes.append(f"The channel macros {', '.join(sorted(channels))} carry no power of their own in the power run "
                 f"and are counted with the channel's total.")

# Print the tables
for title, header, rows in tables:
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print(f"{title}")
    for row in [header] + rows:
        print("  " + "  ".join(str(value).ljust(widths[column]) if column == 0 else str(value).rjust(widths[column])
                               for column, value in enumerate(row)))
for note in notes:
    print(f"  {note}")
print(f"PASS power breakdown: {instances_mw:.4f} mW in {len(power)} instances, own share {own_mw:.4f} mW")

# Write the list-tables
if arguments.rst:
    with open(arguments.rst, "w") as stream:
        for title, header, rows in tables:
            stream.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
            for row in [header] + rows:
                stream.write("\n".join(f"   {'*' if column == 0 else ' '} - {value}"
                                       for column, value in enumerate(row)) + "\n")
            stream.write("\n")
        stream.write("\n\n".join(notes) + "\n")
    print(f"wrote {arguments.rst}")
