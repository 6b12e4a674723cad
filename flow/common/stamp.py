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
import sys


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
        with open(path, "rb") as source:
            file_digest = hashlib.sha256(source.read()).hexdigest()
        lines.append(f"{file_digest}  {path}")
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
