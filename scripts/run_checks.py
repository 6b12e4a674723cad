#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import threading
import time

# groups run side by side; the steps of a group run in order and stop at the first failure
GROUPS = {
    "function": [
        ("reference model", ["make", "reference-model"]),
        ("slice function", ["make", "lock-bench-slice"]),
        ("top function", ["make", "lock-bench-top"]),
        ("four-state reset check", ["make", "xsim"]),
        ("four-state reset check cases", ["make", "xsim-cases"]),
        ("four-state power-up from random starts", ["make", "xsim-start"]),
    ],
    "slice layout": [
        ("slice placement", ["make", "slice-place"]),
        ("slice floorplan check", ["make", "slice-check-floorplan"]),
        ("slice floorplan check cases", ["make", "slice-check-floorplan-cases"]),
        ("slice flow check cases", ["make", "slice-flow-cases"]),
        ("slice equivalence", ["make", "slice-equiv"]),
        ("slice early sign-off", ["make", "slice-early"]),
    ],
    "top early": [
        ("top synthesis", ["make", "top-synth"]),
        ("top early sign-off", ["make", "top-early"]),
    ],
    "slice mutants": [
        ("slice mutants", ["make", "mutants-slice"]),
    ],
    "top mutants": [
        ("top mutants", ["make", "mutants-top"]),
    ],
    "contract": [
        ("slice contract case", ["make", "tb-contract-case"]),
        ("contract links in the testbench", ["make", "tb-links"]),
    ],
    "formal": [
        ("proofs of the op issue and the op queues", ["make", "-j3", "formal"]),
    ],
}


def run_group(name, steps, log_folder, results):
    log_path = os.path.join(log_folder, name.replace(" ", "_") + ".log")
    with open(log_path, "w") as log:
        for step, command in steps:
            start = time.time()
            log.write(f"== {step}: {' '.join(command)}\n")
            log.flush()
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
            seconds = time.time() - start
            passed = result.returncode == 0
            results.append((name, step, passed, seconds, log_path))
            verdict = "pass" if passed else f"FAIL, exit {result.returncode}"
            print(f"== {step}: {verdict} ({seconds:.0f} s)", flush=True)
            if not passed:
                for later, _ in steps[steps.index((step, command)) + 1:]:
                    results.append((name, later, False, 0.0, log_path))
                    print(f"== {later}: FAIL, not run after {step}", flush=True)
                return


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("groups", nargs="*", help="groups to run (default: all)")
    parser.add_argument("--logs", default="build/checks")
    args = parser.parse_args()

    unknown = [group for group in args.groups if group not in GROUPS]
    if unknown:
        print("unknown group: " + ", ".join(unknown))
        return 2
    chosen = args.groups or list(GROUPS)
    os.makedirs(args.logs, exist_ok=True)

    results = []
    threads = []
    for name in chosen:
        thread = threading.Thread(target=run_group, args=(name, GROUPS[name], args.logs, results))
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()

    failed = [item for item in results if not item[2]]
    for name, step, _, _, log_path in failed:
        print(f"failed: {step} (log {log_path})")
        with open(log_path) as log:
            tail = log.readlines()[-25:]
        sys.stdout.write("".join("   " + line for line in tail))
    passed = len(results) - len(failed)
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed or passed == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
