#!/usr/bin/env python3
"""Late and early timing models from the flat figures"""

import argparse
import bisect
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{\s*$')
SIMPLE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$')
COMPLEX = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*;\s*$')

# Figures that a model must not undercut, and those it must not exceed
UPPER = ("setup", "hold", "recovery", "removal", "bound", "output_max", "insertion_max")
LOWER = ("output_min", "insertion_min")
CHECK_TYPES = {"setup": "setup", "bound": "setup", "hold": "hold", "recovery": "recovery", "removal": "removal"}
EDGES = {"rise": "rising", "fall": "falling"}


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    """The library as a tree of groups, with simple and complex attributes by name."""
    root = Group("root", "")
    stack = [root]
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        group = GROUP.match(line)
        if group:
            child = Group(group.group(1), group.group(2).strip().strip('"'))
            stack[-1].children.append(child)
            stack.append(child)
            continue
        if line.strip() == "}":
            if len(stack) == 1:
                raise ViewError("%s:%d: unbalanced brace" % (path, number))
            stack.pop()
            continue
        complex_attribute = COMPLEX.match(line)
        if complex_attribute:
            stack[-1].attributes[complex_attribute.group(1)] = complex_attribute.group(2).strip()
            continue
        simple = SIMPLE.match(line)
        if simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip().strip('"')
            continue
        raise ViewError("%s:%d: cannot read %r" % (path, number, line.strip()))
    if len(stack) != 1:
        raise ViewError("%s: unclosed group %s" % (path, stack[-1].kind))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ViewError("%s: %d libraries, expected one" % (path, len(libraries)))
    return libraries[0]


def cell_pins(library, cell_name="pbx"):
    """Pins of the cell by name, bus members included."""
    cells = [cell for cell in library.find("cell") if cell.name == cell_name]
    if len(cells) != 1:
        raise ViewError("library %s: no single cell %s" % (library.name, cell_name))
    pins = {}
    for child in cells[0].children:
        members = child.find("pin") if child.kind == "bus" else [child] if child.kind == "pin" else []
        for pin in members:
            pins[pin.name] = pin
    return pins


def numbers(text):
    return [float(value) for value in text.strip().strip('"').replace('"', "").split(",")]


def table_value(table, load):
    """A scalar, or a one-axis table linear between its points and beyond its ends, as the STA reads it."""
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table.attributes["index_1"])
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def read_figures(path):
    """Figures by (figure, port, clock, edge, transition), and the reason of each untimed port."""
    figures = {}
    untimed = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                raise ViewError("%s:%d: cannot read %r" % (path, number, line.strip()))
            figure, port = words[0], words[1]
            if figure == "untimed":
                untimed[port] = words[5]
                continue
            if figure not in UPPER + LOWER:
                raise ViewError("%s:%d: unknown figure %s" % (path, number, figure))
            key = (figure, port, words[2], words[3], words[4])
            value = float(words[5])
            if key in figures:
                value = max(value, figures[key]) if figure in UPPER else min(value, figures[key])
            figures[key] = value
    if not figures:
        raise ViewError("%s: no figures" % path)
    return figures, untimed


def bounds(figure_sets):
    """The bound of several figure sets: the largest requirement and latest arrival, the earliest arrival."""
    bound = {}
    for figures in figure_sets:
        for key, value in figures.items():
            if key in bound:
                value = max(value, bound[key]) if key[0] in UPPER else min(value, bound[key])
            bound[key] = value
    return bound


def format_value(value):
    return "%.5f" % value


def check_groups(port_figures, guard):
    lines = []
    arcs = {}
    for (figure, port, clock, edge, transition), value in port_figures.items():
        kind = "%s_%s" % (CHECK_TYPES[figure], EDGES[edge])
        arc = arcs.setdefault((clock, kind), {})
        arc[transition] = max(arc.get(transition, value), value)
    for (clock, kind), values in sorted(arcs.items()):
        lines += ["      timing() {", '        related_pin : "%s";' % clock, "        timing_type : %s;" % kind]
        for transition in ("rise", "fall"):
            if transition in values:
                lines += ["        %s_constraint(scalar) {" % transition,
                          '          values("%s");' % format_value(values[transition] + guard), "        }"]
        lines.append("      }")
    return lines


def output_groups(pin, port_figures, late, load, ocv, guard):
    """Output arcs that give the figure at the flat load. Away from it they follow the load table of the
    written model, with the change grown by the OCV where it makes the arc stricter and shrunk where kinder."""
    capacitance = float(pin.attributes.get("capacitance", 0.0))
    flat_load = capacitance + load
    raw_arcs = {}
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") in ("rising_edge", "falling_edge"):
            raw_arcs[(timing.attributes.get("related_pin"), timing.attributes["timing_type"])] = timing
    if not raw_arcs:
        raise ViewError("%s: no clock-to-output arc in the written model" % pin.name)
    arcs = {}
    for (figure, port, clock, edge, transition), value in port_figures.items():
        arcs.setdefault((clock, "%s_edge" % EDGES[edge]), {})[transition] = value
    lines = []
    for (clock, kind), values in sorted(arcs.items()):
        raw = raw_arcs.get((clock, kind)) or next(iter(raw_arcs.values()))
        lines += ["      timing() {", '        related_pin : "%s";' % clock, "        timing_type : %s;" % kind]
        for transition in ("rise", "fall"):
            if transition not in values:
                continue
            delays = raw.find("cell_%s" % transition)
            slews = raw.find("%s_transition" % transition)
            if len(delays) != 1 or len(slews) != 1:
                raise ViewError("%s: no cell_%s table in the written model" % (pin.name, transition))
            delay = delays[0]
            anchor = table_value(delay, flat_load)
            shaped = []
            for raw_value in numbers(delay.attributes["values"]):
                change = raw_value - anchor
                if late:
                    shaped.append(values[transition] + change * (1 + ocv if change > 0 else 1 - ocv) + guard)
                else:
                    shaped.append(values[transition] + change * (1 - ocv if change > 0 else 1 + ocv) - guard)
            lines += ["        cell_%s(%s) {" % (transition, delay.name)]
            if "index_1" in delay.attributes:
                lines.append("          index_1(%s);" % delay.attributes["index_1"])
            lines += ['          values("%s");' % ",".join(format_value(value) for value in shaped), "        }"]
            lines += ["        %s_transition(%s) {" % (transition, slews[0].name)]
            if "index_1" in slews[0].attributes:
                lines.append("          index_1(%s);" % slews[0].attributes["index_1"])
            lines += ["          values(%s);" % slews[0].attributes["values"], "        }"]
        lines.append("      }")
    return lines


def insertion_groups(port_figures, guard):
    lines = []
    for kind, figure, step in (("min_clock_tree_path", "insertion_min", -guard),
                               ("max_clock_tree_path", "insertion_max", guard)):
        values = {key[3]: value for key, value in port_figures.items() if key[0] == figure}
        if not values:
            continue
        lines += ["      timing() {", "        timing_sense : positive_unate;", "        timing_type : %s;" % kind]
        for edge in ("rise", "fall"):
            if edge in values:
                lines += ["        cell_%s(scalar) {" % edge, '          values("%s");' % format_value(values[edge] + step),
                          "        }"]
        lines.append("      }")
    return lines


def timing_groups(pin, port_figures, late, load, ocv, guard):
    checks = {key: value for key, value in port_figures.items() if key[0] in CHECK_TYPES}
    outputs = {key: value for key, value in port_figures.items()
               if key[0] == ("output_max" if late else "output_min")}
    insertions = {key: value for key, value in port_figures.items() if key[0].startswith("insertion")}
    lines = check_groups(checks, guard) + insertion_groups(insertions, guard)
    if outputs:
        lines += output_groups(pin, outputs, late, load, ocv, guard)
    return lines


def write_model(raw_path, figures, out_path, late, load, ocv, guard, title):
    """Copy the written model with the timing groups of every pin replaced."""
    library = read_liberty(raw_path)
    pins = cell_pins(library)
    by_port = {}
    for key, value in figures.items():
        by_port.setdefault(key[1], {})[key] = value
    missing = sorted(set(by_port) - set(pins))
    if missing:
        raise ViewError("%s: no pin %s" % (raw_path, ", ".join(missing)))
    with open(raw_path) as source:
        lines = source.read().splitlines()
    text = ["/*"] + [" * " + line for line in title] + [" */"]
    depth = 0
    pin_name = None
    pin_depth = None
    skip_depth = None
    renamed = False
    for line in lines:
        opens, closes = line.count("{"), line.count("}")
        group = GROUP.match(line)
        if not renamed and group and group.group(1) == "library":
            line = "library (%s) {" % library_name(library.name, late)
            renamed = True
        if skip_depth is not None:
            depth += opens - closes
            if depth == skip_depth:
                skip_depth = None
            continue
        if group and group.group(1) == "pin":
            pin_name = group.group(2).strip().strip('"')
            pin_depth = depth
        elif group and group.group(1) == "timing" and pin_name is not None:
            skip_depth = depth
            depth += opens - closes
            continue
        depth += opens - closes
        if pin_name is not None and depth == pin_depth and closes:
            text += timing_groups(pins[pin_name], by_port.get(pin_name, {}), late, load, ocv, guard)
            pin_name = None
        text.append(line)
    if depth != 0 or not renamed:
        raise ViewError("%s: cannot copy the library" % raw_path)
    with open(out_path, "w") as target:
        target.write("\n".join(text) + "\n")


def library_name(name, late):
    return "%s_%s" % (name, "late" if late else "early")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="model from write_timing_model, for pins and load tables")
    parser.add_argument("--figures", required=True, nargs="+", help="figure files of flow/views.tcl to bound")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load of the figures, fF")
    parser.add_argument("--ocv", type=float, required=True, help="derate on the change of an output arc with load")
    parser.add_argument("--guard", type=float, default=0.001, help="outward rounding of every figure, ps")
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()

    try:
        figure_sets = [read_figures(path)[0] for path in arguments.figures]
        figures = bounds(figure_sets)
        for late, path in ((True, arguments.late), (False, arguments.early)):
            side = "late, read with read_liberty -max" if late else "early, read with read_liberty -min"
            title = ["pbx timing model, %s mode, %s corner, %s" % (arguments.mode, arguments.corner.upper(), side),
                     "Generated file, do not edit: make views writes it with scripts/bound_views.py",
                     "from the flat figures of flow/views.tcl, and make views-update copies it into views/."]
            write_model(arguments.raw, figures, path, late, arguments.load, arguments.ocv, arguments.guard, title)
            print("bound_views: %s written, %d figures" % (path, len(figures)))
    except (OSError, ValueError, KeyError, ViewError) as error:
        print("bound_views: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
