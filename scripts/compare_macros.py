#!/usr/bin/env python3
# Macro places of two layouts

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_macros(path, masters):
    """Return the die area and the place of every instance of the named masters"""
    die = None
    macros = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("DIEAREA"):
                die = line.split(";")[0].split("DIEAREA")[1].split()
                continue
            match = COMPONENT.match(line)
            if match and any(re.fullmatch(pattern, match.group(2)) for pattern in masters):
                macros[match.group(1)] = (match.group(2),) + match.groups()[2:]
    if die is None:
        raise SystemExit(f"compare-macros: FAIL, no DIEAREA in {path}")
    return " ".join(die), macros


def main():
    parser = argparse.ArgumentParser(description="Compare the die and the macro places of two DEFs")
    parser.add_argument("--start", required=True, help="DEF whose places must be kept")
    parser.add_argument("--final", required=True, help="DEF to judge")
    parser.add_argument("--masters", nargs="+", required=True, help="macro master names, as regular expressions")
    arguments = parser.parse_args()

    print(f"compare-macros: {arguments.final} against {arguments.start}")
    start_die, start = read_macros(arguments.start, arguments.masters)
    final_die, final = read_macros(arguments.final, arguments.masters)
    faults = 0

    # Compare the die
    if start_die != final_die:
        print(f"FAIL die area {final_die}, was {start_die}")
        faults += 1

    # Compare every macro's master, status, place and orientation
    if not start:
        print("FAIL no macro of the named masters in the start DEF")
        faults += 1
    for name in sorted(set(start) | set(final)):
        if name not in final:
            print(f"FAIL macro {name} missing")
            faults += 1
        elif name not in start:
            print(f"FAIL macro {name} added")
            faults += 1
        elif start[name] != final[name]:
            print(f"FAIL macro {name} at {' '.join(final[name])}, was {' '.join(start[name])}")
            faults += 1
    if faults:
        print(f"compare-macros: FAIL, {faults} differences")
        return 1
    print(f"compare-macros: PASS, die {final_die} and {len(final)} macros in the same places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
