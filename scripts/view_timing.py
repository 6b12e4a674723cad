#!/usr/bin/env python3
"""Compare the top's port timing read from its timing views with that of the routed netlists.

Each report holds lines "PORT KIND PICOSECONDS". Both reports of a corner must
hold the same figures, and each pair may differ by at most the tolerance.
A missing report, a line not understood or a figure on one side only fails.
"""
import argparse
import os
import re
import sys

KINDS = ("setup", "hold", "latest", "earliest")


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"no report {path}")
    figures = {}
    with open(path) as source:
        for line in source:
            match = re.fullmatch(r"(\w+) (\w+) (-?\d+\.\d+)\n?", line)
            if not match or match.group(2) not in KINDS:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            key = (match.group(1), match.group(2))
            if key in figures:
                raise ValueError(f"{path}: {' '.join(key)} given twice")
            figures[key] = float(match.group(3))
    if not figures:
        raise ValueError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True)
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--view", action="append", required=True)
    parser.add_argument("--flat", action="append", required=True)
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()
    if not len(args.corner) == len(args.view) == len(args.flat):
        sys.exit("FAIL: give one --view and one --flat for every --corner")

    failed = 0
    for corner, view_path, flat_path in zip(args.corner, args.view, args.flat):
        print(f"revision {args.revision}, {corner} corner")
        try:
            view = read_report(view_path)
            flat = read_report(flat_path)
        except ValueError as error:
            print(f"FAIL {corner}: {error}")
            failed += 1
            continue
        for key in sorted(set(view) ^ set(flat)):
            print(f"FAIL {corner}: {' '.join(key)} only in the {'view' if key in view else 'flat'} report")
            failed += 1
        print(f"  {'figure':<22} {'view ps':>9} {'flat ps':>9} {'difference':>11}")
        for key in [key for key in view if key in flat]:
            difference = view[key] - flat[key]
            mark = ""
            if abs(difference) > args.tolerance:
                mark = f"  FAIL over {args.tolerance:g} ps"
                failed += 1
            print(f"  {' '.join(key):<22} {view[key]:9.1f} {flat[key]:9.1f} {difference:11.1f}{mark}")
    if failed:
        print(f"FAIL revision {args.revision}: {failed} figures missing or apart")
        return 1
    print(f"PASS revision {args.revision}: every figure within {args.tolerance:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
