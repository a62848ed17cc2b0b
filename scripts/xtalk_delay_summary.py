#!/usr/bin/env python3
"""Crosstalk delay summary of one layout."""

import argparse
import csv
import json
import math
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = ["setup", "hold"]
WORST_ENDS = 10
WORST_NETS = 20


# Stop on a missing or broken result
def fail(message):
    print(f"FAIL xtalk-delay summary: {message}", flush=True)
    sys.exit(1)


# Read a tab-separated table with its header
def table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t", quoting=csv.QUOTE_NONE))


# Read a finite number
def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        fail(f"{where} is {text!r}, not a number")
    if not math.isfinite(value):
        fail(f"{where} is {value}")
    return value


# Format a time in ns, without a negative zero
def ns(value):
    return f"{0.0 if abs(value) < 5e-5 else value:.4f}"


# Name the level from the layout's DEF
def level_of(signoff):
    path = os.path.join(signoff, "layout", "final.def")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        for line in stream:
            match = re.match(r"DESIGN\s+(\S+)\s*;", line)
            if match:
                return match.group(1)
    fail(f"{path} names no design")


# Take the run time from the last progress line of a session
def seconds(log):
    if not os.path.isfile(log):
        return None
    times = re.findall(r"^xtalk-delay .*\((\d+(?:\.\d+)?) s\)$", open(log).read(), re.M)
    return float(times[-1]) if times else None


# Lay out a simple RST table
def rst_table(headers, rows):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return lines


# Split the ends of one check into joined and one-sided, and find the worst values
def summarize_check(rows, check, where):
    joined = []
    signoff_only = []
    aim_only = []
    signoff_values = []
    for row in rows:
        if row["check"] != check:
            continue
        if row["signoff_slack_ns"] == "-":
            aim_only.append(row["endpoint"])
            continue
        signoff_values.append(number(row["signoff_slack_ns"], f"{where} sign-off slack of {row['endpoint']}"))
        if row["slack_on_ns"] == "-" or row["slack_off_ns"] == "-":
            signoff_only.append(row["endpoint"])
        else:
            joined.append({
                "endpoint": row["endpoint"],
                "signoff": number(row["signoff_slack_ns"], f"{where} sign-off slack of {row['endpoint']}"),
                "loss": number(row["loss_ns"], f"{where} loss of {row['endpoint']}"),
                "less": number(row["slack_less_loss_ns"], f"{where} slack less loss of {row['endpoint']}"),
            })
    if not joined:
        fail(f"{where} has no end timed by both sign-off and the aim")
    worst = min(joined, key=lambda end: end["less"])
    return {
        "joined": sorted(joined, key=lambda end: end["less"]),
        "signoff_only": signoff_only,
        "aim_only": aim_only,
        "signoff_worst": min(signoff_values),
        "worst_loss": max(end["loss"] for end in joined),
        "worst_less": worst["less"],
        "worst_endpoint": worst["endpoint"],
    }


# Rank the traced nets by how far their stage moves against the check
def losing_nets(stages, check):
    nets = {}
    for stage in stages:
        if stage["check"] != check:
            continue
        change = number(stage["delay_on_ns"], "stage delay") - number(stage["delay_off_ns"], "stage delay")
        hurt = change if check == "setup" else -change
        entry = nets.setdefault(stage["net"], {"driver": stage["driver"], "hurt": hurt, "ends": set()})
        if hurt > entry["hurt"]:
            entry.update(driver=stage["driver"], hurt=hurt)
        entry["ends"].add(stage["endpoint"])
    return sorted(nets.items(), key=lambda item: -item[1]["hurt"])[:WORST_NETS]


# Split the loss of each traced path into launch clock, data path and capture clock
def loss_parts(paths, check):
    parts = {}
    for path in paths:
        if path["check"] != check:
            continue
        values = {key: number(path[key], f"{key} of the path to {path['endpoint']}") for key in
                  ["start_on_ns", "start_off_ns", "arrival_on_ns", "arrival_off_ns", "required_on_ns", "required_off_ns"]}
        launch = values["start_on_ns"] - values["start_off_ns"]
        data = (values["arrival_on_ns"] - values["arrival_off_ns"]) - launch
        capture = values["required_off_ns"] - values["required_on_ns"]
        if check == "hold":
            launch, data, capture = -launch, -data, -capture
        parts[path["endpoint"]] = (launch, data, capture)
    return parts


# Compare the slack with the crosstalk terms off against sign-off's
def baseline(rows, check):
    changes = sorted(number(row["slack_off_ns"], "slack") - number(row["signoff_slack_ns"], "slack")
                     for row in rows if row["check"] == check and "-" not in
                     (row["signoff_slack_ns"], row["slack_off_ns"]))
    return changes[len(changes) // 2], max(changes, key=abs)


# Find the latest arrival and the worst slew at the sinks of scan_en
def scan_settling(out):
    rows = table(os.path.join(out, "scan_en.tsv"))
    period_path = os.path.join(out, "scan_en.period")
    if not os.path.isfile(period_path):
        fail(f"{period_path} is missing")
    period = number(open(period_path).read().strip(), "clk_scan period")
    result = {"period": period, "sides": {}}
    for side in ["on", "off"]:
        sinks = [row for row in rows if row["crosstalk"] == side]
        if not sinks:
            fail(f"scan_en has no sink timed with the crosstalk terms {side}")
        for row in sinks:
            row["arrival"] = number(row["arrival_ns"], f"arrival at {row['sink']}")
            row["slew"] = number(row["slew_ns"], f"slew at {row['sink']}")
        kinds = {}
        for row in sinks:
            kind = row["kind"].split(" ")[0] if row["kind"].startswith("logic") else row["kind"]
            entry = kinds.setdefault(kind, {"count": 0, "latest": None})
            entry["count"] += 1
            if entry["latest"] is None or row["arrival"] > entry["latest"]["arrival"]:
                entry["latest"] = row
        result["sides"][side] = {
            "latest": max(sinks, key=lambda row: row["arrival"]),
            "slowest": max(sinks, key=lambda row: row["slew"]),
            "kinds": kinds,
            "count": len(sinks),
        }
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder of the sessions' results")
    parser.add_argument("--signoff", required=True, help="sign-off folder that the sessions read")
    parser.add_argument("--name", required=True)
    args = parser.parse_args()

    # Summarize each mode, corner and check
    level = level_of(args.signoff)
    rows = []
    sections = []
    unmatched = []
    times = []
    for mode in MODES:
        for corner in CORNERS:
            stem = os.path.join(args.out, f"{mode}_{corner}")
            if not os.path.isfile(f"{stem}.tsv"):
                fail(f"{mode}/{corner} has no session result {stem}.tsv")
            ends = table(f"{stem}.tsv")
            stages = table(f"{stem}.stages.tsv")
            paths = table(f"{stem}.paths.tsv")
            times.append((f"{mode}/{corner}", seconds(os.path.join(args.out, "logs", f"{mode}_{corner}.log"))))
            for check in CHECKS:
                where = f"{mode}/{corner}/{check}"
                summary = summarize_check(ends, check, where)
                print(f"xtalk-delay summary: {where}: {len(summary['joined'])} ends, worst loss "
                      f"{summary['worst_loss']:.4f} ns, worst slack less loss {summary['worst_less']:.4f} ns", flush=True)
                rows.append({
                    "mode": mode,
                    "corner": corner,
                    "check": check,
                    "endpoints": len(summary["joined"]),
                    "signoff_worst_ns": round(summary["signoff_worst"], 6),
                    "worst_loss_ns": round(summary["worst_loss"], 6),
                    "worst_slack_less_loss_ns": round(summary["worst_less"], 6),
                    "worst_endpoint": summary["worst_endpoint"],
                    "below_zero": [{"endpoint": end["endpoint"], "slack_less_loss_ns": round(end["less"], 6)}
                                   for end in summary["joined"] if end["less"] < 0.0],
                })
                unmatched.append((where, summary["signoff_only"], summary["aim_only"], *baseline(ends, check)))
                sections.append((where, summary, losing_nets(stages, check), loss_parts(paths, check)))
    scan = scan_settling(args.out)
    times.append(("scan_en shift/SS", seconds(os.path.join(args.out, "logs", "scan_en.log"))))

    # Write the worst values
    with open(os.path.join(args.out, "delay_summary.json"), "w") as stream:
        json.dump({"level": level, "name": args.name, "rows": rows}, stream, indent=2)
        stream.write("\n")

    # Write the summary for readers
    title = f"Crosstalk delay loss of {args.name}"
    lines = [title, "=" * len(title), "",
             f"This summary covers the {level} layout of the sign-off folder {os.path.abspath(args.signoff)}. "
             "Each mode and corner was timed at the router's sign-off aim with its fitted terms off, once with the "
             "crosstalk terms on and once with them off. The loss at an end is its slack with the terms off less "
             "its slack with them on, so a positive loss is time that coupling takes. The loss is subtracted from "
             "sign-off's own slack at the same end.", "",
             "Worst values", "------------", ""]
    lines += rst_table(["Mode", "Corner", "Check", "Ends", "Sign-off (ns)", "Loss (ns)", "Less loss (ns)", "Worst end"],
                       [[row["mode"], row["corner"], row["check"], row["endpoints"], ns(row['signoff_worst_ns']),
                         ns(row['worst_loss_ns']), ns(row['worst_slack_less_loss_ns']), row["worst_endpoint"]]
                        for row in rows])
    lines += ["", "Ends and baseline", "-----------------", "",
              "Ends that only sign-off or only the aim times are left out of the worst values above. The baseline "
              "columns compare the aim's slack with the crosstalk terms off against sign-off's at the same end, "
              "as the median and the largest difference.", ""]
    lines += rst_table(["Mode/corner/check", "Sign-off only", "Aim only", "First of them", "Median (ns)",
                        "Largest (ns)"],
                       [[where, len(signoff_only), len(aim_only), (signoff_only + aim_only + ["-"])[0],
                         ns(median), ns(largest)]
                        for where, signoff_only, aim_only, median, largest in unmatched])

    lines += ["", "scan_en settling", "----------------", "",
              "scan_en was freed of its case analysis in the shift constraints at the slow corner and given an "
              "input delay of 0 on clk_scan. The latest arrival at its sinks is the settling estimate, against "
              f"the clk_scan period of {scan['period']:.3f} ns.", ""]
    scan_rows = []
    for side in ["on", "off"]:
        figures = scan["sides"][side]
        scan_rows.append([side, figures["count"], ns(figures['latest']['arrival']), figures["latest"]["sink"],
                          ns(figures['slowest']['slew']),
                          f"{100.0 * figures['latest']['arrival'] / scan['period']:.1f}"])
    lines += rst_table(["Crosstalk", "Sinks", "Latest (ns)", "Latest sink", "Worst slew (ns)", "Of period (%)"],
                       scan_rows)
    lines += [""]
    lines += rst_table(["Sink kind", "Sinks", "Latest on (ns)", "Latest off (ns)", "Slew on (ns)"],
                       [[kind, entry["count"], ns(entry['latest']['arrival']),
                         ns(scan['sides']['off']['kinds'][kind]['latest']['arrival']),
                         ns(entry['latest']['slew'])]
                        for kind, entry in sorted(scan["sides"]["on"]["kinds"].items())])

    lines += ["", "Worst ends and losing nets", "--------------------------", "",
              "Each mode, corner and check lists its ten worst ends by slack less loss. The nets are those of the "
              "traced paths (the worst ends by slack less loss and by loss), ranked by how much their stage, "
              "from the driver's input to the next input, moves against the check with the crosstalk terms on. "
              "For hold that is the delay that the stage loses. The loss of each traced path is split into the "
              "launch clock with the clock-to-output delay, the data path and the capture clock.", ""]
    for where, summary, nets, parts in sections:
        lines += [where, "~" * len(where), ""]
        ends = []
        for end in summary["joined"][:WORST_ENDS]:
            split = [ns(part) for part in parts[end["endpoint"]]] if end["endpoint"] in parts else ["-"] * 3
            ends.append([end["endpoint"], ns(end['signoff']), ns(end['loss']), ns(end['less']), *split])
        lines += rst_table(["End", "Sign-off (ns)", "Loss (ns)", "Less loss (ns)", "Launch (ns)", "Data (ns)",
                            "Capture (ns)"], ends)
        lines += [""]
        if nets:
            lines += rst_table(["Net", "Driver", "Stage change (ns)", "Traced ends"],
                               [[net, entry["driver"], ns(entry['hurt']), len(entry["ends"])]
                                for net, entry in nets])
        else:
            lines += ["No stage was traced."]
        lines += [""]

    lines += ["Run times", "---------", ""]
    lines += rst_table(["Session", "Seconds"],
                       [[session, "-" if value is None else f"{value:.1f}"] for session, value in times])
    with open(os.path.join(args.out, "delay_summary.rst"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"xtalk-delay summary: wrote {os.path.join(args.out, 'delay_summary.json')} and delay_summary.rst")


if __name__ == "__main__":
    main()
