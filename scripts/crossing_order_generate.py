#!/usr/bin/env python3
# Crossing order binds from the timer's list

import argparse
import fnmatch
import pathlib
import re
import sys
import tomllib

CLOCKS = ("clk_half", "clk_step")
LEVEL_TAGS = {"mfe_channel": "channel", "mfe_top": "top"}
MACRO_OUTPUTS = {"fakeram_256x64": "rd_out", "fakeram7_64x256": "rd_out"}
NETLIST_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
BIT = re.compile(r"^(?P<base>\w+)\[(?P<bit>\d+)\]$")
INDEX = re.compile(r"\[\d+\]")


class CrossingError(Exception):
    pass


# RTL

class Module:
    def __init__(self, name):
        self.name = name
        self.parameters = {}
        self.widths = {}
        self.instances = {}
        self.connections = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def dimension_width(dimension, parameters):
    high, low = dimension.split(":")
    names = dict(parameters)
    try:
        return abs(eval(high, {}, names) - eval(low, {}, names)) + 1
    except Exception as error:
        raise CrossingError(f"cannot size [{dimension}]: {error}")


def parse_module(text):
    header = re.search(r"\bmodule\s+(\w+)", text)
    module = Module(header.group(1))

    # Read parameters with their defaults
    for match in re.finditer(r"\b(?:parameter|localparam)\s+(?:int|bit|logic)?\s*(\w+)\s*=\s*([^,;)]+)", text):
        value = match.group(2).strip()
        value = re.sub(r"^\d*'[bd]?", "", value)
        try:
            module.parameters[match.group(1)] = int(value, 0)
        except ValueError:
            pass

    # Size every logic declaration by its packed dimensions
    for match in re.finditer(r"\blogic\b\s*((?:\[[^\]]+\]\s*)*)([\w\s,]+?)(?=[;)\[]|\b(?:input|output|inout)\b)", text):
        width = 1
        for dimension in re.findall(r"\[([^\]]+)\]", match.group(1)):
            width *= dimension_width(dimension, module.parameters)
        for name in match.group(2).split(","):
            name = name.strip()
            if re.fullmatch(r"\w+", name):
                module.widths[name] = width

    # Record instances and their named connections
    pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b(u_\w+)\s*\(((?:[^()]|\([^()]*\))*)\)\s*;"
    for match in re.finditer(pattern, text):
        module.instances[match.group(2)] = match.group(1)
        module.connections[match.group(2)] = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", match.group(3)))
    return module


def read_rtl(folder):
    modules = {}
    for path in sorted(pathlib.Path(folder).glob("*.sv")):
        module = parse_module(strip_comments(path.read_text()))
        modules[module.name] = module
    if not modules:
        raise CrossingError(f"no RTL in {folder}")
    return modules


# Netlist names

class Register:
    """One RTL signal that a netlist register or macro output belongs to."""

    def __init__(self, module, path, scope, signal, bit):
        self.module = module
        self.path = path
        self.scope = scope
        self.signal = signal
        self.bit = bit

    @property
    def local(self):
        return ".".join(self.scope + [self.signal])

    @property
    def full(self):
        return ".".join(self.path + self.scope + [self.signal])

    @property
    def name(self):
        return INDEX.sub("", self.full)


def resolve(modules, level, cell):
    """Map a netlist cell such as u_read_unpack.result_window[3]$_DFF_P_ to its RTL signal."""
    parts = NETLIST_SUFFIX.sub("", cell).split(".")
    module = modules[level]
    path = []
    scope = []
    for position, part in enumerate(parts):
        last = position == len(parts) - 1
        base = INDEX.sub("", part)
        child = module.instances.get(base)
        if child in modules:
            path += scope + [part]
            scope = []
            module = modules[child]
            continue
        if child in MACRO_OUTPUTS and last:
            signal = module.connections[base].get(MACRO_OUTPUTS[child])
            if signal is None:
                raise CrossingError(f"{cell}: no net on the macro output {MACRO_OUTPUTS[child]}")
            return Register(module, path, scope, signal, None)
        if child is not None and last:
            # A kit cell inside a wrapper, such as a clock gate: name the wrapper
            return Register(module, path[:-1], scope, path[-1], None)
        if last:
            bit = BIT.match(part)
            signal = bit.group("base") if bit else part
            if signal not in module.widths:
                raise CrossingError(f"{cell}: {module.name} declares no {signal}")
            return Register(module, path, scope, signal, int(bit.group("bit")) if bit else 0)
        scope.append(part)
    raise CrossingError(f"cannot map {cell}")


# List

def read_list(path, level):
    pairs = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            if line.startswith("# level ") and line.split()[2] != level:
                raise CrossingError(f"{path} lists level {line.split()[2]}, not {level}")
            continue
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in CLOCKS:
            raise CrossingError(f"{path}:{number}: not a clock, start and capture line")
        pairs.append(fields)
    if not pairs:
        raise CrossingError(f"{path} lists no crossing")
    return pairs


# Exceptions

def read_exceptions(path, level):
    exceptions = []
    for entry in tomllib.loads(pathlib.Path(path).read_text()).get("exception", []):
        missing = {"name", "level", "clock", "registers", "reason", "condition"} - entry.keys()
        if missing:
            raise CrossingError(f"exception {entry.get('name', '?')} lacks {', '.join(sorted(missing))}")
        if entry["level"] == level:
            entry.setdefault("condition_next", "1'b1")
            entry.setdefault("cleared", [])
            entry.setdefault("data", [])
            entry.setdefault("held", [])
            entry.setdefault("cleared_values", {})
            if entry["cleared"] and "clear" not in entry:
                raise CrossingError(f"exception {entry['name']} names cleared registers but no clear")
            if entry["data"] and "valid" not in entry:
                raise CrossingError(f"exception {entry['name']} names data registers but no valid")
            stray = [name for name in entry["cleared_values"] if name not in entry["cleared"]]
            if stray:
                raise CrossingError(f"exception {entry['name']} gives a cleared value of {', '.join(stray)}, "
                                    f"which it does not name as cleared")
            exceptions.append(entry)
    return exceptions


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_exception(exception, watches, clears):
    """Hold an exception's named capture registers against the list."""
    covered = [key for key, watch in watches.items()
               if key[0] == exception["clock"] and matches(watch["register"].name, exception["registers"])]
    if not covered:
        raise CrossingError(f"exception {exception['name']} matches no listed register on {exception['clock']}")
    for key in covered:
        for capture in sorted(watches[key]["captures"]):
            if matches(capture, exception["cleared"]):
                if capture not in clears.get((exception["clock"], exception["clear"]), set()):
                    raise CrossingError(f"exception {exception['name']}: {capture} has no path from "
                                        f"{exception['clear']}, so nothing clears it")
            elif not matches(capture, exception["data"] + exception["held"]):
                raise CrossingError(f"exception {exception['name']}: {key[1]} reaches {capture}, "
                                    f"which the exception does not name")
    return covered


# Output

def scoped(expression, register):
    """Name a signal from the scope of the bind, or leave it to upward search."""
    prefix = ".".join(register.path) + "."
    if register.path and re.fullmatch(r"[\w.]+", expression) and expression.startswith(prefix):
        return expression[len(prefix):]
    return expression


def cleared_checks(watch, exception):
    """Compare every cleared register that the watched register reaches with its clear value."""
    names = sorted(capture for capture in watch["captures"] if matches(capture, exception["cleared"]))
    checks = []
    for name in names:
        value = exception["cleared_values"].get(name, "'0")
        checks.append(f"({scoped(name, watch['register'])} === {value})")
    return names, checks


def bind_text(level, key, watch, exception, names):
    clock = key[0]
    register = watch["register"]
    name = f"{register.module.name}.{register.local}"
    width = register.module.widths[register.signal]
    mask = 0
    for bit in watch["bits"]:
        if bit >= width:
            raise CrossingError(f"{name}: bit {bit} lies outside its {width} bits")
        mask |= 1 << bit
    instance = "u_crossing_" + LEVEL_TAGS[level] + "_" + re.sub(r"\W+", "_", register.local).strip("_") + "_" + clock
    title = f"// Watch {', '.join(names)} on {clock}, {len(watch['bits'])} of {width} bits"
    reason = "1'b0"
    reason_next = "1'b1"
    cleared = []
    checks = ["1'b1"]
    valid = ""
    if exception is not None:
        title += f", under exception {exception['name']}"
        reason = exception["condition"]
        reason_next = exception["condition_next"]
        cleared, found = cleared_checks(watch, exception)
        if found:
            checks = found
        if any(matches(capture, exception["data"]) for capture in watch["captures"]):
            valid = exception["valid"]
    lines = [
        title,
        f"bind {register.module.name} mfe_crossing_watch #(",
        f"  .WIDTH({width}),",
        f"  .MASK({width}'h{mask:x}),",
        f"  .REGISTER(\"{name}\"),",
        f"  .CLOCK(\"{clock}\"),",
        f"  .EXCEPTION(\"{exception['name'] if exception else ''}\"),",
        f"  .CLEARED_COUNT({len(checks)}),",
        f"  .CLEARED(\"{' '.join(cleared)}\"),",
        f"  .VALID(\"{valid}\")",
        f") {instance} (",
        "  .clk_fold(u_clock_divider.clk_fold),",
        f"  .divided_clock(u_clock_divider.{clock}),",
        "  .scan_mode(u_clock_divider.scan_mode),",
        f"  .value({register.local}),",
        f"  .reason({reason}),",
        f"  .reason_next({reason_next}),",
    ]
    # Bit i of cleared checks the i-th name in CLEARED
    if len(checks) == 1:
        lines.append(f"  .cleared({checks[0]}),")
    else:
        lines += ["  .cleared({", ",\n".join("    " + check for check in reversed(checks)), "  }),"]
    valid_signal = scoped(valid, register) if valid else "1'b0"
    lines += [f"  .valid({valid_signal})", ");"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the crossing order binds of one level")
    parser.add_argument("--level", required=True, choices=sorted(LEVEL_TAGS))
    parser.add_argument("--list", required=True, help="clock, start and capture lines from crossing_order_paths.tcl")
    parser.add_argument("--rtl", required=True, help="RTL folder that was synthesized")
    parser.add_argument("--exceptions", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_rtl(arguments.rtl)
        if arguments.level not in modules:
            raise CrossingError(f"no module {arguments.level} in {arguments.rtl}")
        pairs = read_list(arguments.list, arguments.level)
        print(f"crossing-order-generate: {arguments.level}: {len(pairs)} start and capture pairs")

        # Group the list by RTL register and clock
        watches = {}
        clears = {}
        for clock, start, capture in pairs:
            register = resolve(modules, arguments.level, start)
            captured = resolve(modules, arguments.level, capture).name
            key = (clock, register.full)
            watch = watches.setdefault(key, {"register": register, "bits": set(), "captures": set()})
            if register.bit is not None:
                watch["bits"].add(register.bit)
            else:
                watch["bits"].update(range(register.module.widths[register.signal]))
            watch["captures"].add(captured)
            clears.setdefault((clock, register.name), set()).add(captured)
        print(f"crossing-order-generate: {arguments.level}: {len(watches)} registers on "
              + ", ".join(f"{clock} {sum(1 for key in watches if key[0] == clock)}" for clock in CLOCKS))

        # Bind every instance of a module the same way
        binds = {}
        names = {}
        for key, watch in sorted(watches.items()):
            register = watch["register"]
            bind = (key[0], register.module.name, register.local)
            if bind in binds and binds[bind][1]["bits"] != watch["bits"]:
                raise CrossingError(f"{key[1]} and {binds[bind][0][1]} share a bind but not their bits")
            binds.setdefault(bind, (key, watch))
            names.setdefault(bind, []).append(key[1])

        # Hold the exceptions against the list
        exceptions = read_exceptions(arguments.exceptions, arguments.level)
        excused = {}
        for exception in exceptions:
            for key in check_exception(exception, watches, clears):
                if key in excused:
                    raise CrossingError(f"{key[1]} falls under exceptions {excused[key]['name']} and {exception['name']}")
                excused[key] = exception
        print(f"crossing-order-generate: {arguments.level}: {len(exceptions)} exceptions cover {len(excused)} registers")

        blocks = []
        for bind, (key, watch) in sorted(binds.items()):
            reasons = {id(excused.get((key[0], name))) for name in names[bind]}
            if len(reasons) != 1:
                raise CrossingError(f"{', '.join(names[bind])} share a bind but not their exception")
            blocks.append(bind_text(arguments.level, key, watch, excused.get(key), names[bind]))
    except (CrossingError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"crossing-order-generate: FAIL, {error}")
        return 1

    header = [
        f"// Crossing order binds of {arguments.level}",
        "// Generated by scripts/crossing_order_generate.py from the clk_fold paths into the divided",
        "// clocks that scripts/crossing_order_paths.tcl lists in the synthesized netlist, and from",
        "// tb/crossing_order/exceptions.toml. Do not edit: make crossing-order-update writes it again.",
    ]
    pathlib.Path(arguments.output).write_text("\n".join(header) + "\n\n" + "\n\n".join(blocks) + "\n")
    print(f"crossing-order-generate: wrote {arguments.output} with {len(blocks)} binds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
