#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import collections
import re
import sys

from def_reader import LayoutError, read_def, read_lef

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    print("reading " + args.def_file, flush=True)
    try:
        _, masters = read_lef(args.lef)
        design = read_def(args.def_file)
    except (OSError, LayoutError) as error:
        print("error: %s" % error)
        return 2

    # Count logic cells by flavour: macros, taps, fill and decap are left out
    cells = collections.Counter()
    area = collections.Counter()
    left_out = collections.Counter()
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if master is None:
            print("error: master %s of %s is in no LEF" % (entry["master"], name))
            return 2
        kind = master["class"] or ""
        if kind == "BLOCK":
            left_out["macros"] += 1
            continue
        if kind in ("CORE WELLTAP", "CORE SPACER"):
            left_out["taps" if kind == "CORE WELLTAP" else "fill and decap"] += 1
            continue
        match = FLAVOUR.search(entry["master"])
        if not kind.startswith("CORE") or not match:
            print("error: %s (%s, class %s) is no standard cell of a known flavour" % (name, entry["master"], kind))
            return 2
        cells[match.group(1)] += 1
        width, height = master["size"]
        area[match.group(1)] += width * height
    total = sum(cells.values())
    if total == 0:
        print("error: no standard cells in " + args.def_file)
        return 2

    print("left out: " + ", ".join("%d %s" % (count, kind) for kind, count in sorted(left_out.items())))
    print("%-5s %7s %7s %10s" % ("vt", "cells", "share", "area um2"))
    for flavour in ("SL", "L", "R", "SRAM"):
        if cells[flavour]:
            print("%-5s %7d %6.1f%% %10.1f" % (flavour, cells[flavour], 100.0 * cells[flavour] / total, area[flavour]))
    share = 100.0 * cells["SL"] / total
    passed = share <= args.max
    print("%s  SLVT %d of %d standard cells, %.1f%%, limit %.0f%%"
          % ("pass" if passed else "FAIL", cells["SL"], total, share, args.max))
    print("check_slvt_share: " + ("all passed" if passed else "1 failed"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
