#!/usr/bin/env python3
"""Continuous integration checks"""

import argparse
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

PYTEST = ["python3", "-m", "pytest", "-q", "-p", "no:cacheprovider"]

# Lines of a check's log that are shown while it runs
PROGRESS = re.compile(r"^(\[pbx\] |FAIL  |check_placed |check_floorplan: |check_crossing_bounds: |SIGNOFF |.*: the check failed on its fault)")


def function_checks():
    return [
        ("reference model", PYTEST + ["tests/model"]),
        ("bench faults", PYTEST + ["tb/test_bench_faults.py"]),
        ("unit tests", ["make", "unit"]),
        ("controller faults", ["make", "occ-fault"]),
        ("reset check fault", ["make", "sim-reset-fault"]),
        ("layout check faults", ["make", "check-layout-faults", "check-floorplan-fault"]),
        ("sign-off function", ["make", "signoff-function"]),
    ]


def flow_checks(build, threads):
    settings = [f"BUILD_DIR={build}/pbx", f"CHECKS_DIR={build}/checks", f"THREADS={threads}"]
    return [
        ("flow to placement", ["make", "place"] + settings),
        ("floorplan rules", ["make", "check-floorplan"] + settings),
        ("placed database", ["make", "check-placed"] + settings),
        ("crossing bounds", ["make", "check-crossing-bounds", "check-crossing-bounds-fault"] + settings),
        ("sign-off early", ["signoff", "run", "signoff/pbx.toml", "--early", f"{build}/pbx/place.odb",
                            "--out", f"{build}/signoff_early"]),
        ("placed check faults", ["make", "check-placed-faults"] + settings),
    ]


class Group(threading.Thread):
    """Run a group's checks in turn, each into its own log."""

    def __init__(self, name, checks, logs, console, needs_first):
        super().__init__()
        self.name = name
        self.checks = checks
        self.logs = logs
        self.console = console
        self.needs_first = needs_first
        self.results = []

    def say(self, text):
        with self.console:
            print(f"[{self.name}] {text}", flush=True)

    def run(self):
        for index, (check, command) in enumerate(self.checks):
            if self.needs_first and index > 0 and self.results[0][1] != "pass":
                self.results.append((check, "FAIL, not run", 0.0, None))
                self.say(f"{check}: FAIL, not run without {self.checks[0][0]}")
                continue
            log = self.logs / f"{self.name}_{index + 1}_{check.replace(' ', '_')}.log"
            self.say(f"{check}: {' '.join(command)} > {log}")
            start = time.time()
            with open(log, "w") as output:
                process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                           errors="replace")
                for line in process.stdout:
                    output.write(line)
                    if PROGRESS.match(line):
                        self.say(f"  {line.rstrip()}")
                code = process.wait()
            seconds = time.time() - start
            verdict = "pass" if code == 0 else f"FAIL, exit {code}"
            self.results.append((check, verdict, seconds, log))
            self.say(f"{check}: {verdict} ({seconds:.0f} s)")
            if code != 0:
                with self.console:
                    print(f"---- last lines of {log}")
                    print("".join(log.read_text(errors="replace").splitlines(True)[-30:]), end="")
                    print("----", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threads", type=int, required=True, help="tool threads of the flow")
    parser.add_argument("--build", default="build/ci", help="folder of the flow's build and the logs")
    args = parser.parse_args()

    logs = Path(args.build) / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    console = threading.Lock()
    groups = [
        Group("function", function_checks(), logs, console, needs_first=False),
        Group("flow", flow_checks(args.build, args.threads), logs, console, needs_first=True),
    ]

    # Run both groups side by side
    start = time.time()
    for group in groups:
        group.start()
    for group in groups:
        group.join()
    minutes = (time.time() - start) / 60.0

    passed = 0
    failed = 0
    print(f"{'group':<10} {'check':<22} {'result':<16} {'time':>7}")
    for group in groups:
        for check, verdict, seconds, log in group.results:
            print(f"{group.name:<10} {check:<22} {verdict:<16} {seconds:>5.0f} s")
            if verdict == "pass":
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed, {minutes:.1f} min with {args.threads} flow threads")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
