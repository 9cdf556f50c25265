#!/usr/bin/env python3
"""Check a placed pbx DEF against the floorplan rules of the flow."""

import argparse
import collections
import re
import sys

MACRO_PREFIX = "fakeregfile_"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK"}
OCC_OUTPUT = re.compile(r"^(u_core_occ|u_ring_occ)\.u_clock_or\.u_cell$")
PIN_SIDES = [
    (re.compile(r"^prim_"), "north"),
    (re.compile(r"^bin_"), "south"),
    (re.compile(r"^ring_in_flit"), "west"),
    (re.compile(r"^(ring_out_flit|ring_error)"), "east"),
    (re.compile(r"^(core_clk|ring_clk|scan_clk|core_rst_n|ring_rst_n|die_id|test_mode|scan_en|scan_trigger|scan_)"),
     "south middle"),
]


def read_config(path):
    """Read the ?= and = settings of a make include file."""
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Collect the outline, components, pins and net connections of a DEF."""
    design = {
        "units": 1000,
        "die": None,
        "components": {},
        "pins": {},
        "nets": {},
        "wired_layers": set(),
        "rows": [],
    }
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif stripped.startswith("ROW "):
                    design["rows"].append(stripped)
                for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    if stripped.startswith(name + " "):
                        section = name
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                read_component(design, text)
            elif section == "PINS":
                read_pin(design, text)
            elif section == "NETS":
                read_net(design, text)
    return design


def read_component(design, text):
    tokens = text.split()
    name = unescape(tokens[1])
    master = tokens[2]
    entry = {"master": master, "location": None, "orient": None, "halo": None}
    match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    if match:
        entry["location"] = (int(match.group(2)), int(match.group(3)))
        entry["orient"] = match.group(4)
    match = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", text)
    if match:
        entry["halo"] = tuple(int(match.group(index)) for index in range(1, 5))
    design["components"][name] = entry


def read_pin(design, text):
    tokens = text.split()
    name = unescape(tokens[1])
    layer = re.search(r"\+ LAYER (\S+)", text)
    placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    design["pins"][name] = {
        "supply": bool(re.search(r"\+ USE (POWER|GROUND)", text)),
        "layer": layer.group(1) if layer else None,
        "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
    }


def read_net(design, text):
    tokens = text.split()
    name = unescape(tokens[1])
    connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
    design["nets"][name] = [(unescape(instance), pin) for instance, pin in connections]
    for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
        design["wired_layers"].add(layer)


def read_lef_sizes(paths):
    """Width and height in microns of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                tokens = line.split()
                if len(tokens) >= 2 and tokens[0] == "MACRO":
                    master = tokens[1]
                elif master and len(tokens) >= 4 and tokens[0] == "SIZE":
                    sizes[master] = (float(tokens[1]), float(tokens[3]))
    return sizes


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures.append(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--checks", default="utilization,outline,macros,pins,layers,chains")
    args = parser.parse_args()
    checks = set(args.checks.split(","))

    settings = read_config(args.config)
    report = Report()
    print("reading " + args.def_file)
    design = read_def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    units = design["units"]
    x0, y0, x1, y1 = design["die"]

    # Utilization against the band of the flow: cells, taps and macros over the core
    if "utilization" in checks:
        margin = float(settings["CORE_MARGIN_UM"]) * units
        core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) / float(units * units)
        used = 0.0
        for entry in design["components"].values():
            width, height = sizes[entry["master"]]
            if not entry["master"].startswith(("FILLER", "DECAP")):
                used += width * height
        low, high = (float(value) for value in settings["UTIL_BAND"].split())
        utilization = 100.0 * used / core_area
        report.check(low <= utilization <= high,
                     "utilization %.1f%% within %.0f%% to %.0f%%" % (utilization, low, high))

    # Outline frozen at RTL freeze, and its ratio
    if "outline" in checks:
        width = (x1 - x0) / float(units)
        height = (y1 - y0) / float(units)
        frozen = (float(settings["DIE_WIDTH_UM"]), float(settings["DIE_HEIGHT_UM"]))
        report.check(abs(width - frozen[0]) < 0.005 and abs(height - frozen[1]) < 0.005,
                     "die %.2f x %.2f um, frozen at %.2f x %.2f um" % (width, height, frozen[0], frozen[1]))
        ratio = (x1 - x0) / float(y1 - y0)
        target = float(settings["ASPECT_RATIO"])
        report.check(abs(ratio - target) <= 0.02 * target,
                     "outline %.2f x %.2f um, ratio %.3f against %.2f" % (width, height, ratio, target))
    if "macros" in checks:
        check_macros(report, design, sizes, settings)
    if "pins" in checks:
        check_pins(report, design)
    if "layers" in checks:
        check_layers(report, design, settings)
    if "chains" in checks:
        check_chains(report, design, settings, args.chains)

    if report.failures:
        print("check_floorplan: %d failures" % len(report.failures))
        return 1
    print("check_floorplan: all passed")
    return 0


def check_macros(report, design, sizes, settings):
    """Orientation N or FN, a halo on each, and pairs facing across a pin channel."""
    units = design["units"]
    macros = {name: entry for name, entry in design["components"].items()
              if entry["master"].startswith(MACRO_PREFIX)}
    report.check(len(macros) == 21, "%d macros placed" % len(macros))
    bad_orient = [name for name, entry in macros.items() if entry["orient"] not in ("N", "FN")]
    report.check(not bad_orient, "macro orientations N or FN" + (": " + ", ".join(bad_orient[:4]) if bad_orient else ""))
    no_halo = [name for name, entry in macros.items() if not entry["halo"] or min(entry["halo"]) <= 0]
    report.check(not no_halo, "every macro has a halo" + (": " + ", ".join(no_halo[:4]) if no_halo else ""))

    rows = collections.defaultdict(list)
    for name, entry in macros.items():
        if entry["location"] is None:
            continue
        width, height = sizes[entry["master"]]
        x, y = entry["location"]
        pin_edge = x if entry["orient"] == "N" else x + int(round(width * units))
        rows[y].append((x, name, entry["orient"], pin_edge, int(round(width * units))))
    channel_max = 4 * float(settings["PIN_CHANNEL_UM"]) * units
    lonely = []
    for y, row in rows.items():
        row.sort()
        index = 0
        while index < len(row):
            x, name, orient, pin_edge, width = row[index]
            if orient == "FN" and index + 1 < len(row) and row[index + 1][2] == "N":
                gap = row[index + 1][3] - pin_edge
                if 0 < gap <= channel_max:
                    index += 2
                    continue
            lonely.append(name)
            index += 1
    macro_rows = len(rows)
    report.check(len(lonely) <= macro_rows,
                 "macros face each other in pairs across a pin channel (%d unpaired in %d rows)" % (len(lonely), macro_rows))


def check_pins(report, design):
    """Each port on the edge that the floorplan plans for its interface."""
    units = design["units"]
    x0, y0, x1, y1 = design["die"]
    width_dbu = x1 - x0
    misplaced = []
    for name, pin in design["pins"].items():
        if pin["supply"]:
            continue
        if pin["location"] is None:
            misplaced.append(name + " unplaced")
            continue
        px, py = pin["location"]
        if px <= x0 + units:
            side = "west"
        elif px >= x1 - units:
            side = "east"
        elif py >= y1 - units:
            side = "north"
        elif py <= y0 + units:
            side = "south"
        else:
            side = "inside"
        middle = abs(px - (x0 + x1) / 2.0) <= width_dbu / 6.0
        for pattern, planned in PIN_SIDES:
            if pattern.match(name):
                if planned == "south middle" and not (side == "south" and middle):
                    misplaced.append("%s on %s, away from the middle" % (name, side))
                elif planned != "south middle" and side != planned:
                    misplaced.append("%s on %s" % (name, side))
                break
    report.check(not misplaced, "pins on their planned sides" + (": " + ", ".join(misplaced[:5]) if misplaced else ""))


def check_layers(report, design, settings):
    """Signal pins and wires on M7 at most."""
    top = settings["TOP_ROUTING"]
    allowed = ROUTING_LAYERS[:ROUTING_LAYERS.index("M7") + 1]
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["layer"] and not pin["supply"]}
    high_layers = sorted((pin_layers | design["wired_layers"]) - set(allowed))
    report.check(top in allowed and not high_layers,
                 "signal layers up to %s, limit M7" % top + (": found " + ", ".join(high_layers) if high_layers else ""))


def check_chains(report, design, settings, path):
    """Chains per domain, each on one controller's tree and stitched as listed."""
    pin_net = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if pin in OUTPUT_PINS:
                driver[net] = (instance, pin)
    masters = {name: entry["master"] for name, entry in design["components"].items()}

    def source(net):
        """The driver of a net, looking back through buffers."""
        for _ in range(64):
            found = driver.get(net)
            if found is None or not masters.get(found[0], "").startswith("BUF"):
                return found
            net = pin_net.get((found[0], "A"))
        return None

    def domain_of(instance):
        found = source(pin_net.get((instance, "CLK")))
        if found is None:
            return None
        match = OCC_OUTPUT.match(found[0])
        if not match:
            return None
        return "core" if match.group(1) == "u_core_occ" else "ring"

    chains = collections.OrderedDict()
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            chain, domain, position, instance = line.split()
            chains.setdefault(chain, {"domain": domain, "flops": []})["flops"].append(unescape(instance))
    counts = collections.Counter(chain["domain"] for chain in chains.values())
    report.check(counts["core"] == int(settings["CORE_CHAINS"]) and counts["ring"] == int(settings["RING_CHAINS"]),
                 "%d core and %d ring chains" % (counts["core"], counts["ring"]))
    mixed = []
    broken = []
    for name, chain in chains.items():
        previous = None
        for instance in chain["flops"]:
            domain = domain_of(instance)
            if domain != chain["domain"]:
                mixed.append("%s in %s (clock %s)" % (instance, name, domain))
            if previous is not None and source(pin_net.get((instance, "SI"))) != (previous, "QN"):
                broken.append("%s after %s" % (instance, previous))
            previous = instance
    report.check(not mixed, "every chain keeps to one domain" + (": " + "; ".join(mixed[:4]) if mixed else ""))
    report.check(not broken, "chains stitched as listed" + (": " + "; ".join(broken[:4]) if broken else ""))
    for domain in ("core", "ring"):
        lengths = [len(chain["flops"]) for chain in chains.values() if chain["domain"] == domain]
        if lengths:
            report.check(max(lengths) - min(lengths) <= max(2, max(lengths) // 100),
                         "%s chains balanced, %d to %d flops" % (domain, min(lengths), max(lengths)))
    ends = [chain["flops"][-1] for chain in chains.values() if "first_stage" in chain["flops"][-1]]
    report.check(not ends, "no chain ends on a synchronizer's first stage" + (": " + ", ".join(ends) if ends else ""))


if __name__ == "__main__":
    sys.exit(main())
