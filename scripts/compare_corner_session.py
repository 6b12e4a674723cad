#!/usr/bin/env python3
"""Port paths of a session of one corner against the same corner of the stand-alone constraints' report.

Both reports hold lines "CORNER max|min input|output CLOCK SLACK STARTPOINT
ENDPOINT" as flow/common/handoff_sdc.tcl writes them. Every path of the corner
must be found in both. The slack differences are given by clock and check,
and the largest of each clock with its port (the first in name order on a tie).
"""
import argparse
import os
import sys


def read_paths(path, corner):
    if not os.path.isfile(path):
        raise ValueError(f"no report {path}")
    paths = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[2] not in ("input", "output"):
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise ValueError(f"{path}: slack not understood: {line.strip()}")
            if fields[0] != corner:
                continue
            key = tuple(fields[:4] + fields[5:])
            if key in paths:
                raise ValueError(f"{path}: path given twice: {line.strip()}")
            paths[key] = slack
    if not paths:
        raise ValueError(f"{path}: no {corner} paths")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--alone", required=True, help="report under the stand-alone constraints")
    parser.add_argument("--session", required=True, help="report of the session of one corner")
    parser.add_argument("--corner", required=True)
    args = parser.parse_args()

    try:
        alone = read_paths(args.alone, args.corner)
        session = read_paths(args.session, args.corner)
    except ValueError as error:
        print(f"FAIL {args.name}: {error}")
        return 1

    # the same paths in both
    unmatched = sorted(set(alone) ^ set(session))
    for key in unmatched[:10]:
        side = "stand-alone" if key in alone else "session"
        print(f"FAIL {args.name}: only in the {side} report: {' '.join(key)}")
    if unmatched:
        print(f"FAIL {args.name}: {len(unmatched)} paths are not in both reports")
        return 1

    # worst slack and spread of the differences, by check
    checks = (("max", "input", "input setup"), ("min", "input", "input hold"),
              ("max", "output", "output setup"), ("min", "output", "output hold"))
    clocks = sorted({key[3] for key in alone})
    differences = {key: round(session[key] - alone[key], 4) for key in alone}
    print(f"{args.name}, {args.corner} corner: {len(alone)} port paths, slack in ps")
    print(f"  {'clock':<6} {'check':<13} {'paths':>6} {'stand-alone':>12} {'session':>10}  difference")
    for clock in clocks:
        for delay, direction, label in checks:
            keys = [key for key in alone if key[1:4] == (delay, direction, clock)]
            if keys:
                first = min(alone[key] for key in keys)
                second = min(session[key] for key in keys)
                low = min(differences[key] for key in keys)
                high = max(differences[key] for key in keys)
                print(f"  {clock:<6} {label:<13} {len(keys):>6} {first:>12.4f} {second:>10.4f}  {low:+.4f} to {high:+.4f}")

    # largest difference of each clock, at its port
    print(f"  {'clock':<6} {'paths':>6} {'differ':>6} {'largest':>10}  port, check")
    for clock in clocks:
        keys = sorted(key for key in alone if key[3] == clock)
        largest = max(keys, key=lambda key: abs(differences[key]))
        differ = sum(1 for key in keys if differences[key])
        port = largest[4] if largest[2] == "input" else largest[5]
        check = "setup" if largest[1] == "max" else "hold"
        where = f"{port}, {largest[2]} {check}" if differ else "none"
        print(f"  {clock:<6} {len(keys):>6} {differ:>6} {differences[largest]:>+10.4f}  {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
