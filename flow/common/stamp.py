#!/usr/bin/env python3
"""Rewrite a stamp file only when the contents of its inputs change.

Usage: stamp.py STAMP FILE... [-- WORD...]
The words after -- are settings that count as inputs too. A missing input
file is an error, so that a rule never runs on a half-made tree. Files are
named by their path in the tree and no setting may hold the tree's own path,
so that a build folder carried to a checkout elsewhere keeps its stamps.
"""
import hashlib
import os
import struct
import sys

# GDS records that carry the time of writing: BGNLIB and BGNSTR
GDS_TIMED_RECORDS = (0x0102, 0x0502)


# a layout written again keeps its digest, since its write times are left out
def gds_digest(data):
    digest = hashlib.sha256()
    kept = 0
    at = 0
    while at + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, at)
        if length < 4 or at + length > len(data):
            sys.exit(f"stamp: GDS record at byte {at} runs past the end of the stream")
        if kind in GDS_TIMED_RECORDS:
            digest.update(data[kept:at + 4])
            kept = at + length
        at += length
        if kind == 0x0400:
            break
    else:
        sys.exit("stamp: GDS stream ends without ENDLIB")
    digest.update(data[kept:at])
    return digest.hexdigest()


def file_digest(path):
    with open(path, "rb") as source:
        data = source.read()
    if path.endswith(".gds"):
        return gds_digest(data)
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP FILE... [-- WORD...]")
    stamp = sys.argv[1]
    rest = sys.argv[2:]
    files, words = (rest[:rest.index("--")], rest[rest.index("--") + 1:]) if "--" in rest else (rest, [])
    root = os.getcwd()
    for path in files:
        if os.path.isabs(path):
            sys.exit(f"stamp: {path} is an absolute path, name it from the tree")
    for word in words:
        if root in word:
            sys.exit(f"stamp: setting {word} holds the tree's own path {root}")
    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        lines.append(f"{file_digest(path)}  {path}")
    lines.append("settings " + hashlib.sha256(" ".join(words).encode()).hexdigest())
    text = "\n".join(lines) + "\n"
    if os.path.isfile(stamp):
        with open(stamp) as old:
            if old.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as target:
        target.write(text)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
