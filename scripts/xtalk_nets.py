#!/usr/bin/env python3
"""Coupling exposure and glitch estimate of a signed-off layout."""

import argparse
import gzip
import heapq
import json
import math
import os
import re
import sys
import time

BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
REGISTER_NAME = re.compile(r"\$_\w*DFF\w*$")
QUIET_GROUPS = ["reset", "scan_en", "scan_mode", "align", "tick_enables", "sram_enables", "clock_gate_enables"]
ALL_GROUPS = ["strip"] + QUIET_GROUPS

# Seeds of the quiet groups
# Ports and registers are traced forward through buffers and inverters, pins backward.
PORT_SEEDS = {
    "reset": [r"rst_n"],
    "scan_en": [r"scan_en"],
    "scan_mode": [r"scan_mode"],
    "align": [r"align"],
    "tick_enables": [r"fab_req_ticks\[\d+\]", r"step_ticks\[\d+\]"],
}
REGISTER_SEEDS = {
    "reset": [r"rst_n_first", r"u_reset_align\.(?!align_out_of_phase\$)\S+"],
    "align": [r"align_first", r"u_reset_align\.align_out_of_phase"],
    "tick_enables": [r"u_fabric_port\.first_ticks\[\d+\]", r"u_fold_sequencer\.bundle_ticks\[\d+\]"],
}
PARTITION_PIN_SEEDS = {
    "tick_enables": [r"step_ticks\[\d+\]"],
}

QUANTILES = [0.5, 0.9, 0.99, 1.0]
SHARE_BINS = [0.0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.8, 1.0]
CAP_BINS = [0.0, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0, 100.0, math.inf]
LENGTH_BINS = [0.0, 1.0, 10.0, 50.0, 100.0, 200.0, 500.0, math.inf]


class InputError(Exception):
    pass


STARTED = time.time()


def progress(message):
    print(f"xtalk-nets [{time.time() - STARTED:6.1f} s] {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path} is empty")


def tcl_list(path, variable):
    require_file(path, "script")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"set\s+::so::" + variable + r"\s+\[list\s+(.*)\]\s*$", line)
            if match:
                return [quoted or bare for quoted, bare in re.findall(r'"([^"]*)"|(\S+)', match.group(1))]
    raise InputError(f"{path} sets no ::so::{variable} list")


# SPEF

UNIT_SCALE = {"": 1.0, "K": 1e3, "M": 1e-3, "U": 1e-6, "N": 1e-9, "P": 1e-12, "F": 1e-15}


def unit_factor(fields, line_number, base):
    if len(fields) != 3:
        raise InputError(f"unparsed line {line_number} of the SPEF: {' '.join(fields)}")
    unit = fields[2].upper()
    prefix = unit[:-len(base)] if unit.endswith(base) else None
    if prefix is None or prefix not in UNIT_SCALE:
        raise InputError(f"unit {fields[2]} on line {line_number} of the SPEF is not understood")
    return float(fields[1]) * UNIT_SCALE[prefix]


class Net:
    __slots__ = ("key", "name", "ground", "coupling", "resistance", "pins", "spef_total",
                 "neighbours", "length", "over_blocks", "routed", "resistors", "driver_node", "load_nodes")

    def __init__(self, key, name, spef_total):
        self.key = key
        self.name = name
        self.spef_total = spef_total
        self.ground = 0.0
        self.coupling = []
        self.resistance = 0.0
        self.resistors = []
        self.driver_node = None
        self.load_nodes = []
        self.pins = []
        self.neighbours = {}
        self.length = 0.0
        self.over_blocks = 0.0
        self.routed = False


class Design:
    def __init__(self):
        self.name = None
        self.names = {}
        self.nets = {}
        self.ports = {}
        self.pin_net = {}
        self.instance_cell = {}
        self.instance_pins = {}
        self.cap_scale = None
        self.res_scale = None

    def instance_name(self, key):
        return plain(self.names.get(key, key))

    def net_of_node(self, node):
        if ":" not in node:
            if node in self.nets:
                return node
            return self.ports.get(plain(self.names.get(node, node)))
        prefix, pin = node.rsplit(":", 1)
        if prefix in self.nets:
            return prefix
        return self.pin_net.get((prefix, plain(pin)))


HEADER_KEYWORDS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
                   "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}


# Resistance from the driver to its farthest load, or the sum of all resistors where the
# network does not join them
def path_resistance(net):
    resistors, net.resistors = net.resistors, []
    total = sum(value for _, _, value in resistors)
    if net.driver_node is None or not net.load_nodes or not resistors:
        return total
    neighbours = {}
    for first, second, value in resistors:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    if net.driver_node not in neighbours:
        return total
    distance = {net.driver_node: 0.0}
    heap = [(0.0, net.driver_node)]
    while heap:
        reached, node = heapq.heappop(heap)
        if reached > distance[node]:
            continue
        for other, value in neighbours[node]:
            if reached + value < distance.get(other, float("inf")):
                distance[other] = reached + value
                heapq.heappush(heap, (reached + value, other))
    loads = [distance[node] for node in net.load_nodes if node in distance]
    if len(loads) < len(net.load_nodes):
        return total
    return max(loads)


def read_spef(path):
    require_file(path, "SPEF")
    design = Design()
    section = "header"
    net = None
    time_unit = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            try:
                if head == "*END" and section in ("conn", "cap", "res"):
                    net.resistance = path_resistance(net)
                    section = "nets"
                    net = None
                    continue
                if section == "cap":
                    if head == "*RES":
                        section = "res"
                        continue
                    if len(fields) == 3:
                        net.ground += float(fields[2])
                        continue
                    if len(fields) == 4:
                        value = float(fields[3])
                        if value > 0.0:
                            net.coupling.append((fields[1], fields[2], value))
                        continue
                elif section == "res":
                    if len(fields) == 4:
                        net.resistors.append((fields[1], fields[2], float(fields[3])))
                        continue
                elif section == "conn":
                    if head == "*CAP":
                        section = "cap"
                        continue
                    if head in ("*P", "*I") and len(fields) >= 3 and fields[2] in ("I", "O", "B"):
                        cell = None
                        if "*D" in fields:
                            cell = fields[fields.index("*D") + 1]
                        # An input port or an output pin drives the net
                        if (head == "*P") == (fields[2] == "I"):
                            net.driver_node = fields[1]
                        else:
                            net.load_nodes.append(fields[1])
                        if head == "*P":
                            port = plain(design.names.get(fields[1], fields[1]))
                            design.ports[port] = net.key
                            net.pins.append((None, port, fields[2], None))
                        else:
                            instance, pin = fields[1].rsplit(":", 1)
                            pin = plain(pin)
                            design.pin_net[(instance, pin)] = net.key
                            if cell is None:
                                raise InputError(f"line {number} of the SPEF gives no cell (*D) for {fields[1]}")
                            design.instance_cell[instance] = cell
                            design.instance_pins.setdefault(instance, []).append((pin, fields[2], net.key))
                            net.pins.append((instance, pin, fields[2], cell))
                        continue
                elif head == "*D_NET" and section in ("nets", "ports", "names", "header") and len(fields) == 3:
                    if design.cap_scale is None or design.res_scale is None:
                        raise InputError("the SPEF header gives no *C_UNIT or *R_UNIT")
                    net = Net(fields[1], plain(design.names.get(fields[1], fields[1])), float(fields[2]))
                    design.nets[net.key] = net
                    section = "net"
                    continue
                elif section == "net":
                    if head == "*CONN":
                        section = "conn"
                        continue
                elif section == "names" and head.startswith("*") and head[1:].isdigit() and len(fields) == 2:
                    design.names[head] = fields[1]
                    continue
                elif section == "ports" and not head.startswith("*") and len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    continue
                elif head == "*NAME_MAP" and section == "header":
                    section = "names"
                    continue
                elif head == "*PORTS" and section in ("header", "names"):
                    section = "ports"
                    continue
                elif section == "header":
                    if head == "*C_UNIT":
                        design.cap_scale = unit_factor(fields, number, "F") * 1e15
                        continue
                    if head == "*R_UNIT":
                        design.res_scale = unit_factor(fields, number, "OHM")
                        continue
                    if head == "*T_UNIT":
                        time_unit = unit_factor(fields, number, "S")
                        continue
                    if head == "*DESIGN" and len(fields) == 2:
                        design.name = fields[1].strip('"')
                        continue
                    if head in HEADER_KEYWORDS or head.startswith("//"):
                        continue
            except (ValueError, IndexError):
                pass
            raise InputError(f"unparsed line {number} of the SPEF: {line.strip()[:120]}")
    if section != "nets":
        raise InputError(f"the SPEF ends inside a net ({section} section of {net.name if net else '?'})")
    if not design.nets:
        raise InputError("the SPEF holds no *D_NET")
    if design.name is None or time_unit is None:
        raise InputError("the SPEF header gives no *DESIGN or *T_UNIT")

    # Convert to fF and ohm
    for net in design.nets.values():
        net.ground *= design.cap_scale
        net.resistance *= design.res_scale
        net.spef_total *= design.cap_scale

    # Resolve neighbours
    # Either node of a coupling capacitor can be the net's own, so the other net is the one that differs.
    unresolved = []
    for net in design.nets.values():
        for first, second, value in net.coupling:
            ends = [design.net_of_node(first), design.net_of_node(second)]
            if None in ends:
                unresolved.append(first if ends[0] is None else second)
                continue
            if net.key not in ends:
                raise InputError(f"a coupling capacitor of net {net.name} joins {first} and {second}, neither on the net")
            other = ends[1] if ends[0] == net.key else ends[0]
            if other == net.key:
                net.ground += value * design.cap_scale
                continue
            net.neighbours[other] = net.neighbours.get(other, 0.0) + value * design.cap_scale
        net.coupling = sum(net.neighbours.values())
    if unresolved:
        raise InputError(f"{len(unresolved)} coupling capacitors of the SPEF end on a node of no net, such as {unresolved[0]}")
    return design


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
LIBERTY_TEMPLATE = re.compile(r'lu_table_template\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{(.*?)\}', re.S)
LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty_body(tokens, index, group):
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            return index + 1
        if token == ";":
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ";"
        if following == ":":
            group.attributes[token] = tokens[index + 2].strip('"')
            index += 3
            continue
        if following == "(":
            index += 2
            args = []
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < count and tokens[index] == "{":
                child = Group(token, args)
                group.groups.append(child)
                index = parse_liberty_body(tokens, index + 1, child)
            else:
                group.attributes[token] = args
            continue
        raise InputError(f"Liberty statement not understood near '{token} {following}'")
    return index


def liberty_number(text):
    return [float(value) for value in text.replace(",", " ").split()]


def liberty_unit(text, base, scale):
    match = re.match(r"^\s*([\d.]+)\s*([a-zA-Z]*)\s*$", text)
    if not match or not match.group(2).lower().endswith(base):
        raise InputError(f"Liberty unit {text} is not understood")
    prefix = match.group(2)[:-len(base)].upper()
    if prefix not in UNIT_SCALE:
        raise InputError(f"Liberty unit {text} is not understood")
    return float(match.group(1)) * UNIT_SCALE[prefix] / scale


class Library:
    def __init__(self):
        self.cells = {}

    def read(self, path, wanted):
        require_file(path, "Liberty")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        cells = list(LIBERTY_CELL.finditer(text))
        header = LIBERTY_COMMENT.sub(" ", text[:cells[0].start()] if cells else text)
        time_match = re.search(r"time_unit\s*:\s*\"?([^\";]+)\"?\s*;", header)
        cap_match = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?\s*\)", header)
        if not time_match or not cap_match:
            raise InputError(f"{path} gives no time_unit or capacitive_load_unit")
        time_scale = liberty_unit(time_match.group(1), "s", 1e-12)
        cap_scale = float(cap_match.group(1)) * liberty_unit("1" + cap_match.group(2), "f", 1e-15)
        templates = {}
        for match in LIBERTY_TEMPLATE.finditer(header):
            body = match.group(2)
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)", body))
            indices = {key: liberty_number(value) for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"', body)}
            templates[match.group(1)] = (variables, indices)
        found = 0
        for position, match in enumerate(cells):
            name = match.group(1)
            if name not in wanted or name in self.cells:
                continue
            end = cells[position + 1].start() if position + 1 < len(cells) else len(text)
            body = LIBERTY_COMMENT.sub(" ", text[match.end():end]).replace("\\\n", " ")
            group = Group("cell", [name])
            parse_liberty_body(LIBERTY_TOKEN.findall(body), 0, group)
            self.cells[name] = self.cell_view(group, templates, time_scale, cap_scale)
            found += 1
        return found

    @staticmethod
    def cell_view(group, templates, time_scale, cap_scale):
        pins = {}
        buses = {}

        def pin_view(pin_group, inherited=None):
            attributes = dict(inherited or {})
            attributes.update(pin_group.attributes)
            capacitance = attributes.get("capacitance")
            if capacitance is None:
                rise = attributes.get("rise_capacitance")
                fall = attributes.get("fall_capacitance")
                capacitance = max(float(rise or 0.0), float(fall or 0.0))
            resistance = None
            for timing in pin_group.groups:
                if timing.kind != "timing":
                    continue
                for table in timing.groups:
                    if table.kind not in ("cell_rise", "cell_fall"):
                        continue
                    slope = table_slope(table, templates)
                    if slope is not None:
                        value = slope * time_scale / cap_scale * 1e3
                        resistance = value if resistance is None else max(resistance, value)
            return {"direction": attributes.get("direction", ""), "capacitance": float(capacitance) * cap_scale,
                    "resistance": resistance}

        for child in group.groups:
            if child.kind == "pin":
                for name in child.args:
                    pins[plain(name)] = pin_view(child)
            elif child.kind == "bus":
                view = pin_view(child)
                buses[plain(child.args[0])] = view
                for member in child.groups:
                    if member.kind == "pin":
                        member_view = pin_view(member, child.attributes)
                        if member_view["resistance"] is None:
                            member_view["resistance"] = view["resistance"]
                        for name in member.args:
                            pins[plain(name)] = member_view
        return {"pins": pins, "buses": buses}

    def pin(self, cell, pin):
        view = self.cells.get(cell)
        if view is None:
            return None
        found = view["pins"].get(pin)
        if found is None and pin.endswith("]"):
            found = view["buses"].get(pin[:pin.rindex("[")])
        return found


def table_slope(table, templates):
    variables, indices = templates.get(table.args[0] if table.args else "", ({}, {}))
    indices = dict(indices)
    for key in ("index_1", "index_2"):
        if key in table.attributes:
            indices[key] = liberty_number(" ".join(table.attributes[key]))
    if "values" not in table.attributes:
        return None
    rows = [liberty_number(row) for row in table.attributes["values"]]
    load_axis = [key for key, variable in variables.items() if variable == "total_output_net_capacitance"]
    if not load_axis:
        return None
    if load_axis[0] == "variable_2":
        loads = indices.get("index_2", [])
        points = rows[0]
    elif "variable_2" in variables:
        loads = indices.get("index_1", [])
        points = [row[0] for row in rows]
    else:
        loads = indices.get("index_1", [])
        points = rows[0]
    if len(loads) < 2 or len(points) != len(loads):
        return None

    # Fit delay against load at the smallest slew
    mean_load = sum(loads) / len(loads)
    mean_delay = sum(points) / len(points)
    spread = sum((load - mean_load) ** 2 for load in loads)
    if spread <= 0.0:
        return None
    return sum((load - mean_load) * (delay - mean_delay) for load, delay in zip(loads, points)) / spread


# DEF and LEF

def read_lef_classes(paths):
    masters = {}
    for path in paths:
        require_file(path, "LEF")
        macro = None
        with open(path, errors="replace") as stream:
            for line in stream:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) > 1:
                    macro = fields[1]
                    masters[macro] = {"class": "", "size": (0.0, 0.0)}
                elif macro and fields[0] == "CLASS" and len(fields) > 1:
                    masters[macro]["class"] = fields[1].rstrip(";")
                elif macro and fields[0] == "SIZE" and len(fields) >= 4:
                    masters[macro]["size"] = (float(fields[1]), float(fields[3]))
                elif macro and fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
                    macro = None
    return masters


ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_def(path, masters, design):
    require_file(path, "DEF")
    units = None
    blocks = []
    section = None
    statement = []
    routed = 0
    by_name = {net.name: net for net in design.nets.values()}
    with open(path, errors="replace") as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] == "UNITS" and len(fields) >= 4:
                    units = float(fields[3])
                elif fields[0] == "COMPONENTS":
                    section = "components"
                elif fields[0] == "NETS":
                    section = "nets"
                continue
            if fields[0] == "END" and len(fields) > 1 and fields[1].upper() == section.upper():
                section = None
                statement = []
                continue
            if fields[-1].endswith(";") and fields[-1] != ";":
                fields[-1:] = [fields[-1][:-1], ";"]
            statement.extend(fields)
            if statement[-1] != ";":
                continue
            if section == "components":
                block = component_outline(statement, masters, units)
                if block:
                    blocks.append(block)
            elif section == "nets":
                net = by_name.get(plain(statement[1]))
                if net is not None:
                    net.length, net.over_blocks = route_length(statement, blocks, units)
                    net.routed = True
                    routed += 1
            statement = []
    if units is None:
        raise InputError(f"{path} gives no UNITS DISTANCE MICRONS")
    return blocks, routed


def component_outline(statement, masters, units):
    if len(statement) < 3 or statement[0] != "-":
        return None
    master = masters.get(statement[2])
    if master is None or master["class"] != "BLOCK":
        return None
    for index, token in enumerate(statement):
        if token in ("PLACED", "FIXED") and statement[index + 1] == "(":
            x, y = float(statement[index + 2]), float(statement[index + 3])
            orientation = statement[index + 5]
            width, height = master["size"]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            return (plain(statement[1]), statement[2], x / units, y / units, x / units + width, y / units + height)
    return None


def route_length(statement, blocks, units):
    total = 0.0
    over = 0.0
    index = 0
    count = len(statement)
    routing = False
    previous = None
    while index < count:
        token = statement[index]
        if token == "+":
            routing = index + 1 < count and statement[index + 1] in ROUTE_STARTS
            previous = None
            index += 2
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            previous = None
            index += 2
            continue
        if token == "RECT":
            index += 6
            continue
        if token == "VIRTUAL":
            previous = (float(statement[index + 2]), float(statement[index + 3]))
            index += 5
            continue
        if token == "(":
            end = statement.index(")", index)
            x_text, y_text = statement[index + 1], statement[index + 2]
            x = previous[0] if x_text == "*" else float(x_text)
            y = previous[1] if y_text == "*" else float(y_text)
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
                over += overlap(previous, (x, y), blocks, units)
            previous = (x, y)
            index = end + 1
            continue
        index += 1
    return total / units, over / units


def overlap(start, end, blocks, units):
    x1, x2 = sorted((start[0] / units, end[0] / units))
    y1, y2 = sorted((start[1] / units, end[1] / units))
    length = 0.0
    for _, _, left, bottom, right, top in blocks:
        if x1 == x2:
            if left <= x1 <= right:
                length += max(0.0, min(y2, top) - max(y1, bottom))
        elif y1 == y2:
            if bottom <= y1 <= top:
                length += max(0.0, min(x2, right) - max(x1, left))
    return length * units


# Groups

def trace_forward(design, seeds):
    found = set(seeds)
    queue = list(seeds)
    while queue:
        net = design.nets[queue.pop()]
        for instance, pin, direction, cell in net.pins:
            if instance is None or direction != "I" or not BUFFER_CELL.match(cell):
                continue
            for _, other_direction, other in design.instance_pins.get(instance, []):
                if other_direction == "O" and other not in found:
                    found.add(other)
                    queue.append(other)
    return found


def driver_of(net):
    drivers = [pin for pin in net.pins if (pin[0] is None and pin[2] == "I") or (pin[0] is not None and pin[2] == "O")]
    if not drivers:
        drivers = [pin for pin in net.pins if pin[2] == "B"]
    return drivers[0] if drivers else None


def trace_backward(design, seeds):
    found = set(seeds)
    queue = list(seeds)
    while queue:
        driver = driver_of(design.nets[queue.pop()])
        if driver is None or driver[0] is None or not BUFFER_CELL.match(driver[3]):
            continue
        for _, direction, other in design.instance_pins.get(driver[0], []):
            if direction == "I" and other not in found:
                found.add(other)
                queue.append(other)
    return found


def find_groups(design, blocks, partition):
    groups = {name: set() for name in ALL_GROUPS}
    seeds = {name: {} for name in ALL_GROUPS}
    block_instances = {name for name, *_ in blocks}
    partitions = {key for key, cell in design.instance_cell.items() if cell == partition}
    srams = {key for key, cell in design.instance_cell.items()
             if cell != partition and design.instance_name(key) in block_instances}

    # Trace the port trees
    for group, patterns in PORT_SEEDS.items():
        for pattern in patterns:
            matcher = re.compile(pattern + "$")
            nets = {key for port, key in design.ports.items() if matcher.match(port)}
            seeds[group][f"port {pattern}"] = len(nets)
            groups[group] |= trace_forward(design, nets)

    # Trace the register trees
    register_outputs = {}
    for instance, pins in design.instance_pins.items():
        name = design.instance_name(instance)
        if REGISTER_NAME.search(name):
            register_outputs[name] = [key for _, direction, key in pins if direction == "O"]
    for group, patterns in REGISTER_SEEDS.items():
        for pattern in patterns:
            matcher = re.compile(pattern + r"\$_")
            nets = {key for name, keys in register_outputs.items() if matcher.match(name) for key in keys}
            seeds[group][f"register {pattern}"] = len(nets)
            groups[group] |= trace_forward(design, nets)

    # Trace back from partition, macro and clock gate pins
    def pin_nets(instances, pattern):
        matcher = re.compile(pattern + "$")
        return {key for instance in instances for pin, direction, key in design.instance_pins.get(instance, [])
                if direction == "I" and matcher.match(pin)}

    for group, patterns in PARTITION_PIN_SEEDS.items():
        for pattern in patterns:
            nets = pin_nets(partitions, pattern)
            seeds[group][f"partition pin {pattern}"] = len(nets)
            groups[group] |= trace_backward(design, nets)
    nets = pin_nets(srams, r"(ce_in|we_in)")
    seeds["sram_enables"]["macro pins ce_in/we_in"] = len(nets)
    groups["sram_enables"] = trace_backward(design, nets)
    gates = {key for key, cell in design.instance_cell.items() if CLOCK_GATE_CELL.match(cell)}
    nets = pin_nets(gates, r"(ENA|SE)")
    seeds["clock_gate_enables"]["clock gate pins ENA/SE"] = len(nets)
    groups["clock_gate_enables"] = trace_backward(design, nets)

    # Collect the strip nets
    if design.name != partition:
        for key, net in design.nets.items():
            on_partition = any(instance in partitions for instance, *_ in net.pins)
            elsewhere = any(instance is None or instance not in partitions for instance, *_ in net.pins)
            if on_partition and elsewhere:
                groups["strip"].add(key)
        seeds["strip"]["nets from a partition pin to a top cell or port"] = len(groups["strip"])
    else:
        del groups["strip"]
        del seeds["strip"]
    return groups, seeds, len(partitions), len(srams)


# Figures

def quantile(values, fraction):
    if not values:
        return float("nan")
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(fraction * len(ordered)) - 1))]


def histogram(values, edges):
    counts = [0] * (len(edges) - 1)
    for value in values:
        for index in range(len(edges) - 1):
            if value < edges[index + 1] or index == len(edges) - 2:
                counts[index] += 1
                break
    return counts


def glitch_factor(resistance, total, aggressor_ps):
    tau_ps = resistance * total * 1e-3
    if tau_ps <= 0.0:
        return 0.0, tau_ps
    return tau_ps / aggressor_ps * (1.0 - math.exp(-aggressor_ps / tau_ps)), tau_ps


def rst_table(headers, rows):
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def bin_labels(edges, unit=""):
    labels = []
    for low, high in zip(edges, edges[1:]):
        labels.append(f">= {low:g}{unit}" if high == math.inf else f"{low:g} to {high:g}{unit}")
    return labels


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off folder of one configuration")
    parser.add_argument("--name", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bound", type=float, default=0.25, help="glitch bound as a fraction of VDD")
    parser.add_argument("--aggressor-ps", type=float, default=10.0, help="aggressor transition time")
    parser.add_argument("--partition", default="mfe_channel", help="master of the hardened partition")
    parser.add_argument("--port-driver", help="cell that drives the input ports (default: the constraints' set_driving_cell)")
    args = parser.parse_args()
    if args.bound <= 0.0 or args.aggressor_ps <= 0.0:
        raise InputError("--bound and --aggressor-ps must be positive")

    signoff = args.signoff.rstrip("/")
    spef_path = os.path.join(signoff, "parasitics", "SS.spef")
    def_path = os.path.join(signoff, "layout", "final.def")
    sta_path = os.path.join(signoff, "timing", "func", "SS", "sta.tcl")
    export_path = os.path.join(signoff, "layout", "export.tcl")
    require_file(spef_path, "SPEF")
    require_file(def_path, "DEF")
    os.makedirs(args.out, exist_ok=True)
    for stale in ("nets.tsv", "glitch.tsv", "summary.rst", "glitch_summary.json"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))

    # Read the parasitics
    progress(f"reading {spef_path}")
    design = read_spef(spef_path)
    level = design.name
    progress(f"{level}: {len(design.nets)} nets, {len(design.instance_cell)} connected instances")

    # Read the slow corner's Liberty
    libraries = tcl_list(sta_path, "libs")
    wanted = set(design.instance_cell.values())
    library = Library()
    for path in libraries:
        library.read(path, wanted)
    missing_cells = sorted(wanted - set(library.cells))
    if missing_cells:
        raise InputError(f"no Liberty of {sta_path} holds the cells {', '.join(missing_cells[:10])}")
    port_driver = args.port_driver
    port_driver_source = "given as --port-driver"
    if port_driver is None:
        for sdc in tcl_list(sta_path, "sdc"):
            require_file(sdc, "constraints")
            with open(sdc) as stream:
                match = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)", stream.read())
            if match:
                port_driver = match.group(1)
                port_driver_source = f"set_driving_cell of {os.path.basename(sdc)}"
                break
    if port_driver is None:
        raise InputError("the constraints set no driving cell, so give --port-driver")
    if port_driver not in library.cells:
        for path in libraries:
            library.read(path, {port_driver})
    port_pins = [view for view in library.cells.get(port_driver, {"pins": {}})["pins"].values()
                 if view["direction"] == "output" and view["resistance"] is not None]
    if not port_pins:
        raise InputError(f"driving cell {port_driver} has no delay table in the Liberty")
    port_resistance = max(view["resistance"] for view in port_pins)
    progress(f"{len(library.cells)} cells from {len(libraries)} Liberty files, ports driven by {port_driver} "
             f"({port_resistance:.0f} ohm)")

    # Read the routing
    masters = read_lef_classes(tcl_list(export_path, "lefs"))
    blocks, routed = read_def(def_path, masters, design)
    progress(f"{routed} routed nets over {len(blocks)} blocks: " + ", ".join(sorted({master for _, master, *_ in blocks})))
    unrouted = [net.name for net in design.nets.values() if not net.routed]
    if len(unrouted) > 0.01 * len(design.nets):
        raise InputError(f"{len(unrouted)} nets of the SPEF have no routing in the DEF, such as {unrouted[0]}")

    # Sum the load pins
    unknown_pins = set()
    load = {}
    for key, net in design.nets.items():
        total = 0.0
        for instance, pin, direction, cell in net.pins:
            if instance is None or direction == "O":
                continue
            view = library.pin(cell, pin)
            if view is None:
                unknown_pins.add(f"{cell}/{pin}")
                continue
            total += view["capacitance"]
        load[key] = total
    if unknown_pins:
        raise InputError(f"the Liberty has no pin {', '.join(sorted(unknown_pins)[:10])}")

    # Find the groups
    groups, seeds, partitions, srams = find_groups(design, blocks, args.partition)
    progress(f"{partitions} partitions, {srams} SRAM macros; " +
             ", ".join(f"{group} {len(nets)}" for group, nets in groups.items()))
    for group, nets in groups.items():
        if not nets:
            detail = ", ".join(f"{seed} {count}" for seed, count in seeds[group].items())
            raise InputError(f"group {group} finds no net on {level} ({detail})")
    membership = {}
    for group, nets in groups.items():
        for key in nets:
            membership.setdefault(key, []).append(group)

    # Write the per-net table
    records = {}
    for key, net in design.nets.items():
        total = net.ground + net.coupling + load[key]
        neighbour, largest = max(net.neighbours.items(), key=lambda item: item[1]) if net.neighbours else (None, 0.0)
        records[key] = {
            "total": total,
            "coupling_share": net.coupling / total if total > 0 else 0.0,
            "neighbour": design.nets[neighbour].name if neighbour in design.nets else (neighbour or "-"),
            "neighbour_share": largest / total if total > 0 else 0.0,
            "neighbour_groups": ",".join(membership.get(neighbour, [])) or "-",
        }
    with open(os.path.join(args.out, "nets.tsv"), "w") as stream:
        stream.write("net\tground_ff\tcoupling_ff\tpin_ff\ttotal_ff\tcoupling_share\tlargest_neighbour_share\t"
                     "largest_neighbour\twire_res_ohm\tlength_um\tover_blocks_um\tgroups\n")
        for key, net in sorted(design.nets.items(), key=lambda item: item[1].name):
            record = records[key]
            stream.write(f"{net.name}\t{net.ground:.4f}\t{net.coupling:.4f}\t{load[key]:.4f}\t{record['total']:.4f}\t"
                         f"{record['coupling_share']:.4f}\t{record['neighbour_share']:.4f}\t{record['neighbour']}\t"
                         f"{net.resistance:.1f}\t{net.length:.2f}\t{net.over_blocks:.2f}\t"
                         f"{','.join(membership.get(key, [])) or '-'}\n")

    # Estimate the glitch of the quiet nets
    quiet = {}
    no_table = set()
    for group in QUIET_GROUPS:
        for key in groups[group]:
            if key in quiet:
                continue
            net = design.nets[key]
            driver = driver_of(net)
            if driver is None:
                raise InputError(f"quiet net {net.name} has no driver in the SPEF")
            if driver[0] is None:
                resistance, driver_cell = port_resistance, f"port ({port_driver})"
            else:
                view = library.pin(driver[3], driver[1])
                if view is None or view["resistance"] is None:
                    no_table.add(f"{driver[3]}/{driver[1]}")
                    continue
                resistance, driver_cell = view["resistance"], driver[3]
            total = records[key]["total"]
            factor, tau_ps = glitch_factor(resistance + net.resistance, total, args.aggressor_ps)
            quiet[key] = {"peak": net.coupling / total * factor, "single": records[key]["neighbour_share"] * factor,
                          "tau_ps": tau_ps, "driver": driver_cell, "driver_res": resistance}
    if no_table:
        raise InputError(f"drivers of quiet nets have no delay table: {', '.join(sorted(no_table)[:10])}")
    with open(os.path.join(args.out, "glitch.tsv"), "w") as stream:
        stream.write("net\tgroups\tdriver\tdriver_res_ohm\twire_res_ohm\ttotal_ff\ttau_ps\tcoupling_share\t"
                     "largest_aggressor\tlargest_aggressor_share\tlargest_aggressor_groups\tlargest_aggressor_peak_vdd\tpeak_vdd\tover\n")
        for key, figures in sorted(quiet.items(), key=lambda item: -item[1]["peak"]):
            net, record = design.nets[key], records[key]
            stream.write(f"{net.name}\t{','.join(g for g in membership[key] if g in QUIET_GROUPS)}\t"
                         f"{figures['driver']}\t{figures['driver_res']:.0f}\t{net.resistance:.1f}\t{record['total']:.4f}\t"
                         f"{figures['tau_ps']:.3f}\t{record['coupling_share']:.4f}\t{record['neighbour']}\t"
                         f"{record['neighbour_share']:.4f}\t{record['neighbour_groups']}\t{figures['single']:.4f}\t{figures['peak']:.4f}\t"
                         f"{'yes' if figures['peak'] > args.bound else 'no'}\n")

    # Summarize the groups
    group_summary = {}
    for group in QUIET_GROUPS:
        keys = sorted(groups[group], key=lambda key: -quiet[key]["peak"])
        worst = keys[0]
        group_summary[group] = {
            "nets": len(keys),
            "worst": round(quiet[worst]["peak"], 6),
            "worst_net": design.nets[worst].name,
            "worst_driver": quiet[worst]["driver"],
            "largest_aggressor": records[worst]["neighbour"],
            "largest_aggressor_share": round(records[worst]["neighbour_share"], 6),
            "over": sum(1 for key in keys if quiet[key]["peak"] > args.bound),
            "worst_single_aggressor": round(max(quiet[key]["single"] for key in keys), 6),
            "seeds": seeds[group],
        }
    over = sorted(design.nets[key].name for key, figures in quiet.items() if figures["peak"] > args.bound)
    exposure = {}
    for group, keys in [("all", list(design.nets))] + list(groups.items()):
        exposure[group] = {"nets": len(keys)}
        for measure, values in (("coupling_share", [records[key]["coupling_share"] for key in keys]),
                                ("largest_neighbour_share", [records[key]["neighbour_share"] for key in keys]),
                                ("over_blocks_um", [design.nets[key].over_blocks for key in keys])):
            exposure[group][measure] = {f"q{round(q * 100)}": round(quantile(values, q), 4) for q in QUANTILES}
    summary = {"level": level, "name": args.name, "bound": args.bound, "aggressor_ps": args.aggressor_ps,
               "port_driver": port_driver, "port_driver_res_ohm": round(port_resistance, 1),
               "groups": group_summary, "over": over, "exposure": exposure}
    with open(os.path.join(args.out, "glitch_summary.json"), "w") as stream:
        json.dump(summary, stream, indent=2)
        stream.write("\n")

    # Write the distributions
    populations = [("all nets", set(design.nets))] + [(group, groups[group]) for group in groups]
    measures = [
        ("Coupling share of total capacitance", lambda key: records[key]["coupling_share"], SHARE_BINS, ""),
        ("Largest neighbour share of total capacitance", lambda key: records[key]["neighbour_share"], SHARE_BINS, ""),
        ("Total capacitance (fF)", lambda key: records[key]["total"], CAP_BINS, ""),
        ("Routed length over blocks (um)", lambda key: design.nets[key].over_blocks, LENGTH_BINS, ""),
        ("Total routed length (um)", lambda key: design.nets[key].length, LENGTH_BINS, ""),
    ]
    title = f"Crosstalk exposure of {args.name}"
    lines = [title, "=" * len(title), "",
             f"The layout is {level} in {signoff}. Capacitance comes from the slow-corner SPEF with the "
             f"slow-corner Liberty pin capacitance of the loads, and lengths come from the routed DEF. "
             f"Blocks are the instances of LEF class BLOCK ({', '.join(sorted({m for _, m, *_ in blocks}))}).", ""]
    for heading, measure, edges, unit in measures:
        lines += [heading, "-" * len(heading), ""]
        rows = []
        for population, keys in populations:
            values = [measure(key) for key in keys]
            rows.append([population, len(values)] + [f"{quantile(values, q):.3f}" for q in QUANTILES])
        lines += rst_table(["Nets", "Count", "Median", "90 %", "99 %", "Max"], rows) + [""]
        rows = []
        for population, keys in populations:
            rows.append([population] + histogram([measure(key) for key in keys], edges))
        lines += rst_table(["Nets"] + bin_labels(edges, unit), rows) + [""]
    heading = "Glitch estimate of the quiet nets"
    lines += [heading, "-" * len(heading), "",
              f"The peak is summed over every aggressor switching together with a {args.aggressor_ps:g} ps edge, "
              f"and the bound is {args.bound:g} of VDD. Nets driven from a port are held by {port_driver} "
              f"({port_driver_source}, {port_resistance:.0f} ohm). scan_en and scan_mode are constant in each mode, "
              f"so their figures hold for both the func and the shift mode. Share is the largest aggressor's share of the "
              f"worst net's capacitance, and Alone is the group's worst peak from one aggressor switching by itself, "
              f"which is not judged.", ""]
    rows = []
    for group in QUIET_GROUPS:
        figures = group_summary[group]
        rows.append([group, figures["nets"], f"{figures['worst']:.3f}", figures["worst_net"], figures["worst_driver"],
                     figures["largest_aggressor"], f"{figures['largest_aggressor_share']:.3f}",
                     f"{figures['worst_single_aggressor']:.3f}", figures["over"]])
    lines += rst_table(["Group", "Nets", "Worst", "Worst net", "Driver", "Largest aggressor", "Share", "Alone", "Over"],
                       rows)
    lines += ["", f"{len(over)} quiet nets are over the bound." if over else "No quiet net is over the bound."]
    if over and "strip" in groups:
        from_strip = sum(1 for key, figures in quiet.items()
                         if figures["peak"] > args.bound and "strip" in records[key]["neighbour_groups"].split(","))
        lines[-1] += f" The largest aggressor of {from_strip} of them is a strip net."
    lines.append("")
    with open(os.path.join(args.out, "summary.rst"), "w") as stream:
        stream.write("\n".join(lines))
    progress(f"wrote {args.out}/nets.tsv, glitch.tsv, summary.rst and glitch_summary.json")
    for group in QUIET_GROUPS:
        figures = group_summary[group]
        progress(f"{group:20s} {figures['nets']:6d} nets, worst {figures['worst']:.3f} VDD on {figures['worst_net']}, "
                 f"{figures['over']} over {args.bound:g}")
    if "strip" in groups:
        shares = [records[key]["coupling_share"] for key in groups["strip"]]
        lengths = [design.nets[key].over_blocks for key in groups["strip"]]
        progress(f"strip nets {len(shares)}: coupling share median {quantile(shares, 0.5):.3f} max {max(shares):.3f}, "
                 f"over blocks median {quantile(lengths, 0.5):.1f} um max {max(lengths):.1f} um")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"FAIL xtalk input: {error}", flush=True)
        sys.exit(1)
