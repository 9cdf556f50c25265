#!/usr/bin/env python3
"""Cut one clock controller out of the flat netlist"""

import argparse
import re
import sys
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PORTS = ("scan_clk", "test_mode", "scan_en", "scan_trigger")
CONSTANT = re.compile(r"^\d*'[bh][01xz]+$")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def simulation_master(master):
    return FLAVOUR.sub("_ASAP7_75t_R", master)


def read_models(paths):
    """Pin directions and kind of every kit cell model"""
    models = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            outputs = set()
            for declaration in re.finditer(r"^\s*output\s+(?:reg\s+)?([\w\s,]+);", body, re.M):
                outputs.update(pin.strip() for pin in declaration.group(1).split(","))
            sequential = re.search(r"\baltos_(dff|latch)", body) is not None
            models[name] = (outputs, sequential)
    return models


def read_netlist(path):
    """Ports, instances and assigns of a flat structural netlist"""
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs = set()
    outputs = set()
    instances = {}
    assigns = {}
    module_seen = False
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(None, 1)[0]
        if head == "module":
            if module_seen:
                fail(f"{path} holds more than one module")
            module_seen = True
            continue
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if not match:
                fail(f"unparsed port declaration: {statement[:80]}")
            names = {match.group(4)}
            if match.group(2) is not None:
                high, low = int(match.group(2)), int(match.group(3))
                names = {f"{match.group(4)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}
            (inputs if head == "input" else outputs).update(names)
            continue
        if head == "wire":
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s*|\S+)$", statement)
            if not match:
                fail(f"unparsed assign: {statement[:80]}")
            assigns[net_key(match.group(1))] = net_key(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unparsed statement: {statement[:80]}")
        master, name, body = match.group(1), net_key(match.group(2)), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        if body.strip() and not pins:
            fail(f"unparsed connections of {name}")
        instances[name] = (master, pins)
    if not module_seen:
        fail(f"{path} holds no module")
    return inputs, outputs, instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--prefix", required=True, help="controller instance, e.g. u_core_occ")
    parser.add_argument("--pll-port", required=True, help="PLL clock port, e.g. core_clk")
    parser.add_argument("--models", nargs="+", required=True, help="kit Verilog cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # Read the cell models and the netlist
    models = read_models(args.models)
    if not models:
        fail("no cell models read")
    print(f"cut: reading {args.netlist}", flush=True)
    inputs, _, instances, assigns = read_netlist(args.netlist)
    print(f"cut: {len(instances)} instances, {len(inputs)} input port bits", flush=True)

    def model_of(name):
        master = simulation_master(instances[name][0])
        if master not in models:
            fail(f"no simulation model for {instances[name][0]} ({name})")
        return models[master]

    # Find the driver of every net
    drivers = {}
    for name, (master, pins) in instances.items():
        if not pins or master.startswith("fakeregfile_"):
            continue
        outputs, _ = model_of(name)
        for pin, net in pins.items():
            if pin in outputs and net:
                drivers[net_key(net)] = name

    # Seed with the controller's own cells
    seeds = {name for name in instances if name.startswith(args.prefix + ".")}
    or_cell = f"{args.prefix}.u_clock_or.u_cell"
    if or_cell not in seeds:
        fail(f"no output gate {or_cell} in the netlist")
    or_outputs, _ = model_of(or_cell)
    clock_net = net_key(instances[or_cell][1][sorted(or_outputs)[0]])

    # Add the fan-in cones of the seeds back to the ports
    wanted_ports = {args.pll_port: "pll_clk"}
    wanted_ports.update({port: port for port in PORTS})
    kept = set(seeds)
    used_ports = set()
    pending = list(seeds)
    while pending:
        name = pending.pop()
        outputs, _ = model_of(name)
        for pin, net in instances[name][1].items():
            if pin in outputs or not net or CONSTANT.match(net):
                continue
            key = net_key(net)
            while key in assigns and key not in drivers:
                key = assigns[key]
            if key in inputs:
                if key not in wanted_ports:
                    fail(f"{name} pin {pin} reaches port {key}, which no controller reads")
                used_ports.add(key)
                continue
            driver = drivers.get(key)
            if driver is None:
                fail(f"net {key} at {name} pin {pin} has no driver")
            if driver in kept:
                continue
            if model_of(driver)[1]:
                fail(f"controller logic reaches the register {driver}")
            kept.add(driver)
            pending.append(driver)
    missing = set(wanted_ports) - used_ports
    if missing:
        fail(f"the controller does not read {', '.join(sorted(missing))}")

    # Rename nets: ports by their controller pin, the rest escaped
    def rename(net):
        if not net or CONSTANT.match(net):
            return net
        key = net_key(net)
        while key in assigns and key not in drivers and key not in inputs:
            key = assigns[key]
        if key in wanted_ports:
            return wanted_ports[key]
        return f"\\{key} "

    lines = [
        f"// Generated by tests/occ/cut_controller.py from {args.netlist}, {args.prefix}",
        "",
        "module pbx_occ (pll_clk, scan_clk, test_mode, scan_en, scan_trigger, clock_out);",
        "  input pll_clk;",
        "  input scan_clk;",
        "  input test_mode;",
        "  input scan_en;",
        "  input scan_trigger;",
        "  output clock_out;",
    ]
    nets = set()
    body = []
    counts = {"registers": 0, "gates": 0}
    for name in sorted(kept):
        master, pins = instances[name]
        counts["registers" if model_of(name)[1] else "gates"] += 1
        connections = ", ".join(f".{pin}({rename(net)})" for pin, net in sorted(pins.items()))
        for net in pins.values():
            renamed = rename(net)
            if renamed.startswith("\\"):
                nets.add(renamed)
        body.append(f"  {simulation_master(master)} \\{name}  ({connections});")
    lines += [f"  wire {net};" for net in sorted(nets)]
    lines.append(f"  assign clock_out = {rename(clock_net)};")
    lines += body
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"cut: {args.prefix}, {counts['registers']} registers and clock gates, {counts['gates']} gates, "
          f"output net {clock_net}, written to {args.out}", flush=True)


if __name__ == "__main__":
    main()
