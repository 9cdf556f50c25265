#!/usr/bin/env python3
"""Continuous integration checks"""

import subprocess
import sys
import time

CHECKS = [
    ("reference model", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "tests/model"]),
    ("bench faults", ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider", "tb/test_bench_faults.py"]),
    ("unit tests", ["make", "unit"]),
    ("controller faults", ["make", "occ-fault"]),
    ("reset check fault", ["make", "sim-reset-fault"]),
    ("layout check faults", ["make", "check-layout-faults", "check-floorplan-fault"]),
    ("sign-off function", ["make", "signoff-function"]),
]


def main():
    passed = 0
    failed = 0
    for name, command in CHECKS:
        print(f"== {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"== {name}: pass ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"== {name}: FAIL, exit {result.returncode} ({seconds:.0f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
