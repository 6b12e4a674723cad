#!/usr/bin/env python3
"""Time the whole chip flat, one corner a session: setup at the slow corner, hold at the fast one.

Exit 0 only when both corners ran and neither has a negative slack on the clock.
Missing parasitics, a missing or unread report and a time-out are failures.
"""
import argparse
import os
import re
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
FIELDS = {"corner": str, "check": str, "clock": str, "period_ps": float, "parasitics": int, "unannotated": int,
          "partial": int, "endpoints": int, "wns_ps": float, "tns_ps": float, "failing": int, "worst_endpoint": str}


def read_report(path):
    if not os.path.isfile(path):
        raise ValueError(f"no report {path}")
    figures = {}
    with open(path) as source:
        for line in source:
            match = re.fullmatch(r"(\w+) (\S+)\n?", line)
            if not match or match.group(1) not in FIELDS:
                raise ValueError(f"{path}: line not understood: {line.strip()}")
            figures[match.group(1)] = FIELDS[match.group(1)](match.group(2))
    missing = sorted(set(FIELDS) - set(figures))
    if missing:
        raise ValueError(f"{path}: no {' '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--exe", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--block", action="append", default=[], help="instance of a hardened block")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps that the constraints must set")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=FILE")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=FILE for the top, CORNER:INSTANCE=FILE")
    parser.add_argument("--no-parasitics", action="store_true", help="placed netlists only, wires untimed")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    libs = {}
    for item in args.lib:
        corner, path = item.split("=", 1)
        libs.setdefault(corner, []).append(os.path.abspath(path))
    spefs = {}
    for item in args.spef:
        key, path = item.split("=", 1)
        corner, _, instance = key.partition(":")
        spefs[(corner, instance or "-")] = os.path.abspath(path)

    failed = 0
    for corner, check in (("slow", "setup"), ("fast", "hold")):
        if corner not in libs:
            print(f"FAIL {corner}: no Liberty files given")
            failed += 1
            continue
        pairs = []
        for instance in ["-"] + args.block:
            path = spefs.get((corner, instance))
            if args.no_parasitics:
                path = "none"
            elif path is None or not os.path.isfile(path):
                print(f"FAIL {corner}: no parasitics for {'the top' if instance == '-' else instance}"
                      + (f" ({path})" if path else ""))
                failed += 1
                pairs = None
                break
            pairs += [instance, path]
        if pairs is None:
            continue

        report = os.path.join(args.work, f"{corner}.rpt")
        log = os.path.join(args.work, f"{corner}.log")
        if os.path.exists(report):
            os.remove(report)
        environment = dict(os.environ, FLAT_CORNER=corner, FLAT_LIBS=" ".join(libs[corner]),
                           FLAT_NETLISTS=" ".join(os.path.abspath(path) for path in args.netlist),
                           FLAT_TOP=args.top, FLAT_SDC=os.path.abspath(args.sdc), FLAT_CLOCK=args.clock,
                           FLAT_PERIOD=f"{args.period:g}",
                           FLAT_REPORT=os.path.abspath(report), FLAT_SPEF=" ".join(pairs))
        try:
            with open(log, "w") as output:
                result = subprocess.run([args.exe, "-threads", str(args.threads), "-exit", SCRIPT], env=environment,
                                        stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL {corner}: timing ran past {args.timeout} s (log {log})")
            failed += 1
            continue
        except OSError as error:
            print(f"FAIL {corner}: cannot start {args.exe}: {error}")
            failed += 1
            continue
        with open(log) as output:
            text = output.read()
        errors = [line for line in text.splitlines() if line.startswith(("FLAT FAIL", "[ERROR", "Error"))]
        if result.returncode != 0 or errors:
            print(f"FAIL {corner}: exit {result.returncode} (log {log}) " + " / ".join(errors[:3]))
            failed += 1
            continue
        try:
            figures = read_report(report)
        except ValueError as error:
            print(f"FAIL {corner}: {error}")
            failed += 1
            continue
        if figures["check"] != check or figures["corner"] != corner:
            print(f"FAIL {corner}: report is for {figures['check']} at {figures['corner']}")
            failed += 1
            continue
        if figures["unannotated"]:
            print(f"FAIL {corner}: {figures['unannotated']} drivers have no parasitics (log {log})")
            failed += 1
        if figures["partial"]:
            print(f"note: {corner}: {figures['partial']} drivers have parasitics on part of their net")
        passed = figures["wns_ps"] >= 0
        note = "" if figures["parasitics"] else ", no parasitics"
        print(f"{'PASS' if passed else 'FAIL'} {corner} {check} on {figures['clock']} at {figures['period_ps']:g} ps: "
              f"WNS {figures['wns_ps']:.1f} ps, TNS {figures['tns_ps']:.1f} ps, "
              f"{figures['failing']} of {figures['endpoints']} endpoints failing, "
              f"worst at {figures['worst_endpoint']}{note}")
        failed += 0 if passed else 1

    print(f"{'FAIL' if failed else 'PASS'} flat timing of {args.top}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
