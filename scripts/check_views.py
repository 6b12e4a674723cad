#!/usr/bin/env python3
"""Check the hand-off folder: every view of each level in each revision, present, not empty and of its kind.

A revision's folder is named by its core clock in MHz, and its functional
constraints must give that clock's period in whole picoseconds. The
constraints must stand alone: none may source the sign-off installation's
helper or call it for a port budget.
"""
import argparse
import os
import re
import sys

LEVELS = ("lde_slice", "lde_top")
CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
GDS_HEADER = b"\x00\x06\x00\x02"


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.def"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    return names


def text_of(path):
    with open(path, errors="replace") as source:
        return source.read()


def content_faults(path, level, period):
    """What is wrong with the file's content."""
    name = os.path.basename(path)
    if name.endswith(".gds"):
        with open(path, "rb") as source:
            return [] if source.read(4) == GDS_HEADER else ["not a GDS stream"]
    text = text_of(path)
    patterns = {
        ".lef": rf"^MACRO {level}\s*$",
        ".lib": rf"^\s*cell\s*\(\s*\"?{level}\"?\s*\)",
        ".v": rf"^module {level}\b",
        ".def": rf"^DESIGN {level} ;",
        ".spef": rf"^\*DESIGN \"{level}\"",
        ".sdc": r"^create_clock ",
    }
    pattern = patterns[os.path.splitext(name)[1]]
    if not re.search(pattern, text, re.MULTILINE):
        return [f"no line matching {pattern}"]
    faults = []
    if name.endswith(".sdc"):
        if re.search(r"^\s*source\s+\S*/opt/signoff", text, re.MULTILINE):
            faults.append("sources /opt/signoff")
        call = re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", text)
        if call:
            faults.append(f"calls {call.group(1)}")
    if name.endswith("_func.sdc"):
        match = re.search(r"^set (?:clk_)?period (\d+)\s*$", text, re.MULTILINE)
        if not match:
            faults.append("no core clock period")
        elif int(match.group(1)) != period:
            faults.append(f"core period {match.group(1)} ps, not {period} ps")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--revision", action="append", required=True, help="core clock in MHz, the folder's name")
    args = parser.parse_args()

    faults = 0
    checked = 0
    for revision in args.revision:
        period = int(1e6 / int(revision))
        for level in LEVELS:
            folder = os.path.join(args.handoff, revision, level)
            for name in expected_files(level):
                path = os.path.join(folder, name)
                if not os.path.isfile(path):
                    found = ["missing"]
                elif os.path.getsize(path) == 0:
                    found = ["empty"]
                else:
                    found = content_faults(path, level, period)
                checked += 1
                for fault in found:
                    print(f"FAIL {path}: {fault}")
                faults += len(found)
            libraries = [os.path.join(folder, f"{level}_{corner}.lib") for corner in CORNERS]
            if all(os.path.isfile(path) for path in libraries):
                texts = [text_of(path) for path in libraries]
                for first in range(len(CORNERS)):
                    for second in range(first + 1, len(CORNERS)):
                        if texts[first] == texts[second]:
                            print(f"FAIL {folder}: the {CORNERS[first]} and {CORNERS[second]} Liberty views are the same")
                            faults += 1
            if os.path.isdir(folder):
                for name in sorted(set(os.listdir(folder)) - set(expected_files(level))):
                    print(f"note: {os.path.join(folder, name)} is not a listed view")
    if faults:
        print(f"FAIL hand-off views: {faults} faults in {checked} files")
        return 1
    print(f"PASS hand-off views: {checked} files in {len(args.revision)} revisions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
