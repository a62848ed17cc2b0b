#!/usr/bin/env python3
# Hold class tables

import argparse
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--endpoints", help="hold_endpoints.tsv of the stage before hold repair")
parser.add_argument("--buffers", help="hold_buffers.tsv of the routed stage")
parser.add_argument("--defs", nargs="*", default=[], help="DEF of each stage in flow order, to date each buffer")
parser.add_argument("--corner", default="fast")
parser.add_argument("--margin", type=float, default=4.0)
arguments = parser.parse_args()


def fail(message):
    print(f"hold-table: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_rows(path, columns):
    try:
        with open(path) as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    return rows


def table(title, header, rows):
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")
    print()


def stage_of(defs):
    first = {}
    for path in defs:
        stage = re.sub(r"\.def$", "", path.split("/")[-1])
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        start = text.find("\nCOMPONENTS")
        end = text.find("END COMPONENTS")
        if start < 0 or end < 0:
            fail(f"{path} has no COMPONENTS section")
        for name in re.findall(r"\n\s*- (hold\d+) ", text[start:end]):
            first.setdefault(name, stage)
    return first


def pair(launch, capture):
    return f"{launch} to {capture}"


if arguments.endpoints:
    rows = read_rows(arguments.endpoints, ["mode", "corner", "kind", "launch", "capture", "slack_ps"])
    classes = collections.defaultdict(list)
    for row in rows:
        if row["corner"] != arguments.corner:
            continue
        classes[(row["mode"], row["kind"], pair(row["launch"], row["capture"]))].append(float(row["slack_ps"]))
    if not classes:
        fail(f"no endpoint at the {arguments.corner} corner")
    lines = []
    for key, slacks in sorted(classes.items(), key=lambda item: -len(item[1])):
        slacks.sort()
        below = sum(slack < 0 for slack in slacks)
        lines.append(list(key) + [str(len(slacks)), str(below), f"{slacks[0]:.1f}", f"{slacks[len(slacks) // 2]:.1f}"])
    print(f"Endpoints under {arguments.margin:g} ps of hold slack before repair, {arguments.corner} corner:", file=sys.stderr)
    table("Hold endpoints before repair", ["Mode", "Kind", "Clocks", "Endpoints", "Under 0 ps",
                                            "Worst (ps)", "Median (ps)"], lines)

if arguments.buffers:
    rows = read_rows(arguments.buffers, ["buffer", "kind", "launch", "capture", "sink"])
    first = stage_of(arguments.defs) if arguments.defs else {}
    counts = collections.Counter()
    sinks = collections.defaultdict(set)
    for row in rows:
        key = (first.get(row["buffer"], "final") if first else "all", row["kind"], pair(row["launch"], row["capture"]))
        counts[key] += 1
        sinks[key].add(row["sink"])
    lines = [list(key) + [str(count), str(len(sinks[key]))]
             for key, count in sorted(counts.items(), key=lambda item: -item[1])]
    print(f"{sum(counts.values())} hold buffers", file=sys.stderr)
    table("Hold buffers by the stage that added them", ["Stage", "Kind", "Clocks", "Buffers", "Endpoints"], lines)
