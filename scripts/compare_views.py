#!/usr/bin/env python3
"""Timing models against the flat timing, port by port"""

import argparse
import os
import re
import subprocess
import sys

import bound_views as views

SIGN = {figure: 1 for figure in views.UPPER}
SIGN.update({figure: -1 for figure in views.LOWER})
KINDER = {"setup": "smaller", "hold": "smaller", "recovery": "smaller", "removal": "smaller", "bound": "smaller",
          "output_max": "earlier", "output_min": "later", "insertion_max": "earlier", "insertion_min": "later"}

# Ports without a figure pass only for these reasons
UNTIMED = {"constant_0": "held at 0 by case analysis", "constant_1": "held at 1 by case analysis",
           "unloaded": "input whose fanout reaches no register and no output"}


def check_value(pins, figure, port, clock, edge, transition):
    kind = "%s_%s" % (views.CHECK_TYPES[figure], views.EDGES[edge])
    values = []
    for timing in pins.get(port, views.Group("pin", port)).find("timing"):
        if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == kind:
            values += [views.table_value(table, 0.0) for table in timing.find("%s_constraint" % transition)]
    return max(values) if values else None


def output_value(pins, port, clock, edge, transition, load):
    kind = "%s_edge" % views.EDGES[edge]
    pin = pins.get(port)
    if pin is None:
        return None
    total = float(pin.attributes.get("capacitance", 0.0)) + load
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == kind:
            values += [views.table_value(table, total) for table in timing.find("cell_%s" % transition)]
    return values


def insertion_value(pins, figure, port, edge):
    kind = "min_clock_tree_path" if figure == "insertion_min" else "max_clock_tree_path"
    values = []
    for timing in pins.get(port, views.Group("pin", port)).find("timing"):
        if timing.attributes.get("timing_type") == kind:
            values += [views.table_value(table, 0.0) for table in timing.find("cell_%s" % edge)]
    return values


def model_value(late, early, key, load):
    """The kinder of the two models' figures for a flat figure, or None without an arc."""
    figure, port, clock, edge, transition = key
    if figure in views.CHECK_TYPES:
        values = [check_value(pins, figure, port, clock, edge, transition) for pins in (late, early)]
        return None if None in values else min(values)
    if figure == "output_max":
        values = output_value(late, port, clock, edge, transition, load)
        return min(values) if values else None
    if figure == "output_min":
        values = output_value(early, port, clock, edge, transition, load)
        return max(values) if values else None
    values = [insertion_value(pins, figure, port, edge) for pins in (late, early)]
    if not all(values):
        return None
    values = sum(values, [])
    return min(values) if figure == "insertion_max" else max(values)


def launches(pins, clock):
    return any(timing.attributes.get("related_pin") == clock
               and timing.attributes.get("timing_type") in ("rising_edge", "falling_edge")
               for pin in pins.values() for timing in pin.find("timing"))


def write_top(pins, path):
    """A top level that holds the block alone, with a port on every signal pin."""
    buses = {}
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [pin.attributes["direction"], []])[1].append(index)
    declarations = []
    for base, (direction, indices) in sorted(buses.items()):
        if indices == [None]:
            declarations.append("  %s %s;" % (direction, base))
        else:
            declarations.append("  %s [%d:%d] %s;" % (direction, max(indices), min(indices), base))
    connections = ",\n".join("    .%s(%s)" % (base, base) for base in sorted(buses))
    with open(path, "w") as target:
        target.write("module pbx_top (%s);\n%s\n  pbx u_pbx (\n%s\n  );\nendmodule\n"
                     % (", ".join(sorted(buses)), "\n".join(declarations), connections))


def top_figures(late_path, early_path, pins, work, load, sta):
    """Figures as OpenSTA reads the pair at a stand-in top level."""
    os.makedirs(work, exist_ok=True)
    top = os.path.join(work, "top.v")
    figures_path = os.path.join(work, "top.txt")
    write_top(pins, top)
    clocks = " ".join(sorted(name for name, pin in pins.items() if pin.attributes.get("clock") == "true"))
    environment = dict(os.environ, LATE=late_path, EARLY=early_path, TOP=top, FIGURES=figures_path, CLOCKS=clocks,
                       LOAD=str(load))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_top.tcl")
    with open(os.path.join(work, "top.log"), "w") as log:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script], env=environment, stdout=log,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(figures_path):
        raise views.ViewError("sta at the stand-in top failed, see %s" % os.path.join(work, "top.log"))
    figures = {}
    with open(figures_path) as source:
        for line in source:
            figure, port, clock, edge, transition, value = line.split()
            key = (figure, port, clock, edge, transition)
            value = float(value)
            if key in figures:
                value = max(value, figures[key]) if figure in views.UPPER else min(value, figures[key])
            figures[key] = value
    return figures


def compare_session(arguments, session):
    mode, corner = session.split("_")
    late_path = os.path.join(arguments.libs, "pbx_%s_late.lib" % session)
    early_path = os.path.join(arguments.libs, "pbx_%s_early.lib" % session)
    late = views.cell_pins(views.read_liberty(late_path))
    early = views.cell_pins(views.read_liberty(early_path))
    flat, untimed = views.read_figures(os.path.join(arguments.views, "work", session, "flat.txt"))
    pin, pin_untimed = views.read_figures(os.path.join(arguments.views, "work", session, "pin.txt"))
    top = top_figures(late_path, early_path, late, os.path.join(arguments.work, session), arguments.load,
                      arguments.sta)
    failures = []
    notes = []

    # Account for every signal pin of the model
    timed = {}
    for key in flat:
        timed.setdefault(key[1], set()).add(key[0])
    if set(flat) != set(pin) or untimed != pin_untimed:
        failures.append("FAIL  %s: the flat timing and the timing from the clock pins find different checks" % session)
    ports = sorted(name for name in late if name not in ("VDD", "VSS"))
    if sorted(early) != sorted(late):
        failures.append("FAIL  %s: the late and the early model have different pins" % session)
    rules = {}
    for port in ports:
        direction = late[port].attributes.get("direction")
        figures = timed.get(port, set())
        if late[port].attributes.get("clock") == "true":
            rule = "clock pin, insertion" if {"insertion_min", "insertion_max"} <= figures else None
        elif port in untimed:
            reason = untimed[port]
            rule = UNTIMED.get(reason) if reason.startswith("constant") or direction == "input" else None
            if rule is None:
                failures.append("FAIL  %s %s: no figure in the flat timing (%s)" % (session, port, reason))
                continue
        elif direction == "output":
            rule = "output, latest and earliest arrival" if {"output_max", "output_min"} <= figures else None
        elif "bound" in figures and not figures & {"setup", "hold"}:
            rule = "input with a set_max_delay bound only, setup arc without insertion"
        elif "hold" in figures:
            rule = "input, setup and hold"
        elif "setup" in figures:
            rule = "input, setup only"
        else:
            rule = None
        if rule is None:
            failures.append("FAIL  %s %s: no rule for its figures (%s)" % (session, port, ", ".join(sorted(figures))))
            continue
        rules.setdefault(rule, []).append(port)
    extra = sorted(set(timed) - set(ports))
    if extra:
        failures.append("FAIL  %s: figures of ports the models lack: %s" % (session, " ".join(extra)))

    # Compare every figure, from the Liberty text and from OpenSTA at the top
    rows = []
    worst = {}
    untested = set()
    for key in sorted(flat, key=lambda item: (item[1], item[0], item[2], item[3], item[4])):
        figure, port, clock, edge, transition = key
        sign = SIGN[figure]
        model = model_value(late, early, key, arguments.load)
        top_key = ("setup" if figure == "bound" else figure,) + key[1:]
        read = top.get(top_key)
        name = "%s %s %s %s %s/%s" % (session, port, figure, clock, edge, transition)
        if model is None:
            failures.append("FAIL  %s: no arc in the models" % name)
            continue
        if read is None and figure.startswith("insertion") and not launches(late, clock):
            # OpenSTA reports the latency only of a clock pin that launches an output
            untested.add("%s %s insertion compared from the Liberty text alone, because the clock launches no output"
                         % (session, clock))
            read = model
        if read is None:
            failures.append("FAIL  %s: OpenSTA finds no figure at the stand-in top" % name)
            continue
        flat_margin = sign * (min(model, read) - flat[key]) if sign > 0 else sign * (max(model, read) - flat[key])
        pin_margin = sign * (min(model, read) - pin[key]) if sign > 0 else sign * (max(model, read) - pin[key])
        for label, margin, reference in (("flat", flat_margin, flat[key]), ("clock-pin", pin_margin, pin[key])):
            if margin < 0:
                failures.append("FAIL  %s: model %.3f ps and %.3f ps at the top, %s than the %s timing's %.3f ps"
                                % (name, model, read, KINDER[figure], label, reference))
        group = worst.setdefault(figure, [None, None])
        group[0] = flat_margin if group[0] is None else min(group[0], flat_margin)
        group[1] = pin_margin if group[1] is None else min(group[1], pin_margin)
        rows.append("%-11s %-14s %-18s %-9s %-4s %-4s %10.3f %10.3f %10.3f %10.3f %8.3f %8.3f"
                    % (session, figure, port, clock, edge, transition, flat[key], pin[key], model, read,
                       flat_margin, pin_margin))
    for rule, members in sorted(rules.items()):
        notes.append("%s %-70s %4d ports" % (session, rule, len(members)))
    notes += sorted(untested)
    return rows, worst, failures, notes, len(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="views folder with work/MODE_CORNER/flat.txt and pin.txt")
    parser.add_argument("--libs", help="folder of the late and early models, by default the views folder")
    parser.add_argument("--work", help="folder for the stand-in top, by default work/ of the views folder")
    parser.add_argument("--sessions", required=True, nargs="+", help="MODE_CORNER names")
    parser.add_argument("--load", type=float, required=True, help="output load of the flat timing, fF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    arguments.libs = arguments.libs or arguments.views
    arguments.work = arguments.work or os.path.join(arguments.views, "work")

    rows = []
    failures = []
    summary = []
    try:
        for session in arguments.sessions:
            print("compare_views: %s" % session)
            session_rows, worst, session_failures, notes, ports = compare_session(arguments, session)
            rows += session_rows
            failures += session_failures
            summary += notes
            overall = min(margins[0] for margins in worst.values())
            summary.append("%s worst margin %.3f ps against the flat timing, %.3f ps against the timing from the "
                           "clock pins, %d figures at %d ports" % (session, overall,
                                                                   min(margins[1] for margins in worst.values()),
                                                                   len(session_rows), ports))
            for figure, (flat_margin, pin_margin) in sorted(worst.items()):
                summary.append("%s   %-14s %8.3f %8.3f" % (session, figure, flat_margin, pin_margin))
            print("\n".join(line for line in summary if line.startswith(session + " worst")))
    except (OSError, ValueError, KeyError, views.ViewError) as error:
        print("compare_views: %s" % error)
        return 1

    lines = ["# Late and early models against the flat timing, ps, with %g fF outside each output. Flat: the"
             % arguments.load,
             "# signed-off timing. Pin: the same without a driving cell on the clock ports. Model: the Liberty",
             "# text, the kinder of the two models for checks and insertion. Top: OpenSTA at a stand-in top",
             "# that reads the late model with -max and the early one with -min. A margin is the smaller of",
             "# model and top against flat or pin, positive where the model is the stricter.",
             "%-11s %-14s %-18s %-9s %-4s %-4s %10s %10s %10s %10s %8s %8s" % (
                 "session", "figure", "port", "clock", "edge", "data", "flat", "pin", "model", "top", "flat_m",
                 "pin_m")]
    lines += rows
    lines += ["# " + line for line in summary]
    lines += ["# " + line for line in failures]
    with open(arguments.out, "w") as target:
        target.write("\n".join(lines) + "\n")
    for line in failures:
        print(line)
    if failures:
        print("compare_views: FAIL  %d figures kinder than the flat timing or not accounted for, see %s"
              % (len(failures), arguments.out))
        return 1
    print("compare_views: PASS  %d figures of %d sessions, no model kinder than the flat timing, in %s"
          % (len(rows), len(arguments.sessions), arguments.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
