#!/usr/bin/env python3
"""Scan shift results, chain by chain"""

import argparse
import re
import sys
from pathlib import Path

PORTS = [f"core{index}" for index in range(8)] + [f"ring{index}" for index in range(4)]
MINIMUM_COMPARED = 256
SPARE = re.compile(r"spare_\d+_\d+_\d+_\w+$")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    """Chain name to its instances in order"""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit():
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, domain, position, instance = fields
        if not chain.startswith(domain) or chain not in PORTS:
            fail(f"{path}:{number}: chain {chain} in domain {domain} has no scan port")
        stages = chains.setdefault(chain, [])
        if int(position) != len(stages):
            fail(f"{path}:{number}: {chain} position {position} follows position {len(stages) - 1}")
        stages.append(instance.replace("\\", ""))
    missing = [chain for chain in PORTS if chain not in chains]
    if missing:
        fail(f"no chain listed for {', '.join(missing)}")
    return chains


def read_stream(path):
    """Inputs and outputs of every shift cycle, one string per chain"""
    inputs = [[] for _ in PORTS]
    outputs = [[] for _ in PORTS]
    cycles = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+) ([01xz]{12}) ([01xz]{12})", line)
        if not match or int(match.group(1)) != cycles:
            fail(f"{path}:{number}: unparsed line: {line}")
        for chain in range(len(PORTS)):
            inputs[chain].append(match.group(2)[chain])
            outputs[chain].append(match.group(3)[chain])
        cycles += 1
    if not cycles:
        fail(f"{path} holds no cycles")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def mismatches(inputs, outputs, delay, invert):
    """Compared cycles and mismatches for a chain of the given length"""
    expected = inputs[:len(inputs) - delay]
    if invert:
        expected = expected.translate(str.maketrans("01", "10"))
    seen = outputs[delay:]
    return len(expected), sum(1 for want, got in zip(expected, seen) if want != got)


def measured_length(inputs, outputs):
    """The shortest delay at which the output repeats the input, either polarity"""
    inverted = inputs.translate(str.maketrans("01", "10"))
    for delay in range(1, len(inputs) - MINIMUM_COMPARED + 1):
        for invert, source in ((False, inputs), (True, inverted)):
            if outputs[delay:] == source[:len(inputs) - delay]:
                return delay, invert
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chain list: chain domain position instance")
    parser.add_argument("--stream", required=True, help="cycle inputs outputs, from the testbench")
    parser.add_argument("--netlist", help="netlist whose scan flops must all be listed")
    args = parser.parse_args()

    for path in filter(None, [args.chains, args.stream, args.netlist]):
        if not Path(path).is_file():
            fail(f"missing {path}")
    chains = read_chains(args.chains)
    inputs, outputs = read_stream(args.stream)
    cycles = len(inputs[0])
    print(f"scan check: {sum(len(stages) for stages in chains.values())} listed stages, {cycles} shift cycles",
          flush=True)

    # Compare each chain at its listed length
    failures = 0
    print(f"{'chain':6} {'listed':>6} {'measured':>9} {'compared':>9} {'wrong':>6}  result")
    for index, chain in enumerate(PORTS):
        length = len(chains[chain])
        if cycles - length < MINIMUM_COMPARED:
            fail(f"{cycles} cycles leave fewer than {MINIMUM_COMPARED} bits to compare on {chain}")
        invert = length % 2 == 1
        if any(bit not in "01" for bit in inputs[index]):
            fail(f"unknown input bits on {chain}")
        compared, wrong = mismatches(inputs[index], outputs[index], length, invert)
        measured, measured_invert = measured_length(inputs[index], outputs[index])
        if measured is None:
            measured_text = "none"
        else:
            measured_text = f"{measured}{'' if measured_invert == (measured % 2 == 1) else '*'}"
        result = "pass" if wrong == 0 and measured == length else "FAIL"
        if result != "pass":
            failures += 1
        print(f"{chain:6} {length:6} {measured_text:>9} {compared:9} {wrong:6}  {result}", flush=True)

    # Every scan flop of the netlist is listed, and every listed stage is a scan flop
    if args.netlist:
        text = Path(args.netlist).read_text()
        scan_flops = {re.sub(r"^\\", "", name).strip()
                      for name in re.findall(r"^\s*SDFH\w+\s+(\\\S+\s|\w+)", text, re.M)}
        listed = {stage for stages in chains.values() for stage in stages}
        # Spare cells stay off the chains, and their names say what they are
        spares = {name for name in scan_flops if SPARE.match(name)}
        if spares & listed:
            failures += 1
            print(f"FAIL: {len(spares & listed)} spare scan flops on a chain, "
                  f"{sorted(spares & listed)[0]} the first", flush=True)
        unlisted = scan_flops - listed - spares
        unknown = listed - scan_flops
        print(f"netlist: {len(scan_flops)} scan flops, {len(spares)} spares off the chains, {len(unlisted)} not listed, "
              f"{len(unknown)} listed stages that are not scan flops", flush=True)
        if unlisted or unknown:
            for name in sorted(unknown)[:5] + sorted(unlisted)[:5]:
                print(f"  {name}")
            failures += 1
            print("FAIL: the chain list and the netlist's scan flops differ", flush=True)

    if failures:
        fail(f"{failures} failures; * marks a polarity that does not match the measured length")
    print(f"PASS: {len(PORTS)} chains shift as listed")


if __name__ == "__main__":
    main()
