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


def read_def(path):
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
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="Count the cells and nets that an ECO changed")
    parser.add_argument("--start", required=True, help="DEF of the release")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--list", action="store_true", help="name every change")
    arguments = parser.parse_args()

    try:
        start_cells, start_nets = read_def(arguments.start)
        final_cells, final_nets = read_def(arguments.final)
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
    return 0


if __name__ == "__main__":
    sys.exit(main())
