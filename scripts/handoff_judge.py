#!/usr/bin/env python3
"""Hand-off timing against sign-off's slack report."""

import argparse
import hashlib
import json
import re
import sys

WARNINGS_SHOWN = 20
CORNER_TAGS = {"slow": "SS", "typical": "TT", "fast": "FF"}
RESULT = re.compile(r"^handoff-timing (\S+) (\w+)/(\w+): setup WNS (\S+) ps, hold WNS (\S+) ps$")
MESSAGE = re.compile(r"^\s*(\[?(?:WARNING|ERROR)\b|(?:Warning|Error)\b)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def give_up(level, reason):
    print(f"handoff-check {level}: CANNOT RUN: {reason}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="report.json of sign-off's slack run")
    parser.add_argument("--layout", action="append", default=[],
                        help="a file that sign-off must have read, such as the routed DEF")
    parser.add_argument("--kit", required=True, help="folder of the kit's Liberty, whose own warnings are left out")
    parser.add_argument("--tolerance", type=float, default=1.0, help="largest difference in ps")
    parser.add_argument("logs", nargs="+", help="logs of scripts/handoff_timing.tcl")
    args = parser.parse_args()
    level = args.level

    # Read sign-off's figures and check that they belong to this layout
    try:
        with open(args.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        give_up(level, f"no sign-off slack report ({error})")
    figures = report.get("figures", {})
    read_by_signoff = set(report.get("inputs", {}).values())
    for path in args.layout:
        try:
            if sha256(path) not in read_by_signoff:
                give_up(level, f"sign-off's report {args.report} is for another {path}")
        except OSError as error:
            give_up(level, f"can't read {path} ({error})")

    # Read each session's figures and messages
    failures = []
    rows = []
    warnings = []
    for log in args.logs:
        try:
            with open(log) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            failures.append(f"no log {log} ({error})")
            continue
        results = [RESULT.match(line) for line in lines]
        results = [match for match in results if match and match.group(1) == level]
        for line in lines:
            if "CANNOT RUN" in line:
                failures.append(line.strip())
            if MESSAGE.match(line) and args.kit not in line:
                warnings.append(f"{log}: {line.strip()}")
        if len(results) != 1:
            failures.append(f"{log} gives no timing result")
            continue
        _, mode, corner, setup, hold = results[0].groups()
        tag = CORNER_TAGS.get(corner)
        row = [f"{mode}/{corner}"]
        for kind, value in (("setup", setup), ("hold", hold)):
            key = f"{kind}_slack_{mode}_{tag}_ns"
            if key not in figures:
                failures.append(f"sign-off's report has no {key}")
                row += [value, "none", "none"]
                continue
            signoff = figures[key] * 1000.0
            difference = float(value) - signoff
            row += [f"{float(value):.3f}", f"{signoff:.3f}", f"{difference:+.3f}"]
            if abs(difference) > args.tolerance:
                failures.append(f"{mode}/{corner} {kind} WNS {float(value):.3f} ps against sign-off's {signoff:.3f} ps")
        rows.append(row)

    # Print the table
    print(f"handoff-check {level}: hand-off files against {args.report}, tolerance {args.tolerance} ps")
    header = ["mode/corner", "setup", "sign-off", "difference", "hold", "sign-off", "difference"]
    print("  ".join(f"{word:>12}" for word in header))
    for row in rows:
        print("  ".join(f"{word:>12}" for word in row))
    for warning in warnings[:WARNINGS_SHOWN]:
        print(f"handoff-check {level}: warning: {warning}")
    if len(warnings) > WARNINGS_SHOWN:
        print(f"handoff-check {level}: and {len(warnings) - WARNINGS_SHOWN} more warnings")
    if warnings:
        noun = "warning" if len(warnings) == 1 else "warnings"
        failures.append(f"{len(warnings)} {noun} outside the kit's Liberty")
    for failure in failures:
        print(f"handoff-check {level}: {failure}")

    if failures:
        print(f"handoff-check {level}: FAIL ({len(failures)} findings)")
        sys.exit(1)
    print(f"handoff-check {level}: PASS, {2 * len(rows)} figures within {args.tolerance} ps and no warning")


if __name__ == "__main__":
    main()
