#!/usr/bin/env python3
"""Compare the port paths of a level under its constraints with the helper and under the hand-off constraints.

Each report holds lines "CORNER max|min input|output CLOCK SLACK STARTPOINT
ENDPOINT", one for the worst path to each endpoint. Both reports must hold
exactly the same paths with exactly the same slacks, at every corner named.
"""
import argparse
import collections
import os
import sys


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"no report {path}")
    paths = collections.Counter()
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[2] not in ("input", "output"):
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            float(fields[4])
            paths[tuple(fields)] += 1
    return paths


def worst(paths, corner, delay, direction, clock):
    slacks = [float(path[4]) for path in paths if path[:4] == (corner, delay, direction, clock)]
    return f"{min(slacks):.4f}" if slacks else "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--helper", required=True, help="report under the constraints that source the helper")
    parser.add_argument("--alone", required=True, help="report under the hand-off constraints")
    parser.add_argument("--corner", action="append", required=True)
    args = parser.parse_args()

    try:
        helper = read_report(args.helper)
        alone = read_report(args.alone)
    except ValueError as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    failed = 0
    for corner in args.corner:
        for name, paths in (("helper", helper), ("hand-off", alone)):
            if not any(path[0] == corner for path in paths):
                print(f"FAIL {args.name}: no {corner} paths in the {name} report")
                failed += 1

    # worst slack of each clock, as a table
    clocks = sorted({path[3] for path in helper} | {path[3] for path in alone})
    checks = (("max", "input", "input setup"), ("min", "input", "input hold"),
              ("max", "output", "output setup"), ("min", "output", "output hold"))
    print(f"{args.name}: worst port slack (ps)")
    print(f"  {'corner':<8} {'clock':<6} {'check':<13} {'helper':>10} {'hand-off':>10}")
    for corner in args.corner:
        for clock in clocks:
            for delay, direction, label in checks:
                first = worst(helper, corner, delay, direction, clock)
                second = worst(alone, corner, delay, direction, clock)
                mark = "" if first == second else "  FAIL"
                print(f"  {corner:<8} {clock:<6} {label:<13} {first:>10} {second:>10}{mark}")

    # every path, exactly
    missing = helper - alone
    extra = alone - helper
    for path in sorted(missing)[:10]:
        print(f"FAIL {args.name}: only with the helper: {' '.join(path)}")
    for path in sorted(extra)[:10]:
        print(f"FAIL {args.name}: only hand-off: {' '.join(path)}")
    total = sum(helper.values())
    if missing or extra:
        print(f"FAIL {args.name}: {sum(missing.values())} of {total} port paths differ")
        failed += 1
    if failed:
        return 1
    print(f"PASS {args.name}: all {total} port paths agree exactly at {', '.join(args.corner)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
