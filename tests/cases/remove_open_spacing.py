#!/usr/bin/env python3
import sys

# edits that take the open spacing and its own assertions out of a copy of lde_ctx_ctrl.sv
EDITS = [
    ("    spaced_valid_next = spaced_valid & (frame != 2'd3);\n", "    spaced_valid_next = 1'b0;\n"),
    ("    if (open_issue) begin\n      spaced_valid_next = 1'b1;\n", "    if (1'b0) begin\n      spaced_valid_next = 1'b1;\n"),
    ("      assert (!(open_issue && frame_open_valid && frame_open_bank == open_conn[2:0]));\n", ""),
    ("      assert (!(open_issue && last_frame_open_valid && last_frame_open_bank == open_conn[2:0]));\n", ""),
]


def main():
    if len(sys.argv) != 2:
        print("usage: remove_open_spacing.py COPY_OF_lde_ctx_ctrl.sv")
        return 2
    path = sys.argv[1]
    text = open(path).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            print(f"remove_open_spacing: {path}: expected one match of {old.strip()!r}, found {text.count(old)}")
            return 1
        text = text.replace(old, new)
    open(path, "w").write(text)
    print(f"remove_open_spacing: {path}: open spacing and its assertions removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
