#!/usr/bin/env python3
"""Summarize a Yosys stat report: cells, area, flops and threshold-voltage shares."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--slvt-max", type=float, default=25.0)
    args = parser.parse_args()

    cells = {}
    area = {}
    pattern = re.compile(r"^\s+(\d+)\s+([-\d.eE+]+)\s+(\S+)\s*$")
    with open(args.stat) as stat:
        for line in stat:
            match = pattern.match(line)
            if match and (match.group(3).find("_ASAP7_") > 0 or match.group(3).startswith("fake")):
                count, cell_area, name = match.groups()
                cells[name] = int(count)
                area[name] = 0.0 if cell_area == "-" else float(cell_area)

    if not cells:
        print("error: no cell table in " + args.stat)
        return 1

    # Count by threshold flavour
    flavours = {"SL": 0, "L": 0, "R": 0}
    macros = 0
    flops = 0
    for name, count in cells.items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match:
            flavours[match.group(1)] += count
        else:
            macros += count
        if name.startswith(("DFF", "SDF")):
            flops += count

    standard = sum(flavours.values())
    total_area = sum(area.values())
    slvt_share = 100.0 * flavours["SL"] / standard if standard else 0.0
    print("cells           %d" % standard)
    print("macros          %d" % macros)
    print("flops           %d" % flops)
    print("cell area um2   %.1f" % total_area)
    for flavour, label in (("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")):
        print("%-15s %d (%.1f%%)" % (label, flavours[flavour], 100.0 * flavours[flavour] / max(standard, 1)))
    if slvt_share > args.slvt_max:
        print("error: SLVT share %.1f%% is above %.1f%%" % (slvt_share, args.slvt_max))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
