#!/usr/bin/env python3
"""Top timing by the channel's views against flat timing."""

import argparse
import re
import sys

CORNERS = ["slow", "typical", "fast"]
ALL = re.compile(r"^handoff-timing mfe_top (\w+)/(\w+): setup WNS (\S+) ps, hold WNS (\S+) ps$")
EDGES = re.compile(r"^handoff-timing mfe_top (\w+)/(\w+): across the channel edges and in the top, "
                   r"setup WNS (\S+) ps, hold WNS (\S+) ps$")
PATH = re.compile(r"^handoff-timing mfe_top (\w+)/(\w+): (setup|hold) path \S+ to \S+, typical-only views passed: (.*)$")
CHECK_FLAT = re.compile(r"^flat (\w+)/(\w+): setup WNS (\S+) ps TNS \S+ ps, hold WNS (\S+) ps TNS \S+ ps$")


def read_logs(paths, patterns):
    """Return {pattern index: {(mode, corner): {setup, hold}}} and {(mode, corner, kind): estimate}."""
    figures = {index: {} for index in range(len(patterns))}
    estimates = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            sys.exit(f"handoff-compare: CANNOT RUN: no log {path} ({error})")
        for line in lines:
            for index, pattern in enumerate(patterns):
                match = pattern.match(line)
                if match:
                    mode, corner, setup, hold = match.groups()
                    figures[index][(mode, corner)] = {"setup": float(setup), "hold": float(hold)}
            match = PATH.match(line)
            if match:
                mode, corner, kind, views = match.groups()
                estimates[(mode, corner, kind)] = views != "none"
        for index, pattern in enumerate(patterns):
            if not any(pattern.match(line) for line in lines):
                sys.exit(f"handoff-compare: CANNOT RUN: {path} gives no result for {pattern.pattern}")
    return figures, estimates


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def show(header, rows):
    print("  ".join(f"{word:>16}" for word in header))
    for row in rows:
        print("  ".join(f"{word:>16}" for word in row))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", nargs="+", required=True, help="logs of the top timed by the channel's views")
    parser.add_argument("--flat", nargs="+", required=True, help="logs of the top timed flat with the same files")
    parser.add_argument("--check-flat", nargs="+", required=True, help="logs of make check-flat on the same layout")
    parser.add_argument("--output", required=True, help="reStructuredText tables")
    args = parser.parse_args()

    figures, views_estimates = read_logs(args.views, [ALL])
    views = figures[0]
    figures, flat_estimates = read_logs(args.flat, [ALL, EDGES])
    flat_all, flat_edges = figures[0], figures[1]
    check_flat = read_logs(args.check_flat, [CHECK_FLAT])[0][0]
    keys = sorted(views, key=lambda key: (key[0], CORNERS.index(key[1])))

    # Mark a slack whose worst path passes a memory that has a typical view only
    def value(figures, estimates, key, kind):
        if key not in figures:
            return "not run"
        text = f"{figures[key][kind]:.1f}"
        return text + " (est.)" if estimates.get(key + (kind,)) else text

    # Views against flat timing of the same paths
    compared = []
    for key in keys:
        if key not in flat_edges:
            sys.exit(f"handoff-compare: CANNOT RUN: no flat result for {'/'.join(key)}")
        row = list(key)
        for kind in ("setup", "hold"):
            difference = views[key][kind] - flat_edges[key][kind]
            row += [value(views, views_estimates, key, kind), value(flat_edges, flat_estimates, key, kind),
                    f"{difference:+.1f}"]
        compared.append(row)
    compared_header = ["Mode", "Corner", "Setup, views", "Setup, flat", "Difference",
                       "Hold, views", "Hold, flat", "Difference"]

    # Flat timing of every path, here and in make check-flat
    # Only the worst path of the edge figures is named, so these carry no estimate mark.
    whole = []
    for key in keys:
        row = list(key)
        for kind in ("setup", "hold"):
            row += [f"{flat_all[key][kind]:.1f}",
                    f"{check_flat[key][kind]:.1f}" if key in check_flat else "not run"]
        whole.append(row)
    whole_header = ["Mode", "Corner", "Setup, flat", "Setup, check-flat", "Hold, flat", "Hold, check-flat"]

    lines = table(compared_header, compared) + [""] + table(whole_header, whole)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    print("handoff-compare: worst slack of mfe_top in ps; flat counts the top's paths and those across a channel's edge")
    show(compared_header, compared)
    print("handoff-compare: worst slack of every path, flat here and in make check-flat")
    show(whole_header, whole)
    print(f"handoff-compare: wrote {args.output}")


if __name__ == "__main__":
    main()
