#!/usr/bin/env python3
"""Utilization, outline and routing layers"""

import argparse
import sys
import tomllib

from def_reader import LayoutError, core_box, read_def, read_lef

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--util-band", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--util-target", type=float, required=True)
    parser.add_argument("--aspect-ratio", type=float, required=True)
    parser.add_argument("--aspect-tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--limits", required=True, help="sign-off limits with routing.top_layer")
    args = parser.parse_args()

    print("reading " + args.def_file, flush=True)
    try:
        sites, masters = read_lef(args.lef)
        design = read_def(args.def_file, wiring=True)
        core = core_box(design, sites)
        with open(args.limits, "rb") as limits:
            top_layer = tomllib.load(limits)["routing"]["top_layer"]
    except (OSError, LayoutError, tomllib.TOMLDecodeError, KeyError) as error:
        print("error: %s" % error)
        return 2
    units = design["units"]
    failures = []

    def check(passed, text):
        print(("pass  " if passed else "FAIL  ") + text, flush=True)
        if not passed:
            failures.append(text)

    # Area by kind: standard cells, taps, macros, and fill and decap left out
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    count = dict.fromkeys(area, 0)
    for name, entry in design["components"].items():
        master = masters.get(entry["master"])
        if master is None or master["size"] is None:
            print("error: master %s of %s is in no LEF" % (entry["master"], name))
            return 2
        kind_of = master["class"] or ""
        if kind_of == "BLOCK":
            kind = "macros"
        elif kind_of == "CORE SPACER":
            kind = "fill"
        elif kind_of == "CORE WELLTAP":
            kind = "taps"
        elif kind_of.startswith("CORE"):
            kind = "cells"
        else:
            print("error: %s has LEF class %s, which no rule counts" % (entry["master"], kind_of))
            return 2
        width, height = master["size"]
        area[kind] += width * height
        count[kind] += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / float(units * units)
    for kind in ("cells", "taps", "macros", "fill"):
        print("%-7s %7d %11.1f um2" % (kind, count[kind], area[kind]))
    print("core    %.2f x %.2f um, %.1f um2" % ((core[2] - core[0]) / units, (core[3] - core[1]) / units, core_area))

    # Utilization of cells, taps and macros over the core
    utilization = 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core_area
    low, high = args.util_band
    check(low <= utilization <= high, "utilization %.1f%%, target %.0f%%, band %.0f%% to %.0f%%"
          % (utilization, args.util_target, low, high))

    # Outline, long east to west
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / float(y1 - y0)
    check(abs(ratio - args.aspect_ratio) <= args.aspect_ratio * args.aspect_tolerance / 100.0,
          "die %.2f x %.2f um, %.3f:1 against %.2f:1 within %.1f%%"
          % ((x1 - x0) / units, (y1 - y0) / units, ratio, args.aspect_ratio, args.aspect_tolerance))

    # Signal and clock wiring
    if top_layer not in LAYERS:
        print("error: unknown top layer " + top_layer)
        return 2
    allowed = LAYERS[1:LAYERS.index(top_layer) + 1]
    wires = design["wires"]
    for layer in LAYERS:
        if wires.get(layer) or design["patches"].get(layer):
            print("%-4s %12.1f um wire, %6d patches" % (layer, wires.get(layer, 0) / units,
                                                       design["patches"].get(layer, 0)))
    print("vias %d" % design["vias"])
    check(bool(wires), "the DEF holds routed signal wires")
    high_layers = sorted(layer for layer in set(wires) | set(design["patches"]) if layer not in allowed + ["M1"])
    pin_layers = {layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                  for layer in pin["layers"]}
    high_pins = sorted(layer for layer in pin_layers if layer not in allowed + ["M1"])
    check(not high_layers and not high_pins, "no signal wire or pin above %s%s" % (
        top_layer, (": wires on " + ", ".join(high_layers) if high_layers else "")
        + (": pins on " + ", ".join(high_pins) if high_pins else "")))
    check(not wires.get("M1"), "no signal wire on M1 (%.1f um), pin patches aside (%d)"
          % (wires.get("M1", 0) / units, design["patches"].get("M1", 0)))

    if failures:
        print("check_routed_layout: %d failed" % len(failures))
        return 1
    print("check_routed_layout: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
