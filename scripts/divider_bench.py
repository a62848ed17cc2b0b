#!/usr/bin/env python3
# Divider phase testbench from the netlists

import argparse
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="netlist of mfe_top")
parser.add_argument("--channel", required=True, help="netlist of mfe_channel")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"check-dividers: FAIL, {message}")
    sys.exit(1)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


try:
    modules = netlist.read([arguments.top, arguments.channel])
except (OSError, netlist.NetlistError) as error:
    fail(f"cannot read the netlists ({error})")
for name in ("mfe_top", "mfe_channel"):
    if name not in modules:
        fail(f"no module {name} in the netlists")
top = modules["mfe_top"]
channel = modules["mfe_channel"]


# Find a level's flops by their register names
def flops(module, pattern):
    found = {}
    for name, (cell, pins) in module.instances.items():
        match = re.search(pattern, name)
        if not match:
            continue
        if not re.match(r"(DFF|SDF)", cell):
            fail(f"{module.name}: {name} is a {cell}, not a flop")
        if match.group(1) in found:
            fail(f"{module.name}: two flops for {match.group(0)}")
        if "QN" in pins:
            found[match.group(1)] = (name, "QN", True, cell)
        elif "Q" in pins:
            found[match.group(1)] = (name, "Q", False, cell)
        else:
            fail(f"{module.name}: {name} ({cell}) has no Q or QN pin")
    return found


# Find one level's divider and stretcher flops and its clock mux cells
def divider(module, with_step):
    registers = flops(module, r"(?:^|\.)u_clock_divider\.phase\[(\d)\]")
    if sorted(registers) != ["0", "1"]:
        fail(f"{module.name}: found phase bits {sorted(registers)} of u_clock_divider, expected 0 and 1")
    registers = {f"phase[{bit}]": flop for bit, flop in registers.items()}
    stretcher = flops(module, r"(?:^|\.)u_reset_align\.(logic_reset|warn)(?:\$|$)")
    if sorted(stretcher) != ["logic_reset", "warn"]:
        fail(f"{module.name}: found {sorted(stretcher)} of u_reset_align, expected logic_reset and warn")
    registers.update(stretcher)
    muxes = {}
    for kind in ("half", "step") if with_step else ("half",):
        found = [name for name in module.instances if re.search(rf"(?:^|\.)u_clock_divider\.u_{kind}_mux\.u_cell$", name)]
        if len(found) != 1:
            fail(f"{module.name}: {len(found)} cells u_clock_divider.u_{kind}_mux.u_cell")
        muxes[kind] = found[0]
    return registers, muxes


top_registers, top_muxes = divider(top, True)
channel_registers, channel_muxes = divider(channel, False)
channels = sorted(name for name, (cell, _) in top.instances.items() if cell == "mfe_channel")
if channels != [f"u_channel_{index}" for index in range(4)]:
    fail(f"channel instances in mfe_top are {channels}")
for level, registers in (("mfe_top", top_registers), ("mfe_channel", channel_registers)):
    for register, (name, output, invert, cell) in sorted(registers.items()):
        print(f"check-dividers: {level} {register} is {name} ({cell}, {'inverted ' if invert else ''}{output})")

# Declare the top's ports
lines = ["`timescale 1ns/1ps", "", "module divider_bench;", ""]
inputs = []
for port in top.ports:
    direction = top.directions.get(port)
    width = top.widths.get(port)
    range_text = f"[{width[0]}:{width[1]}] " if width else ""
    if direction == "input":
        lines.append(f"  logic {range_text}{port} = '0;")
        inputs.append(port)
    elif direction == "output":
        lines.append(f"  wire {range_text}{port};")
    else:
        fail(f"port {port} of mfe_top has no direction")
for port in ("clk_fold", "rst_n", "align", "scan_mode", "scan_en"):
    if port not in inputs:
        fail(f"mfe_top has no input {port}")
connections = ",\n".join(f"    .{port}({port})" for port in top.ports)
lines += ["", "  mfe_top dut (", connections, "  );", ""]


# Join register bits, most significant first
def register_expression(path, registers, keys):
    bits = []
    for key in keys:
        name, output, invert, _ = registers[key]
        reference = f"{path}.{escaped(name)}.{output}"
        bits.append(f"~{reference}" if invert else reference)
    return "{" + ", ".join(bits) + "}"


levels = [("mfe_top", "dut", top_registers, top_muxes)]
levels += [(name, f"dut.{name}", channel_registers, channel_muxes) for name in channels]
lines.append(f"  localparam int LEVELS = {len(levels)};")
lines.append("  string level_name [LEVELS] = '{" + ", ".join(f'"{name}"' for name, *_ in levels) + "};")
lines.append("  wire [1:0] phase [LEVELS];")
lines.append("  wire half [LEVELS];")
lines.append("  wire [1:0] control [LEVELS];")
for index, (name, path, registers, muxes) in enumerate(levels):
    lines.append(f"  assign phase[{index}] = {register_expression(path, registers, ('phase[1]', 'phase[0]'))};")
    lines.append(f"  assign half[{index}] = {path}.{escaped(muxes['half'])}.Y;")
    lines.append(f"  assign control[{index}] = {register_expression(path, registers, ('warn', 'logic_reset'))};")
lines.append(f"  wire step = dut.{escaped(top_muxes['step'])}.Y;")

with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines))
    handle.write("\n\n  `include \"divider_sequence.svh\"\n\nendmodule\n")
print(f"check-dividers: testbench {arguments.output} with {len(levels)} dividers")
