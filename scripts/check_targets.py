#!/usr/bin/env python3
# Layout targets of both levels

import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--flow", required=True, help="layout results, one folder a level")
parser.add_argument("--platform", required=True)
parser.add_argument("--channel-lef", required=True)
parser.add_argument("--channel-def", help="a DEF in place of the newest channel stage")
parser.add_argument("--top-def", help="a DEF in place of the newest top stage")
parser.add_argument("--slvt-limit", type=float, default=35.0)
parser.add_argument("--utilization", type=float, default=56.0)
parser.add_argument("--utilization-tolerance", type=float, default=2.0)
parser.add_argument("--gap-limit", type=float, default=10.0)
parser.add_argument("--hold-share", type=float, default=10.0, help="most hold buffers, percent of placed cells")
arguments = parser.parse_args()

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
HOLD = re.compile(r"^(hold\d+|divider_scan_delay_buffer\d*)$")
TOP_LAYER = {"mfe_channel": 6, "mfe_top": 7}
failures = []


def fail(message):
    print(f"check-targets: FAIL, {message}")
    sys.exit(1)


def judge(name, good, detail):
    print(f"check-targets: {'PASS' if good else 'FAIL'} {name}: {detail}")
    if not good:
        failures.append(name)


# Read the sizes of sites and macros
def read_lef(path, sizes, sites):
    if not os.path.isfile(path):
        fail(f"no LEF {path}")
    with open(path) as handle:
        text = handle.read()
    for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.DOTALL | re.MULTILINE):
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if not match:
            continue
        size = (float(match.group(1)), float(match.group(2)))
        (sites if kind == "SITE" else sizes)[name] = size


sizes = {}
sites = {}
lef_dir = os.path.join(arguments.platform, "lef")
for path in [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + \
        [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")] + \
        [os.path.join(lef_dir, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_64x256")] + \
        [arguments.channel_lef]:
    read_lef(path, sizes, sites)
if "mfe_channel" not in sizes:
    fail(f"no MACRO mfe_channel in {arguments.channel_lef}")


# Pick the newest stage of a level
def newest_def(level):
    stages = []
    for path in glob.glob(os.path.join(arguments.flow, level, "*.def")):
        match = re.match(r"^(\d+)_(\w+)\.def$", os.path.basename(path))
        if match:
            stages.append((int(match.group(1)), path))
    if not stages:
        fail(f"no stage DEF of {level} in {arguments.flow}/{level}")
    return max(stages)[1]


# Read components, rows, pins and wire layers from a DEF
def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design = re.search(r"^DESIGN\s+(\S+)", text, re.MULTILINE)
    if not units or not design:
        fail(f"{path} has no UNITS or DESIGN line")
    scale = float(units.group(1))

    def section(name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.DOTALL | re.MULTILINE)
        return match.group(1) if match else None

    components = section("COMPONENTS")
    if components is None:
        fail(f"{path} has no COMPONENTS section")
    instances = []
    for entry in components.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.DOTALL)
        if not match:
            fail(f"{path}: cannot read component '{entry[:60]}'")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        instances.append((match.group(1).replace("\\", ""), match.group(2), location))

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.MULTILINE):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        if site not in sites:
            fail(f"{path}: unknown site {site}")
        width, height = sites[site]
        x0, y0 = int(x) / scale, int(y) / scale
        x1 = x0 + (int(count_x) - 1) * int(step_x) / scale + width
        y1 = y0 + (int(count_y) - 1) * int(step_y) / scale + height
        rows.append((x0, y0, x1, y1))

    pin_layers = set(re.findall(r"\+\s+LAYER\s+(\w+)", section("PINS") or ""))
    nets = section("NETS")
    if nets is None:
        fail(f"{path} has no NETS section")
    wire_layers = {}
    for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\w+)", nets):
        wire_layers[layer] = wire_layers.get(layer, 0) + 1
    return design.group(1), instances, rows, pin_layers, wire_layers


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        fail(f"unknown routing layer {layer}")
    return int(match.group(1))


# Judge each level
chosen = {"mfe_channel": arguments.channel_def, "mfe_top": arguments.top_def}
channel_places = []
for level in ("mfe_channel", "mfe_top"):
    path = chosen[level] or newest_def(level)
    design, instances, rows, pin_layers, wire_layers = read_def(path)
    print(f"check-targets: {level} from {path} ({len(instances)} instances)")
    if design != level:
        fail(f"{path} holds design {design}, not {level}")
    missing = sorted({master for _, master, _ in instances if master not in sizes})
    if missing:
        fail(f"{path}: no LEF size for {', '.join(missing[:5])}")
    unplaced = [name for name, _, location in instances if location is None]
    if unplaced:
        fail(f"{len(unplaced)} instances of {level} are not placed, such as {unplaced[0]}")

    # Count SLVT among the logic cells
    logic = [master for _, master, _ in instances
             if master.endswith(("_R", "_L", "_SL")) and "_ASAP7_" in master and not PHYSICAL.match(master)]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = 100.0 * slvt / len(logic) if logic else 100.0
    judge(f"{level} SLVT share", bool(logic) and share <= arguments.slvt_limit,
          f"{slvt} of {len(logic)} cells ({share:.1f}%, at most {arguments.slvt_limit:.0f}%)")

    # Count the hold buffers among the placed standard cells
    # They are the repair's cells and the fixed delay behind the divider flops.
    hold = sum(1 for name, master, _ in instances
               if HOLD.match(name) and "_ASAP7_" in master and not PHYSICAL.match(master))
    share = 100.0 * hold / len(logic) if logic else 100.0
    judge(f"{level} hold buffers", bool(logic) and share <= arguments.hold_share,
          f"{hold} of {len(logic)} placed standard cells ({share:.1f}%, at most {arguments.hold_share:.0f}%)")

    # Measure the channel's utilization over its core
    # The 56% sizes the floorplan, so it is judged on the placed stage. Fill and decap
    # cells never count, and a later stage's figure is printed for the record.
    if level == "mfe_channel":
        placed = path if arguments.channel_def else os.path.join(arguments.flow, level, "6_place.def")
        for stage_path in dict.fromkeys([placed, path]):
            if stage_path != path:
                _, stage_instances, stage_rows, _, _ = read_def(stage_path)
            else:
                stage_instances, stage_rows = instances, rows
            if not stage_rows:
                fail(f"{stage_path} has no rows")
            core = (min(r[0] for r in stage_rows), min(r[1] for r in stage_rows),
                    max(r[2] for r in stage_rows), max(r[3] for r in stage_rows))
            core_area = (core[2] - core[0]) * (core[3] - core[1])
            cell_area = sum(sizes[master][0] * sizes[master][1] for _, master, _ in stage_instances
                            if not re.match(r"^(FILLER|DECAP)", master))
            utilization = 100.0 * cell_area / core_area
            detail = (f"stage {os.path.basename(stage_path)}, {cell_area:.1f} um2 of cells, taps and macros over a core "
                      f"of {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um = {utilization:.1f}%")
            if stage_path == placed:
                low = arguments.utilization - arguments.utilization_tolerance
                high = arguments.utilization + arguments.utilization_tolerance
                judge("mfe_channel utilization", low <= utilization <= high, f"{detail} ({low:.0f} to {high:.0f}%)")
            else:
                print(f"check-targets: note mfe_channel utilization, not judged: {detail}")

    # Measure the plain channels between the partitions
    if level == "mfe_top":
        width, height = sizes["mfe_channel"]
        channel_places = sorted((location[0], name) for name, master, location in instances if master == "mfe_channel")
        if len(channel_places) != 4:
            fail(f"{len(channel_places)} mfe_channel instances in {path}, expected 4")
        gaps = []
        for (left_x, left), (right_x, right) in zip(channel_places, channel_places[1:]):
            gaps.append((right_x - (left_x + width), left, right))
        good = all(0.0 <= gap <= arguments.gap_limit for gap, _, _ in gaps)
        judge("mfe_top channels between partitions", good,
              ", ".join(f"{left} to {right} {gap:.3f} um" for gap, left, right in gaps) +
              f" (0 to {arguments.gap_limit:.0f} um)")

    # Keep signal wires and pins within the level's layers
    limit = TOP_LAYER[level]
    high_pins = sorted(layer for layer in pin_layers if metal_index(layer) > limit)
    high_wires = sorted(layer for layer in wire_layers if metal_index(layer) > limit)
    segments = sum(wire_layers.values())
    stage = os.path.basename(path)
    wires = ", ".join(f"{layer} {count}" for layer, count in sorted(wire_layers.items())) or "none yet"
    judge(f"{level} routing layers", not high_pins and not high_wires,
          f"stage {stage}, pins on {', '.join(sorted(pin_layers)) or 'no layer'}, "
          f"{segments} signal wire segments ({wires}), highest allowed M{limit}")

if failures:
    print(f"check-targets: FAIL, {len(failures)} targets missed: {', '.join(failures)}")
    sys.exit(1)
print("check-targets: PASS")
