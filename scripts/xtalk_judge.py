#!/usr/bin/env python3
"""Crosstalk judgement of one release."""

import argparse
import json
import math
import os
import re
import sys

QUIET_GROUPS = ["reset", "scan_en", "scan_mode", "align", "tick_enables", "sram_enables", "clock_gate_enables"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]
ROW_NUMBERS = ["signoff_worst_ns", "worst_loss_ns", "worst_slack_less_loss_ns"]


class Verdict:
    def __init__(self):
        self.failures = []
        self.findings = {}

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}", flush=True)

    # A miss of a bar, which the list of known misses may hold open; value is a delay end's
    # slack less loss, which its listed floor bounds
    def miss(self, key, message, value=None):
        self.findings[key] = (message, value)


# A listed delay miss names one end and the floor of its slack less loss:
# delay:MODE/CORNER/CHECK@ENDPOINT>=FLOOR_NS
DELAY_MISS = re.compile(r"^(delay:[a-z]+/[A-Z]+/[a-z]+@\S+)>=(-?\d+(?:\.\d+)?)$")


def read_misses(path, name, verdict):
    listed = {}
    if not os.path.isfile(path):
        verdict.fail(f"list of misses {path} is missing")
        return listed
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3 or not fields[1].startswith(("delay:", "glitch:")):
                verdict.fail(f"line {number} of {path} is not NAME delay:ROW@END>=FLOOR|glitch:GROUP REASON")
                continue
            key, floor = fields[1], None
            if key.startswith("delay:"):
                match = DELAY_MISS.match(key)
                if not match:
                    verdict.fail(f"line {number} of {path} lists a delay miss without ROW@END>=FLOOR")
                    continue
                key, floor = match.group(1), float(match.group(2))
            if fields[0] == name:
                listed[key] = (fields[2], floor)
    return listed


def load(path, verdict):
    if not os.path.isfile(path):
        verdict.fail(f"{path} is missing")
        return None
    try:
        with open(path) as stream:
            data = json.load(stream)
    except (OSError, ValueError) as error:
        verdict.fail(f"{path} is not readable JSON: {error}")
        return None
    if not isinstance(data, dict):
        verdict.fail(f"{path} holds no JSON object")
        return None
    return data


def number(value, where, verdict, integer=False):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or (integer and not isinstance(value, int)):
        verdict.fail(f"{where} is {value!r}, not a {'count' if integer else 'number'}")
        return None
    if not math.isfinite(value):
        verdict.fail(f"{where} is {value}, not a finite number")
        return None
    return value


def judge_delay(delay, verdict):
    rows = delay.get("rows")
    if not isinstance(rows, list):
        verdict.fail("delay summary has no rows list")
        return []
    seen = {}
    table = []
    for position, row in enumerate(rows):
        if not isinstance(row, dict):
            verdict.fail(f"delay row {position} is not an object")
            continue
        key = (row.get("mode"), row.get("corner"), row.get("check"))
        if key[0] not in MODES or key[1] not in CORNERS or key[2] not in CHECKS:
            verdict.fail(f"delay row {position} has mode/corner/check {'/'.join(map(str, key))}")
            continue
        if key in seen:
            verdict.fail(f"delay row {'/'.join(key)} is given twice")
            continue
        where = f"delay row {'/'.join(key)}"
        values = {field: number(row.get(field), f"{where} {field}", verdict) for field in ROW_NUMBERS}
        endpoints = number(row.get("endpoints"), f"{where} endpoints", verdict, integer=True)
        seen[key] = True
        if None in values.values() or endpoints is None:
            continue
        margin = values["worst_slack_less_loss_ns"]
        ends = row.get("below_zero")
        if not isinstance(ends, list):
            verdict.fail(f"{where} has no list of ends below 0")
        else:
            least = None
            for end in ends:
                name = end.get("endpoint") if isinstance(end, dict) else None
                less = number(end.get("slack_less_loss_ns") if isinstance(end, dict) else None,
                              f"{where} end {name}", verdict)
                if not isinstance(name, str) or not name or less is None:
                    verdict.fail(f"{where} lists an end below 0 without a name or a number")
                    continue
                if less >= 0.0:
                    verdict.fail(f"{where} lists {name} below 0 at {less:.4f} ns")
                    continue
                least = less if least is None else min(least, less)
                verdict.miss(f"delay:{'/'.join(key)}@{name}",
                             f"{where}: slack less crosstalk loss is {less:.4f} ns at {name}", less)
            if margin < 0.0 and (least is None or abs(least - margin) > 5e-7):
                verdict.fail(f"{where}: the worst slack less loss {margin:.4f} ns is not among its ends below 0")
            if margin >= 0.0 and least is not None:
                verdict.fail(f"{where}: ends below 0 are listed, but the worst slack less loss is {margin:.4f} ns")
        table.append([*key, endpoints, *(f"{values[field]:.4f}" for field in ROW_NUMBERS), row.get("worst_endpoint", "")])
    for key in [(mode, corner, check) for mode in MODES for corner in CORNERS for check in CHECKS]:
        if key not in seen:
            verdict.fail(f"delay row {'/'.join(key)} is missing")
    return table


def judge_glitch(glitch, verdict):
    bound = number(glitch.get("bound"), "glitch bound", verdict)
    number(glitch.get("aggressor_ps"), "glitch aggressor_ps", verdict)
    if bound is not None and bound <= 0.0:
        verdict.fail(f"glitch bound {bound} is not positive")
        bound = None
    groups = glitch.get("groups")
    if not isinstance(groups, dict):
        verdict.fail("glitch summary has no groups object")
        return []
    table = []
    for group in QUIET_GROUPS:
        figures = groups.get(group)
        if not isinstance(figures, dict):
            verdict.fail(f"glitch group {group} is missing")
            continue
        nets = number(figures.get("nets"), f"glitch group {group} nets", verdict, integer=True)
        worst = number(figures.get("worst"), f"glitch group {group} worst", verdict)
        over = number(figures.get("over"), f"glitch group {group} over", verdict, integer=True)
        if nets is not None and nets < 1:
            verdict.fail(f"glitch group {group} has no net")
        if over:
            verdict.miss(f"glitch:{group}", f"glitch group {group}: {over} nets over the bound, worst {worst} on {figures.get('worst_net')}")
        elif worst is not None and bound is not None and worst > bound:
            verdict.fail(f"glitch group {group}: worst {worst} on {figures.get('worst_net')} is over the bound {bound} with no net over")
        table.append([group, nets, worst, figures.get("worst_net", ""), over])
    listed = glitch.get("over")
    if not isinstance(listed, list):
        verdict.fail("glitch summary has no over list")
    elif listed and not any(isinstance(row[4], int) and row[4] > 0 for row in table):
        verdict.fail(f"{len(listed)} quiet nets over the bound, but no group counts one")
    return table


def show(headers, rows):
    cells = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    for row in cells:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with glitch_summary.json and delay_summary.json")
    parser.add_argument("--misses", help="list of known misses, held open rather than failed")
    args = parser.parse_args()
    verdict = Verdict()

    # Read both summaries
    glitch = load(os.path.join(args.folder, "glitch_summary.json"), verdict)
    delay = load(os.path.join(args.folder, "delay_summary.json"), verdict)
    if glitch and delay:
        for field in ("level", "name"):
            if glitch.get(field) != delay.get(field):
                verdict.fail(f"the summaries differ in {field}: {glitch.get(field)} and {delay.get(field)}")

    # Judge delay and glitch
    if delay is not None:
        rows = judge_delay(delay, verdict)
        print(f"xtalk-judge {delay.get('name', '?')}: delay with crosstalk loss")
        show(["Mode", "Corner", "Check", "Endpoints", "Sign-off ns", "Loss ns", "Less loss ns", "Endpoint"], rows)
    if glitch is not None:
        rows = judge_glitch(glitch, verdict)
        print(f"xtalk-judge {glitch.get('name', '?')}: glitch of the quiet nets, bound {glitch.get('bound')} of VDD")
        show(["Group", "Nets", "Worst", "Worst net", "Over"], rows)

    # Hold the listed misses open, and fail the others and any stale entry
    name = (delay or glitch or {}).get("name", "?")
    listed = read_misses(args.misses, name, verdict) if args.misses else {}
    for key, (message, value) in verdict.findings.items():
        if key not in listed:
            verdict.fail(message)
            continue
        reason, floor = listed[key]
        if floor is not None and value < floor:
            verdict.fail(f"{message}, below its listed floor of {floor:.4f} ns")
        else:
            print(f"OPEN {message} (listed: {reason})")
    for key in listed:
        if key not in verdict.findings:
            verdict.fail(f"listed miss {key} of {name} no longer occurs; take it off {args.misses}")

    if verdict.failures:
        print(f"XTALK FAIL ({len(verdict.failures)} findings)")
        sys.exit(1)
    if verdict.findings:
        print(f"XTALK OPEN ({len(verdict.findings)} listed misses)")
        return
    print("XTALK PASS")


if __name__ == "__main__":
    main()
