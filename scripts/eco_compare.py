#!/usr/bin/env python3
# Layout changes of an ECO

import argparse
import hashlib
import re
import sys

FILLER = re.compile(r"^FILLER")


def sections(path):
    """Yield the statements of the COMPONENTS and NETS sections of a DEF"""
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                continue
            if stripped.startswith("END ") and not statement:
                section = None
                continue
            statement.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(statement)
                statement = []


def read_def(path, keep_wires=False, wire_text=None):
    cells = {}
    nets = {}
    for section, text in sections(path):
        if section == "COMPONENTS":
            match = re.match(r"^-\s+(\S+)\s+(\S+)(.*);$", text)
            if not match:
                raise ValueError(f"{path}: cannot read component '{text[:80]}'")
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            cells[match.group(1)] = (match.group(2), place.groups()[1:] if place else None)
        else:
            match = re.match(r"^-\s+(\S+)\s*(.*);$", text)
            if not match:
                raise ValueError(f"{path}: cannot read net '{text[:80]}'")
            body = match.group(2)
            split = body.find("+ ROUTED")
            pins = body if split < 0 else body[:split]
            wires = "" if split < 0 else body[split:]
            nets[match.group(1)] = (" ".join(sorted(re.findall(r"\(\s*[^)]*\)", pins))),
                                    hashlib.sha256(wires.encode()).hexdigest() if wires else None)
            if keep_wires:
                wire_text[match.group(1)] = wires
    return cells, nets


def wire_shapes(text):
    """Return the segments of each layer and the vias of a net's routing"""
    segments = {}
    vias = {}
    for piece in re.split(r"\+ ROUTED|\bNEW\b", text):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", piece)
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        skip = False
        for token in tokens[1:]:
            if token == "RECT":
                skip = True
                continue
            if token.startswith("("):
                if skip:
                    skip = False
                    continue
                values = token.strip("()").split()
                if len(values) < 2:
                    raise ValueError(f"cannot read the point {token}")
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                if last is not None and (x, y) != last:
                    segments.setdefault(layer, []).append((min(last, (x, y)), max(last, (x, y))))
                last = (x, y)
            elif re.match(r"^[A-Za-z]", token) and token not in ("MASK", "TAPER", "TAPERRULE", "STYLE", "SHAPE"):
                vias.setdefault(token, []).append(last)
    return segments, vias


def layer_changes(start_text, final_text, names):
    """Sum the wire length of each layer before and after over the nets given"""
    before = {}
    after = {}
    changed = set()
    for name in names:
        start_segments, start_vias = wire_shapes(start_text.get(name, ""))
        final_segments, final_vias = wire_shapes(final_text.get(name, ""))
        for layer in set(start_segments) | set(final_segments):
            old = sorted(start_segments.get(layer, []))
            new = sorted(final_segments.get(layer, []))
            before[layer] = before.get(layer, 0) + sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in old)
            after[layer] = after.get(layer, 0) + sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in new)
            if old != new:
                changed.add(layer)
        for via in set(start_vias) | set(final_vias):
            if sorted(start_vias.get(via, []), key=str) != sorted(final_vias.get(via, []), key=str):
                changed.add(via)
    return before, after, changed


def main():
    parser = argparse.ArgumentParser(description="Count the cells and nets that an ECO changed")
    parser.add_argument("--start", required=True, help="DEF of the release")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--list", action="store_true", help="name every change")
    parser.add_argument("--layers", action="store_true", help="sum the rerouted nets' wires by layer")
    arguments = parser.parse_args()

    try:
        start_routing = {}
        final_routing = {}
        start_cells, start_nets = read_def(arguments.start, arguments.layers, start_routing)
        final_cells, final_nets = read_def(arguments.final, arguments.layers, final_routing)
    except (OSError, ValueError) as error:
        print(f"eco-compare: ERROR {error}")
        return 1
    if not start_cells or not final_cells:
        print("eco-compare: ERROR a DEF without components")
        return 1

    # Compare the cells, fillers apart
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    fillers = {"added": 0, "removed": 0, "changed": 0}
    for name, (master, place) in final_cells.items():
        if name not in start_cells:
            if FILLER.match(master):
                fillers["added"] += 1
            else:
                changes["added"].append(name)
            continue
        start_master, start_place = start_cells[name]
        if FILLER.match(master) or FILLER.match(start_master):
            if (start_master, start_place) != (master, place):
                fillers["changed"] += 1
            continue
        if start_master != master:
            changes["resized"].append(name)
        if start_place != place:
            changes["moved"].append(name)
    for name, (master, _) in start_cells.items():
        if name not in final_cells:
            if FILLER.match(master):
                fillers["removed"] += 1
            else:
                changes["removed"].append(name)

    # Take a removed and an added cell of one master and place as a renamed one
    renamed = []
    for name in list(changes["added"]):
        for old in changes["removed"]:
            if start_cells[old] == final_cells[name]:
                renamed.append((old, name))
                changes["added"].remove(name)
                changes["removed"].remove(old)
                break

    # Compare the nets
    rerouted = []
    reconnected = []
    for name, (pins, wires) in final_nets.items():
        if name not in start_nets:
            rerouted.append(name)
            continue
        start_pins, start_wires = start_nets[name]
        if start_pins != pins:
            reconnected.append(name)
        if start_wires != wires:
            rerouted.append(name)
    removed_nets = [name for name in start_nets if name not in final_nets]

    if arguments.list:
        for kind, names in changes.items():
            for name in sorted(names):
                print(f"eco-compare: {kind} {name} ({(final_cells.get(name) or start_cells.get(name))[0]})")
        for name in sorted(rerouted):
            print(f"eco-compare: routed again {name}")
    for old, name in renamed:
        print(f"eco-compare: renamed {old} to {name}")
    print(f"eco-compare: cells added {len(changes['added'])}, removed {len(changes['removed'])}, "
          f"resized {len(changes['resized'])}, moved {len(changes['moved'])}, renamed {len(renamed)}")
    print(f"eco-compare: fillers added {fillers['added']}, removed {fillers['removed']}, changed {fillers['changed']}")
    print(f"eco-compare: nets rerouted {len(rerouted)}, reconnected {len(reconnected)}, removed {len(removed_nets)}")
    if arguments.layers:
        try:
            before, after, changed = layer_changes(start_routing, final_routing, rerouted + removed_nets)
        except ValueError as error:
            print(f"eco-compare: ERROR {error}")
            return 1
        dbu = units(arguments.final)
        for layer in sorted(set(before) | set(after)):
            print(f"eco-compare: layer {layer} wire {before.get(layer, 0) / dbu:.2f} um before, "
                  f"{after.get(layer, 0) / dbu:.2f} um after, {(after.get(layer, 0) - before.get(layer, 0)) / dbu:+.2f} um")
        added = (sum(after.values()) - sum(before.values())) / dbu
        print(f"eco-compare: layers and vias changed {' '.join(sorted(changed)) or 'none'}; wire added {added:+.2f} um")
    return 0


def units(path):
    """Read the DEF's database units per micron"""
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line.strip())
            if match:
                return int(match.group(1))
    raise ValueError(f"{path}: no UNITS line")


if __name__ == "__main__":
    sys.exit(main())
