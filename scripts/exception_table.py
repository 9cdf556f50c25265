#!/usr/bin/env python3
"""Timing exceptions by mode, with the endpoints that each covers"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "capture", "shift")
# The crossing loop of pbx_common.sdc issues its bound and its hold exception for
# each capturing clock in this order, and for each launching clock in the same order
CROSSING_CLOCKS = ("core_clk", "ring_clk", "scan_clk")


def reason_above(lines, number):
    """The comment lines right above an SDC line, joined."""
    comment = []
    index = number - 2
    while index >= 0 and lines[index].strip().startswith("#"):
        comment.insert(0, lines[index].strip().lstrip("#").strip())
        index -= 1
    return " ".join(comment)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/signoff/pbx/timing", help="signoff's timing folder")
    parser.add_argument("--corner", default="SS")
    args = parser.parse_args()

    sdc_lines = {}
    rows = []
    totals = {}
    for mode in MODES:
        audit = Path(args.timing) / mode / args.corner / "audit.tsv"
        print("reading %s" % audit, file=sys.stderr, flush=True)
        if not audit.exists():
            print("error: no %s" % audit, file=sys.stderr)
            return 1
        covers = [line.rstrip("\n").split("\t") for line in audit.open() if line.startswith("covers\t")]
        if not covers:
            print("error: %s has no covers lines" % audit, file=sys.stderr)
            return 1
        seen = {}
        totals[mode] = 0
        for fields in covers:
            if len(fields) != 4 or not fields[3].isdigit():
                print("error: %s: cannot read %r" % (audit, "\t".join(fields)), file=sys.stderr)
                return 1
            command, sites, count = fields[1], fields[2].split("|"), int(fields[3])
            path, number = sites[0].rsplit(":", 1)
            name = Path(path).name
            if name not in sdc_lines:
                sdc_lines[name] = Path(path).read_text().splitlines()

            # Take the comment above the exception, or above the block that holds it
            reason = ""
            in_loop = False
            for site in sites:
                site_path, site_number = site.rsplit(":", 1)
                lines = sdc_lines.setdefault(Path(site_path).name, Path(site_path).read_text().splitlines())
                if site != sites[0] and lines[int(site_number) - 1].lstrip().startswith("foreach"):
                    in_loop = True
                reason = reason or reason_above(lines, int(site_number))
            if not reason:
                print("error: %s:%s has no comment above it or its block" % (name, number), file=sys.stderr)
                return 1
            key = (command, fields[2])
            occurrence = seen.get(key, 0)
            seen[key] = occurrence + 1
            paths = ""
            if in_loop:
                pairs = [(launch, capture) for capture in CROSSING_CLOCKS for launch in CROSSING_CLOCKS
                         if launch != capture]
                if occurrence >= len(pairs):
                    print("error: %s: more crossing entries than clock pairs" % audit, file=sys.stderr)
                    return 1
                paths = "%s to %s" % pairs[occurrence]
            rows.append((mode, "%s:%s" % (name, number), command, paths, count, reason))
            totals[mode] += count

    print("Timing exceptions, from the ``covers`` lines of ``signoff``'s timing audit at %s" % args.corner)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for header in ("Mode", "Line", "Exception", "Clocks", "Endpoints", "Reason"):
        print("   %s %s" % ("* -" if header == "Mode" else "  -", header))
    for mode, line, command, paths, count, reason in rows:
        print("   * - %s" % mode)
        print("     - ``%s``" % line)
        print("     - ``%s``" % command)
        print("     - %s" % (paths or "from the ports"))
        print("     - %d" % count)
        print("     - %s" % reason)
    print()
    print("Endpoints covered: " + ", ".join("%s %d" % (mode, totals[mode]) for mode in MODES)
          + ", %d in all" % sum(totals.values()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
