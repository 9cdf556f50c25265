#!/usr/bin/env python3
"""Clock insertion delay and skew against their budgets"""

import argparse
import re
import sys

CLOCKS = ("core_clk", "ring_clk")
HEADER = re.compile(r"^# clock tree at SS, mode (\w+), parasitics (.+), database (\S+)$")
ROW = re.compile(r"^(\w+)\s+(\d+)\s+(\d+)" + r"\s+(-?[\d.]+)" * 7 + r"\s+(-?[\d.]+|-)" * 2 + r"\s+(\S+)\s+(\S+)$")


def read_report(path):
    """Mode, parasitics and one row per clock. Any other line fails."""
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report if line.strip()]
    headers = [HEADER.match(line) for line in lines if HEADER.match(line)]
    lines = [line for line in lines if not line.startswith("#")]
    if len(headers) != 1:
        raise ValueError("%s: %d header lines, expected one" % (path, len(headers)))
    header = headers[0]
    if not lines or not lines[0].startswith("clock "):
        raise ValueError("%s: no column line" % path)
    rows = {}
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            raise ValueError("%s: cannot read %r" % (path, line))
        values = match.groups()
        rows[values[0]] = {"sinks": int(values[1]), "macros": int(values[2]), "port_to_gate": float(values[3]),
                           "occ_out": float(values[4]), "earliest": float(values[5]), "latest": float(values[6]),
                           "skew": float(values[8]), "flop_skew": float(values[9]), "macro_min": values[10],
                           "macro_max": values[11], "earliest_sink": values[12], "latest_sink": values[13]}
    return header.group(1), header.group(2), rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--modes", default="func,capture")
    parser.add_argument("--insertion-max", type=float, required=True, help="ps")
    parser.add_argument("--skew-max", type=float, required=True, help="ps")
    parser.add_argument("--macro-pins", type=int, required=True)
    args = parser.parse_args()

    failures = []
    seen = set()
    for path in args.reports:
        print("reading " + path, flush=True)
        try:
            mode, parasitics, rows = read_report(path)
        except (OSError, ValueError) as error:
            print("FAIL  %s" % error)
            failures.append(path)
            continue
        seen.add(mode)
        print("%s mode, parasitics %s" % (mode, parasitics))
        for clock in CLOCKS:
            row = rows.get(clock)
            if row is None or row["sinks"] == 0:
                print("FAIL  %s %s: no sinks in the report" % (mode, clock))
                failures.append(clock)
                continue
            insertion_ok = row["latest"] <= args.insertion_max
            skew_ok = row["skew"] <= args.skew_max
            print("%s  %s %s: insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f) over %d sinks, "
                  "%.1f ps at the controller output"
                  % ("pass" if insertion_ok and skew_ok else "FAIL", mode, clock, row["latest"], args.insertion_max,
                     row["skew"], args.skew_max, row["sinks"], row["occ_out"]))
            print("      %.1f ps over the flops alone, macro clock pins %s to %s ps after the mean flop"
                  % (row["flop_skew"], row["macro_min"], row["macro_max"]))
            if not (insertion_ok and skew_ok):
                print("      earliest %s, latest %s" % (row["earliest_sink"], row["latest_sink"]))
                failures.append(mode + " " + clock)
        macros = sum(row["macros"] for row in rows.values())
        print("%s  %s: %d macro clock pins on the trees, expected %d"
              % ("pass" if macros == args.macro_pins else "FAIL", mode, macros, args.macro_pins))
        if macros != args.macro_pins:
            failures.append(mode + " macros")

    missing = sorted(set(args.modes.split(",")) - seen)
    if missing:
        print("FAIL  no report for " + ", ".join(missing))
        failures.append("modes")
    print("check_clock_tree: " + ("%d failed" % len(failures) if failures else "all passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
