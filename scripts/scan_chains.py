#!/usr/bin/env python3
# Scan chain trace and shift testbench

import argparse
import random
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="stitched netlist of mfe_top")
parser.add_argument("--channel", required=True, help="stitched netlist of mfe_channel")
parser.add_argument("--cells", required=True, help="cell models, for the output pins")
parser.add_argument("--top-chains", type=int, default=8)
parser.add_argument("--channel-chains", type=int, default=4)
parser.add_argument("--extra", type=int, default=64, help="bits compared after each chain fills")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"check-scan: FAIL, {message}")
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

# Learn the output pins of every cell model
outputs = {}
with open(arguments.cells) as handle:
    for match in re.finditer(r"^module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^endmodule", handle.read(), re.DOTALL | re.MULTILINE):
        outputs[match.group(1)] = set(re.findall(r"^\s*output\s+(?:reg\s+)?(\w+)", match.group(3), re.MULTILINE))
outputs["fakeram_256x64"] = {f"rd_out[{bit}]" for bit in range(64)}
outputs["fakeram7_64x256"] = {f"rd_out[{bit}]" for bit in range(256)}
for module in modules.values():
    outputs[module.name] = set()
    for port, direction in module.directions.items():
        if direction == "output":
            outputs[module.name].update(module.bits(port))


# Index the drivers and loads of each net bit
class Level:
    def __init__(self, module):
        self.module = module
        self.drivers = {}
        self.pins = {}
        for name, (cell, pins) in module.instances.items():
            if cell not in outputs:
                fail(f"{module.name}: no model of cell {cell} ({name})")
            pairs = netlist.bit_pins(module, modules, cell, pins)
            self.pins[name] = dict(pairs)
            for pin, net in pairs:
                if pin in outputs[cell] and not net.startswith("1'b"):
                    if net in self.drivers:
                        fail(f"{module.name}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
        self.assigned = {}
        for left, right in module.assigns:
            self.assigned[left] = right

    # Follow a scan output back to its scan input
    def trace(self, port_bit):
        net = port_bit
        flops = []
        inversions = 0
        visited = set()
        while True:
            if net in visited:
                fail(f"{self.module.name}: the chain at {port_bit} loops at {net}")
            visited.add(net)
            base = net.split("[")[0]
            if self.module.directions.get(base) == "input":
                return net, flops, inversions
            if net in self.assigned:
                net = self.assigned[net]
                continue
            if net not in self.drivers:
                fail(f"{self.module.name}: the chain at {port_bit} stops at {net}, which nothing drives")
            name, pin = self.drivers[net]
            cell = self.module.instances[name][0]
            pins = self.pins[name]
            if re.match(r"SDF[HL]x\d+_ASAP7", cell):
                if pin != "QN":
                    fail(f"{self.module.name}: the chain at {port_bit} leaves {name} by {pin}")
                flops.append(name)
                inversions += 1
                net = pins.get("SI")
            elif re.match(r"INVx", cell):
                inversions += 1
                net = pins.get("A")
            elif re.match(r"(BUFx|HB\dx)", cell):
                net = pins.get("A")
            elif cell == "mfe_channel":
                channel_bit = pin
                start, channel_flops, channel_inversions = channel_level.trace(channel_bit)
                flops.extend(f"{name}.{flop}" for flop in channel_flops)
                inversions += channel_inversions
                net = pins.get(start)
            else:
                fail(f"{self.module.name}: the chain at {port_bit} passes {name} ({cell})")
            if net is None:
                fail(f"{self.module.name}: the chain at {port_bit} meets an open pin at {name}")


top_level = Level(modules["mfe_top"])
channel_level = Level(modules["mfe_channel"])
top = modules["mfe_top"]

# Trace every chain of both levels
chain_total = arguments.top_chains + 4 * arguments.channel_chains
if len(top.bits("scan_out")) != chain_total or len(top.bits("scan_in")) != chain_total:
    fail(f"mfe_top has {len(top.bits('scan_out'))} scan outputs and {len(top.bits('scan_in'))} scan inputs, "
         f"expected {chain_total}")
chains = []
seen = {}
for bit in range(chain_total):
    start, flops, inversions = top_level.trace(f"scan_out[{bit}]")
    if start != f"scan_in[{bit}]":
        fail(f"scan_out[{bit}] is reached from {start}, not scan_in[{bit}]")
    if not flops:
        fail(f"the chain of scan_out[{bit}] holds no flop")
    for flop in flops:
        if flop in seen:
            fail(f"{flop} is on the chains of scan_out[{seen[flop]}] and scan_out[{bit}]")
        seen[flop] = bit
    owner = "mfe_top" if bit < arguments.top_chains else f"u_channel_{(bit - arguments.top_chains) // arguments.channel_chains}"
    print(f"check-scan: scan_in[{bit}] to scan_out[{bit}] ({owner}): {len(flops)} flops, "
          f"{'inverting' if inversions % 2 else 'not inverting'}")
    chains.append((len(flops), inversions % 2))

# Every scan flop must sit on a chain
channels = sorted(name for name, (cell, _) in top.instances.items() if cell == "mfe_channel")
if channels != [f"u_channel_{index}" for index in range(4)]:
    fail(f"channel instances in mfe_top are {channels}")
scan_flops = [name for name, (cell, _) in top.instances.items() if cell.startswith("SDF")]
channel_flops = [name for name, (cell, _) in modules["mfe_channel"].instances.items() if cell.startswith("SDF")]
scan_flops += [f"{channel}.{name}" for channel in channels for name in channel_flops]
plain_flops = [name for module in modules.values() for name, (cell, _) in module.instances.items()
               if re.match(r"DFF|DHL|DLL", cell)]
if plain_flops:
    fail(f"{len(plain_flops)} flops have no scan twin, such as {plain_flops[0]}")
off_chain = [name for name in scan_flops if name not in seen]
if off_chain:
    fail(f"{len(off_chain)} scan flops are on no chain, such as {off_chain[0]}")
print(f"check-scan: {len(scan_flops)} scan flops, every one on a chain")

# Find the SRAM enables
macros = []
for path, module in (("dut", top), *((f"dut.{channel}", modules["mfe_channel"]) for channel in channels)):
    for name, (cell, _) in module.instances.items():
        if cell.startswith("fakeram"):
            macros.append((f"{path}.{escaped(name)}.ce_in", f"{path}.{name}"))
if not macros:
    fail("no SRAM macro found")
print(f"check-scan: {len(macros)} SRAM enables watched")

# Write the testbench
randomizer = random.Random(arguments.seed)
cycles = max(length for length, _ in chains) + arguments.extra
lines = ["`timescale 1ns/1ps", "", "module scan_bench;", ""]
for port in top.ports:
    width = top.widths.get(port)
    range_text = f"[{width[0]}:{width[1]}] " if width else ""
    if top.directions.get(port) == "input":
        lines.append(f"  logic {range_text}{port} = '0;")
    else:
        lines.append(f"  wire {range_text}{port};")
connections = ",\n".join(f"    .{port}({port})" for port in top.ports)
lines += ["", "  mfe_top dut (", connections, "  );", ""]
lines.append(f"  localparam int CHAINS = {chain_total};")
lines.append(f"  localparam int CYCLES = {cycles};")
lines.append(f"  localparam int MACROS = {len(macros)};")
lines.append("  int chain_length [CHAINS] = '{" + ", ".join(str(length) for length, _ in chains) + "};")
lines.append("  bit chain_inverts [CHAINS] = '{" + ", ".join(str(invert) for _, invert in chains) + "};")
patterns = []
for _ in chains:
    bits = "".join(str(randomizer.getrandbits(1)) for _ in range(cycles))
    patterns.append(f"{cycles}'b{bits}")
lines.append(f"  bit [CYCLES-1:0] pattern [CHAINS] = '{{{', '.join(patterns)}}};")
lines.append("  wire macro_enable [MACROS];")
lines.append("  string macro_name [MACROS] = '{" + ", ".join(f'"{name}"' for _, name in macros) + "};")
for index, (reference, _) in enumerate(macros):
    lines.append(f"  assign macro_enable[{index}] = {reference};")
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines))
    handle.write("\n\n  `include \"scan_sequence.svh\"\n\nendmodule\n")
print(f"check-scan: testbench {arguments.output}, {cycles} shift cycles")
