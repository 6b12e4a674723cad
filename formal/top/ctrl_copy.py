#!/usr/bin/env python3
import sys

# faults for the top proof's expected-fail jobs, each a set of edits to a copy of lde_ctx_ctrl.sv
FAULTS = {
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
        print(f"usage: ctrl_copy.py {'|'.join(FAULTS)} COPY_OF_lde_ctx_ctrl.sv")
        return 2
    fault, path = sys.argv[1], sys.argv[2]
    text = open(path).read()
    for old, new in FAULTS[fault]:
        if text.count(old) != 1:
            print(f"ctrl_copy: {path}: expected one match of {old.strip()!r}, found {text.count(old)}")
            return 1
        text = text.replace(old, new)
    open(path, "w").write(text)
    print(f"ctrl_copy: {path}: {fault} applied")
    return 0


if __name__ == "__main__":
    sys.exit(main())
