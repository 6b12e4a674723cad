#!/usr/bin/env python3
import sys

# faults of the op issue unit, each a set of edits to a copy of lde_ctx_ctrl.sv
FAULTS = {
    # no open spacing, and without the controller's own spacing assertions
    "nospace": [
        ("    spaced_valid_next = spaced_valid & (frame != 2'd3);\n", "    spaced_valid_next = 1'b0;\n"),
        ("    if (open_issue) begin\n      spaced_valid_next = 1'b1;\n", "    if (1'b0) begin\n      spaced_valid_next = 1'b1;\n"),
        ("      assert (!(open_issue && frame_open_valid && frame_open_bank == open_conn[2:0]));\n", ""),
        ("      assert (!(open_issue && last_frame_open_valid && last_frame_open_bank == open_conn[2:0]));\n", ""),
    ],
    # the open check ignores acks and scans in flight
    "nobusy": [
        ("= |(open_match & ent_busy_next)\n", "= 1'b0\n"),
        ("= |(second_match & ent_busy_next)\n", "= 1'b0\n"),
        ("= |(incoming_match & ent_busy_next)\n", "= 1'b0\n"),
    ],
    # the scan pointer skips every other connection
    "scanby2": [
        ("      scan_ptr <= scan_ptr + 1'b1;\n", "      scan_ptr <= scan_ptr + 11'd2;\n"),
    ],
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        print(f"usage: ctx_ctrl_faults.py {'|'.join(FAULTS)} COPY_OF_lde_ctx_ctrl.sv")
        return 2
    fault, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    for old, new in FAULTS[fault]:
        if text.count(old) != 1:
            print(f"ctx_ctrl_faults: {path}: expected one match of {old.strip()!r}, found {text.count(old)}")
            return 1
        text = text.replace(old, new)
    # the copy without spacing keeps none of the controller's own assertions
    if fault == "nospace" and "assert" in text:
        print(f"ctx_ctrl_faults: {path}: an assertion is left in the copy without spacing")
        return 1
    open(path, "w").write(text)
    print(f"ctx_ctrl_faults: {path}: {fault} applied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
