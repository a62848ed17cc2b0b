#!/usr/bin/env python3
# Register cones for a functional ECO

import argparse
import gzip
import itertools
import random
import re
import sys

MAX_INPUTS = 20
PATTERNS = 4096


class EcoError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False

    @property
    def inputs(self):
        return [pin for pin, kind in self.directions.items() if kind == "input"]

    @property
    def outputs(self):
        return [pin for pin, kind in self.directions.items() if kind in ("output", "inout")]

    @property
    def combinational(self):
        outputs = self.outputs
        return not self.sequential and outputs and all(pin in self.functions for pin in outputs)


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


def read_cell(text, cells):
    stack = ["library"]
    cell = None
    pin_names = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if group:
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument.strip('"'))
                cells[cell.name] = cell
            elif cell is not None and group in ("pin", "bus") and stack[-2] == "cell":
                pin_names = [name.strip().strip('"') for name in argument.split(",")]
            elif cell is not None and (group in SEQUENTIAL_GROUPS or group == "clock_gating_integrated_cell"):
                cell.sequential = True
            continue
        if close:
            stack.pop()
            if len(stack) < 2:
                return
            continue
        if cell is None or len(stack) != 3 or stack[-1] not in ("pin", "bus"):
            if cell is not None and key == "clock_gating_integrated_cell":
                cell.sequential = True
            continue
        value = value.strip().strip('"')
        if key == "direction":
            for name in pin_names:
                cell.directions[name] = value
        elif key == "function":
            for name in pin_names:
                cell.functions[name] = parse_function(value)


# Tables and other complex attributes carry nothing read here
COMPLEX_ATTRIBUTE = re.compile(r'\w+\s*\((?:"[^"]*"|[^(){};"])*\)\s*;')
CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)


def read_liberty(paths, wanted):
    """Read pins and functions of the wanted cells"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as stream:
            text = stream.read()
        starts = list(CELL_START.finditer(text))
        for index, start in enumerate(starts):
            if start.group(1) not in wanted or start.group(1) in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            chunk = re.sub(r"/\*.*?\*/", "", text[start.start():end], flags=re.S).replace("\\\n", " ")
            chunk = COMPLEX_ATTRIBUTE.sub("", chunk)
            read_cell(chunk, cells)
    # Output functions on internal states make a cell sequential
    for cell in cells.values():
        for ast in cell.functions.values():
            if not function_names(ast) <= set(cell.inputs):
                cell.sequential = True
    return cells


# Boolean functions of Liberty

FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+(?:\[\d+\])?)|(.))")


def parse_function(text):
    tokens = [name or symbol for name, symbol in FUNCTION_TOKEN.findall(text) if (name or symbol).strip()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise EcoError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"\w", token):
            node = ("var", token)
        else:
            raise EcoError(f"cannot read function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    ast = parse_or()
    if position != len(tokens):
        raise EcoError(f"cannot read function '{text}'")
    return ast


def function_names(ast):
    if ast[0] == "var":
        return {ast[1]}
    if ast[0] == "const":
        return set()
    return set().union(*(function_names(child) for child in ast[1:]))


def evaluate(ast, values, full):
    kind = ast[0]
    if kind == "var":
        return values[ast[1]]
    if kind == "const":
        return full if ast[1] else 0
    if kind == "not":
        return ~evaluate(ast[1], values, full) & full
    left = evaluate(ast[1], values, full)
    right = evaluate(ast[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# Netlist

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    return re.sub(r"\$_\w+$", "", name)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.instances = {}
        self.ports = {}
        self.vectors = {}
        self.alias = {}
        self.read(path)

    def masters(self):
        return {master for master, _ in self.instances.values()}

    def link(self, cells):
        self.cells = cells
        self.index()

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("endmodule",) or keyword.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
                words = statement.split(None, 1)
                keyword = words[0]
            if keyword == "module":
                continue
            if keyword in ("input", "output", "inout", "wire"):
                self.declare(keyword, words[1])
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                left_bits = self.bits(left)
                right_bits = self.bits(right)
                if len(left_bits) != len(right_bits):
                    raise EcoError(f"{path}: assign of unequal widths: {statement}")
                for target, source in zip(left_bits, right_bits):
                    self.alias[target] = source
            else:
                self.instance(statement)

    def declare(self, keyword, body):
        match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", body, re.S)
        width = None
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            body = match.group(3)
        for name in body.split(","):
            name = plain(name)
            if not name:
                continue
            if width:
                self.vectors[name] = width
            if keyword != "wire":
                high, low = width if width else (None, None)
                if width:
                    step = -1 if high >= low else 1
                    for bit in range(high, low + step, step):
                        self.ports[f"{name}[{bit}]"] = keyword
                else:
                    self.ports[name] = keyword

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        if re.match(r"^\d*'[bB][01xXzZ]+$", expression):
            value = expression.split("'")[1][1:]
            return [f"1'b{bit}" for bit in value]
        if expression.startswith("\\"):
            return [plain(expression)]
        match = re.match(r"^(\w+)\s*\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]$", expression)
        if match:
            name, first, last = match.group(1), int(match.group(2)), match.group(3)
            if last is None:
                return [f"{name}[{first}]"]
            last = int(last)
            step = -1 if first >= last else 1
            return [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        if expression in self.vectors:
            high, low = self.vectors[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
        return [expression]

    def instance(self, statement):
        match = re.match(r"^(\\\S+|\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise EcoError(f"{self.path}: cannot read statement: {statement[:120]}")
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body, re.S):
            if not expression:
                continue
            bits = self.bits(expression)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
        self.instances[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 64:
            net = self.alias[net]
            seen += 1
        return net

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise EcoError(f"{self.path}: no Liberty cell {master}")
        base = pin.split("[")[0]
        if pin in cell.directions:
            return cell.directions[pin]
        if base in cell.directions:
            return cell.directions[base]
        raise EcoError(f"{self.path}: cell {master} has no pin {pin}")

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            if not pins:
                continue
            resolved = {pin: self.resolve(net) for pin, net in pins.items()}
            self.instances[name] = (master, resolved)
            for pin, net in resolved.items():
                kind = self.direction(master, pin)
                if kind in ("output", "inout"):
                    if net in self.driver and kind == "output":
                        raise EcoError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.port_nets = {}
        for port, kind in self.ports.items():
            net = self.resolve(port)
            self.port_nets[port] = net
            if kind == "input":
                self.driver.setdefault(net, ("<port>", port))
            else:
                self.loads.setdefault(net, []).append(("<port>", port))

    def cell(self, name):
        return self.cells.get(self.instances[name][0])

    def is_register(self, name):
        cell = self.cell(name)
        return cell is not None and cell.sequential and cell.outputs and "D" in cell.directions

    def register_names(self):
        if not hasattr(self, "all_registers"):
            self.all_registers = self.registers("")
        return self.all_registers

    def registers(self, scope):
        found = {}
        for name in self.instances:
            if (not scope or name.startswith(scope + ".")) and self.is_register(name):
                base = register_base(name)
                if base in found:
                    raise EcoError(f"{self.path}: two registers named {base}")
                found[base] = name
        return found


def split_concatenation(body):
    return [part.strip() for part in body.split(",") if part.strip()]


# Cones

def literal_of(netlist, net):
    """Return the source of a cone input as (variable, inverted), or None for a gate output"""
    if net.startswith("1'b"):
        return (("const", net[3:]), False)
    driver = netlist.driver.get(net)
    if driver is None:
        raise EcoError(f"{netlist.path}: net {net} has no driver")
    name, pin = driver
    if name == "<port>":
        return (("port", pin), False)
    cell = netlist.cell(name)
    if cell is not None and cell.combinational:
        return None
    if cell is not None and cell.sequential and pin in ("Q", "QN"):
        base = register_base(name)
        return (("reg", getattr(netlist, "rename", {}).get(base, base)), pin == "QN")
    return (("pin", f"{name}/{pin}"), False)


def cone(netlist, root):
    """Gates of the fan-in cone of a net, and the nets at its inputs"""
    gates = set()
    inputs = {}
    stack = [root]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        literal = literal_of(netlist, net)
        if literal is not None:
            inputs[net] = literal
            continue
        name, _ = netlist.driver[net]
        gates.add(name)
        master, pins = netlist.instances[name]
        for pin in netlist.cells[master].inputs:
            if pin not in pins:
                raise EcoError(f"{netlist.path}: input {name}/{pin} is not connected")
            stack.append(pins[pin])
    return gates, inputs


def truth_table(netlist, root, variables):
    """Truth table of a net over the given variables, as one integer"""
    count = len(variables)
    full = (1 << (1 << count)) - 1
    patterns = {}
    for index, variable in enumerate(variables):
        block = 1 << index
        pattern = 0
        for start in range(0, 1 << count, 2 * block):
            pattern |= ((1 << block) - 1) << (start + block)
        patterns[variable] = pattern
    memo = {}

    def value(net):
        if net in memo:
            return memo[net]
        literal = literal_of(netlist, net)
        if literal is not None:
            variable, inverted = literal
            if variable[0] == "const":
                result = full if variable[1] == "1" else 0
            else:
                result = patterns[variable]
            if inverted:
                result = ~result & full
        else:
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            values = {input_pin: value(pins[input_pin]) for input_pin in cell.inputs}
            result = evaluate(cell.functions[pin], values, full)
        memo[net] = result
        return result

    return value(root)


def next_state(netlist, register):
    master, pins = netlist.instances[register]
    if "D" not in pins:
        raise EcoError(f"{netlist.path}: register {register} has no D connection")
    return pins["D"]


def cone_variables(netlist, root):
    _, inputs = cone(netlist, root)
    return {literal[0] for literal in inputs.values() if literal[0][0] != "const"}


def same_next_state(layout, layout_register, new, new_register):
    old_root = next_state(layout, layout_register)
    new_root = next_state(new, new_register)
    variables = sorted(cone_variables(layout, old_root) | cone_variables(new, new_root))
    if len(variables) > MAX_INPUTS:
        raise EcoError(f"{new_register}: {len(variables)} cone inputs, more than {MAX_INPUTS} to compare")
    return truth_table(layout, old_root, variables) == truth_table(new, new_root, variables), len(variables)


def simulate(netlist, roots, width):
    """Values of the given nets under the same random patterns for both netlists"""
    full = (1 << width) - 1
    memo = {}
    for root in roots:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            literal = literal_of(netlist, net)
            if literal is not None:
                variable, inverted = literal
                if variable[0] == "const":
                    value = full if variable[1] == "1" else 0
                else:
                    value = random.Random("/".join(variable)).getrandbits(width)
                memo[net] = ~value & full if inverted else value
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            cell = netlist.cells[master]
            waiting = [pins[input_pin] for input_pin in cell.inputs if pins[input_pin] not in memo]
            if waiting:
                if len(stack) > 100000:
                    raise EcoError(f"{netlist.path}: a loop of gates through {name}")
                stack.extend(waiting)
                continue
            values = {input_pin: memo[pins[input_pin]] for input_pin in cell.inputs}
            memo[net] = evaluate(cell.functions[pin], values, full)
            stack.pop()
    return memo


def compare_registers(layout, new, scope):
    """Pair the registers of both netlists and find those whose next state differs

    A register of the scope that the new netlist names otherwise takes the
    place of a layout register of the scope without a twin, whose next state
    it repeats. Both netlists are then keyed by the layout's names. Every
    register is compared under random patterns, and those of the scope and
    every one that differs are then compared over all values of their inputs
    where the cone has at most MAX_INPUTS of them."""
    layout_registers = layout.registers("")
    new_registers = new.registers("")
    new.rename = {}
    missing = sorted(set(new_registers) - set(layout_registers))
    outside = [base for base in missing if not base.startswith(scope + ".")]
    if outside:
        raise EcoError(f"registers outside {scope} without a twin in the layout: {', '.join(outside)}")
    spare = sorted(base for base in set(layout_registers) - set(new_registers) if base.startswith(scope + "."))
    for base in missing:
        twins = [old for old in spare
                 if same_next_state(layout, layout_registers[old], new, new_registers[base])[0]]
        if len(twins) != 1:
            raise EcoError(f"register {base} has {len(twins)} layout registers with its next state, where one must take it")
        new.rename[base] = twins[0]
        spare.remove(twins[0])
        print(f"eco-cones: register {base} takes the place of {twins[0]}")
    dropped = sorted(set(layout_registers) - set(new_registers) - set(new.rename.values()))
    if dropped:
        raise EcoError(f"layout registers missing from the new netlist: {', '.join(dropped[:10])}")
    renamed = {new.rename.get(base, base): name for base, name in new_registers.items()}

    layout_values = simulate(layout, [next_state(layout, name) for name in layout_registers.values()], PATTERNS)
    new_values = simulate(new, [next_state(new, name) for name in renamed.values()], PATTERNS)
    changed = []
    for base in sorted(renamed, key=natural_key):
        differs = layout_values[next_state(layout, layout_registers[base])] != new_values[next_state(new, renamed[base])]
        inside = base.startswith(scope + ".")
        if not differs and not inside:
            continue
        try:
            same, count = same_next_state(layout, layout_registers[base], new, renamed[base])
            how = f"over all values of {count} inputs"
        except EcoError:
            same, how = not differs, f"under {PATTERNS} random patterns"
        where = "" if inside else f" (outside {scope})"
        print(f"eco-cones: register {base}{where}: {'same' if same else 'changed'} next state {how}")
        if not same:
            changed.append(base)
    print(f"eco-cones: {len(renamed)} registers compared, {len(changed)} changed")
    return layout_registers, renamed, changed


# Transplant plan

def single_arc(netlist, name):
    """Return True for a buffer, False for an inverter, None for anything else"""
    cell = netlist.cell(name)
    if cell is None or not cell.combinational or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    ast = cell.functions[cell.outputs[0]]
    if ast == ("var", cell.inputs[0]):
        return True
    if ast == ("not", ("var", cell.inputs[0])):
        return False
    return None


def loads_of(netlist, net):
    return netlist.loads.get(net, [])


def head_of(layout, register):
    """Walk back from D over buffers that drive nothing else: the pin to reconnect"""
    name, pin = register, "D"
    net = layout.instances[register][1]["D"]
    while True:
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "<port>":
            break
        if single_arc(layout, driver[0]) is not True or len(loads_of(layout, net)) != 1:
            break
        buffer = driver[0]
        cell = layout.cell(buffer)
        name, pin = buffer, cell.inputs[0]
        net = layout.instances[buffer][1][pin]
    return (name, pin), net


def source_net(layout, variable):
    kind, name = variable
    if kind == "port":
        return layout.port_nets.get(name), {"port": name}, False
    if kind == "pin":
        instance, pin = name.rsplit("/", 1)
        if instance not in layout.instances:
            raise EcoError(f"no instance {instance} in the layout")
        return layout.instances[instance][1].get(pin), {"inst": instance, "pin": pin}, False
    if kind == "reg":
        register = layout.register_names().get(name)
        if register is None:
            raise EcoError(f"no register {name} in the layout")
        pins = layout.instances[register][1]
        pin = "QN" if "QN" in layout.cell(register).outputs else "Q"
        return pins.get(pin), {"inst": register, "pin": pin}, pin == "QN"
    raise EcoError(f"cannot map cone input {variable}")


def carriers(layout, variable):
    """Nets that carry a variable through buffers and inverters, with their polarity"""
    net, reference, inverted = source_net(layout, variable)
    found = [(net, reference, inverted, 0)]
    if net is None:
        return found
    queue = [(net, inverted, 0)]
    seen = {net}
    while queue:
        net, inverted, depth = queue.pop(0)
        if depth >= 8:
            continue
        for name, pin in loads_of(layout, net):
            if name == "<port>":
                continue
            arc = single_arc(layout, name)
            if arc is None:
                continue
            cell = layout.cell(name)
            output = layout.instances[name][1].get(cell.outputs[0])
            if output is None or output in seen:
                continue
            seen.add(output)
            polarity = inverted if arc else not inverted
            found.append((output, {"inst": name, "pin": cell.outputs[0]}, polarity, depth + 1))
            queue.append((output, polarity, depth + 1))
    return found


def plan(layout, new, scope, prefix, inverter):
    layout_registers, new_registers, changed = compare_registers(layout, new, scope)
    result = {"scope": scope, "prefix": prefix, "changed": changed, "remove": [], "add": [], "reconnect": [],
              "rename": []}
    for base in sorted(new.rename.values()):
        result["rename"].append({"inst": layout_registers[base], "name": new_registers[base]})
    if not changed:
        return result

    # Collect the old cones and the pins that the new cones take over
    heads = {}
    old_gates = set()
    used_nets = {}
    for base in changed:
        head, root = head_of(layout, layout_registers[base])
        heads[base] = (head, root)
        gates, _ = cone(layout, root)
        old_gates |= gates
        for gate in gates:
            if single_arc(layout, gate) is not None:
                continue
            master, pins = layout.instances[gate]
            for pin in layout.cells[master].inputs:
                used_nets[pins[pin]] = used_nets.get(pins[pin], 0) + 1
        used_nets[root] = used_nets.get(root, 0) + 1

    # Collect the new cones
    new_gates = set()
    new_inputs = {}
    for base in changed:
        gates, inputs = cone(new, next_state(new, new_registers[base]))
        new_gates |= gates
        new_inputs.update(inputs)

    # Map each new cone input to a layout net of the same value
    references = {}
    added = []
    kept_nets = set()
    counter = itertools.count()
    net_counter = itertools.count()
    for net in sorted(new_inputs):
        variable, inverted = new_inputs[net]
        if variable[0] == "const":
            raise EcoError(f"cone input {net} is a constant, which the transplant does not map")
        options = carriers(layout, variable)
        matching = [option for option in options if option[2] == inverted and option[0] is not None]
        preferred = [option for option in matching if option[0] in used_nets]
        if preferred:
            choice = max(preferred, key=lambda option: (used_nets[option[0]], -option[3]))
        elif matching:
            choice = min(matching, key=lambda option: option[3])
        else:
            choice = None
        if choice is not None:
            references[net] = choice[1]
            kept_nets.add(choice[0])
            print(f"eco-cones: input {variable[1]}{' inverted' if inverted else ''} from {describe(choice[1])}")
            continue
        source = options[0]
        if source[0] is None:
            raise EcoError(f"cone input {variable[1]} has no net in the layout")
        name = f"{prefix}_cell_{next(counter)}"
        output = f"{prefix}_net_{next(net_counter)}"
        added.append({"name": name, "master": inverter, "pins": {"A": source[1], "Y": {"new": output}}})
        references[net] = {"new": output}
        kept_nets.add(source[0])
        print(f"eco-cones: input {variable[1]}{' inverted' if inverted else ''} through new inverter {name}")

    # Copy the new cone gates with nets of their own
    internal = {}
    for gate in sorted(new_gates):
        master, pins = new.instances[gate]
        for pin in new.cells[master].outputs:
            if pin in pins:
                internal[pins[pin]] = None
    roots = {next_state(new, new_registers[base]) for base in changed}
    for gate in sorted(new_gates, key=natural_key):
        master, pins = new.instances[gate]
        cell = new.cells[master]
        name = f"{prefix}_cell_{next(counter)}"
        connections = {}
        for pin in cell.inputs:
            net = pins[pin]
            connections[pin] = references[net] if net in references else {"new": None, "net": net}
        for pin in cell.outputs:
            net = pins.get(pin)
            if net is None:
                continue
            needed = net in roots or any(load[0] in new_gates for load in loads_of(new, net))
            if needed:
                connections[pin] = {"new": None, "net": net}
        added.append({"name": name, "master": master, "pins": connections, "from": gate})
    names = {}
    for cell in added:
        for pin, reference in cell["pins"].items():
            if "net" in reference:
                net = reference.pop("net")
                if net not in names:
                    names[net] = f"{prefix}_net_{next(net_counter)}"
                reference["new"] = names[net]
    for net in list(internal):
        internal[net] = names.get(net)

    # Reconnect each head to its new driver
    for base in changed:
        (instance, pin), _ = heads[base]
        root = next_state(new, new_registers[base])
        if root in references:
            reference = references[root]
        elif internal.get(root):
            reference = {"new": internal[root]}
        else:
            raise EcoError(f"{base}: the new next state net {root} has no driver to copy")
        register = new_registers[base] if base in new.rename.values() else layout_registers[base]
        result["reconnect"].append({"inst": instance, "pin": pin, "net": reference, "register": register})

    # Sweep the old gates that drive nothing once the heads move
    freed = {(head[0], head[1]) for head, _ in heads.values()}
    dead = set(old_gates)
    sweeping = True
    while sweeping:
        sweeping = False
        for gate in sorted(dead):
            master, pins = layout.instances[gate]
            alive = False
            for pin in layout.cells[master].outputs:
                net = pins.get(pin)
                if net is None:
                    continue
                if net in kept_nets:
                    alive = True
                for load in loads_of(layout, net):
                    if load[0] == "<port>" or (load[0] not in dead and load not in freed):
                        alive = True
            if alive:
                dead.discard(gate)
                sweeping = True
    result["remove"] = sorted(dead, key=natural_key)
    result["add"] = added
    return result


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def describe(reference):
    if "port" in reference:
        return f"port {reference['port']}"
    if "new" in reference:
        return f"new net {reference['new']}"
    return f"{reference['inst']}/{reference['pin']}"


# Self-check on a copy of the layout netlist

def apply_plan(layout, result):
    """Apply the plan to the layout netlist in memory"""
    instances = {name: (master, dict(pins)) for name, (master, pins) in layout.instances.items()}

    def net_of(reference):
        if "new" in reference:
            return reference["new"]
        if "port" in reference:
            return layout.port_nets[reference["port"]]
        return instances[reference["inst"]][1][reference["pin"]]

    resolved_cells = [(cell, {pin: net_of(reference) for pin, reference in cell["pins"].items()})
                      for cell in result["add"]]
    resolved_heads = [(move, net_of(move["net"])) for move in result["reconnect"]]
    for name in result["remove"]:
        del instances[name]
    for cell, pins in resolved_cells:
        instances[cell["name"]] = (cell["master"], pins)
    for move, net in resolved_heads:
        instances[move["inst"]][1][move["pin"]] = net
    for rename in result["rename"]:
        instances[rename["name"]] = instances.pop(rename["inst"])
    patched = Netlist.__new__(Netlist)
    patched.path = layout.path + " (patched)"
    patched.cells = layout.cells
    patched.instances = instances
    patched.ports = layout.ports
    patched.vectors = layout.vectors
    patched.alias = layout.alias
    patched.index()
    return patched


def tcl_value(value):
    """Write a value as a Tcl dict or list, which the layout scripts read without a parser"""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_value(key)} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s\"]", text) or not text:
        raise EcoError(f"cannot write the name '{text}' for the layout scripts")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Plan or check a register cone transplant")
    parser.add_argument("command", choices=["plan", "check"])
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--scope", required=True, help="instance whose registers take the new cones")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--output", help="plan file, a Tcl dict")
    arguments = parser.parse_args()

    try:
        layout = Netlist(arguments.layout)
        new = Netlist(arguments.new)
        cells = read_liberty(arguments.liberty, layout.masters() | new.masters())
        print(f"eco-cones: {len(cells)} Liberty cells")
        layout.link(cells)
        new.link(cells)
        print(f"eco-cones: layout {len(layout.instances)} instances, new netlist {len(new.instances)}")
        if arguments.command == "check":
            _, _, changed = compare_registers(layout, new, arguments.scope)
            if changed:
                print(f"eco-cones: FAIL {len(changed)} registers differ from the new netlist: {', '.join(changed)}")
                return 1
            print("eco-cones: PASS the next state of every register matches the new netlist")
            return 0

        result = plan(layout, new, arguments.scope, arguments.prefix, arguments.inverter)
        for name in result["remove"]:
            print(f"eco-cones: remove {name} ({layout.instances[name][0]})")
        for cell in result["add"]:
            print(f"eco-cones: add {cell['name']} ({cell['master']}) for {cell.get('from', 'an inverted input')}")
        for move in result["reconnect"]:
            print(f"eco-cones: connect {move['inst']}/{move['pin']} to {describe(move['net'])}")
        for rename in result["rename"]:
            print(f"eco-cones: rename {rename['inst']} to {rename['name']}")

        # Check the patched layout netlist against the new one
        if result["changed"] or result["rename"]:
            patched = apply_plan(layout, result)
            _, _, left = compare_registers(patched, new, arguments.scope)
            if left:
                raise EcoError(f"the plan leaves registers that differ: {', '.join(left)}")
        print(f"eco-cones: {len(result['changed'])} registers changed, {len(result['add'])} cells to add, "
              f"{len(result['remove'])} to remove")
        if arguments.output:
            with open(arguments.output, "w") as stream:
                stream.write(tcl_value(result)[1:-1] + "\n")
            print(f"eco-cones: wrote {arguments.output}")
        return 0
    except EcoError as error:
        print(f"eco-cones: ERROR {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
