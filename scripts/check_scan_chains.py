#!/usr/bin/env python3
"""Scan chain check"""

import argparse
import collections
import re
import sys

from def_reader import LayoutError, read_def, read_lef, unescape

CONTROLLER_OUTPUT = re.compile(r"^(u_core_occ|u_ring_occ)\.u_clock_or\.u_cell$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
UNCHAINED_REASONS = [
    (re.compile(r"^u_reset\."), "reset synchronizer"),
    (re.compile(r"^u_(core|ring)_occ\."), "clock controller"),
    (re.compile(r"^spare_"), "spare"),
]
SPARE = re.compile(r"^spare_")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text, details=()):
        print(("pass  " if passed else "FAIL  ") + text, flush=True)
        for line in list(details)[:6]:
            print("      " + line)
        if not passed:
            self.failures += 1


def read_chains(path):
    chains = collections.OrderedDict()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            match = re.match(r"^(core|ring)(\d+)$", fields[0]) if len(fields) == 4 else None
            if not match or match.group(1) != fields[1] or not fields[2].isdigit():
                raise LayoutError("%s:%d: cannot read %r" % (path, number, line.strip()))
            chain = chains.setdefault(fields[0], {"domain": fields[1], "index": int(match.group(2)), "flops": []})
            if int(fields[2]) != len(chain["flops"]):
                raise LayoutError("%s:%d: position %s out of order" % (path, number, fields[2]))
            chain["flops"].append(unescape(fields[3]))
    if not chains:
        raise LayoutError(path + " lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--core-chains", type=int, required=True)
    parser.add_argument("--ring-chains", type=int, required=True)
    parser.add_argument("--balance", type=int, default=1, help="largest length difference within a domain")
    args = parser.parse_args()

    print("reading " + args.def_file, flush=True)
    try:
        sites, masters = read_lef(args.lef)
        design = read_def(args.def_file)
        chains = read_chains(args.chains)
    except (OSError, LayoutError) as error:
        print("error: %s" % error)
        return 2
    components = design["components"]
    unknown = sorted({entry["master"] for entry in components.values()} - set(masters))
    if unknown:
        print("error: masters in no LEF: " + ", ".join(unknown[:5]))
        return 2
    print("%d components, %d nets, %d chains listed" % (len(components), len(design["nets"]), len(chains)), flush=True)

    # Index drivers and pin nets
    pin_net = {}
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif masters[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                driver[net] = (instance, pin)

    def source(net):
        """The driver of a net, looking back through buffers."""
        for _ in range(64):
            found = driver.get(net)
            if found is None or found[0] == "PIN" or not components[found[0]]["master"].startswith("BUF"):
                return found
            net = pin_net.get((found[0], "A"))
        return None

    def domain_of(instance):
        found = source(pin_net.get((instance, "CLK")))
        match = CONTROLLER_OUTPUT.match(found[0]) if found else None
        if not match:
            return None
        return "core" if match.group(1) == "u_core_occ" else "ring"

    # Chains per domain
    counts = collections.Counter(chain["domain"] for chain in chains.values())
    expected = {"core": args.core_chains, "ring": args.ring_chains}
    indices_ok = all(sorted(chain["index"] for chain in chains.values() if chain["domain"] == domain)
                     == list(range(expected[domain])) for domain in expected)
    report = Report()
    report.check(counts == collections.Counter(expected) and indices_ok,
                 "%d core and %d ring chains, expected %d and %d"
                 % (counts["core"], counts["ring"], expected["core"], expected["ring"]))

    # Every scan flop on exactly one chain
    spares = {name for name in components if SPARE.match(name)}
    scan_flops = {name for name, entry in components.items() if entry["master"].startswith("SDFH")} - spares
    listed = collections.Counter(flop for chain in chains.values() for flop in chain["flops"])
    chained_spares = sorted(spares & set(listed))
    report.check(not chained_spares, "no spare cell on a chain (%d spares)" % len(spares), chained_spares)
    twice = sorted(flop for flop, count in listed.items() if count > 1)
    missing = sorted(scan_flops - set(listed))
    not_scan = sorted(set(listed) - scan_flops)
    report.check(not twice and not missing and not not_scan,
                 "%d scan flops, each on exactly one chain" % len(scan_flops),
                 ["on two chains: " + name for name in twice] + ["on no chain: " + name for name in missing]
                 + ["listed but no scan flop in the DEF: " + name for name in not_scan])

    # Clock domain of every flop
    print("tracing the clock of %d flops" % len(listed), flush=True)
    mixed = []
    for name, chain in chains.items():
        for flop in chain["flops"]:
            domain = domain_of(flop) if flop in scan_flops else None
            if domain != chain["domain"]:
                mixed.append("%s on %s, clocked by %s" % (flop, name, domain or "neither controller"))
    report.check(not mixed, "every flop on a chain of its clock's domain (%d off)" % len(mixed), mixed)

    # Stitching in listed order
    broken = []
    for name, chain in chains.items():
        flops = chain["flops"]
        scan_in = "scan_%s_in[%d]" % (chain["domain"], chain["index"])
        scan_out = "scan_%s_out[%d]" % (chain["domain"], chain["index"])
        expected_feed = ("PIN", scan_in)
        for flop in flops:
            feed = source(pin_net.get((flop, "SI")))
            if feed != expected_feed:
                broken.append("%s SI fed by %s, not %s" % (flop, "/".join(feed) if feed else "nothing",
                                                          "/".join(expected_feed)))
            if source(pin_net.get((flop, "SE"))) != ("PIN", "scan_en"):
                broken.append("%s SE not on scan_en" % flop)
            expected_feed = (flop, "QN")
        out_net = design["pins"].get(scan_out, {}).get("net")
        if source(out_net) != expected_feed:
            broken.append("%s not driven by %s/QN" % (scan_out, flops[-1]))
    report.check(not broken, "chains stitched from scan_*_in to scan_*_out in listed order", broken)

    # Chain ends and lengths
    ends = [chain["flops"][-1] for chain in chains.values() if "first_stage" in chain["flops"][-1]]
    report.check(not ends, "no chain ends on a synchronizer's first stage", ends)
    for domain in ("core", "ring"):
        lengths = [len(chain["flops"]) for chain in chains.values() if chain["domain"] == domain]
        if lengths:
            report.check(max(lengths) - min(lengths) <= args.balance,
                         "%s chains %d to %d flops, within %d of each other"
                         % (domain, min(lengths), max(lengths), args.balance))
    longest = max(chains.items(), key=lambda item: len(item[1]["flops"]))
    print("longest chain %s, %d flops" % (longest[0], len(longest[1]["flops"])))

    # Sequential cells off the chains
    unexplained = []
    reasons = collections.Counter()
    print("sequential cells off the chains:")
    for name in sorted(components):
        master = components[name]["master"]
        if not SEQUENTIAL.match(master) or name in listed:
            continue
        reason = next((text for pattern, text in UNCHAINED_REASONS if pattern.match(name)), None)
        if reason is None or (master.startswith("SDF") and reason != "spare"):
            unexplained.append("%s (%s)" % (name, master))
            continue
        reasons[reason] += 1
        print("      %-60s %-26s %s" % (name, master, reason))
    report.check(not unexplained, "every sequential cell off the chains has a reason (%s)"
                 % ", ".join("%d %s" % (count, reason) for reason, count in sorted(reasons.items())), unexplained)

    if report.failures:
        print("check_scan_chains: %d failed" % report.failures)
        return 1
    print("check_scan_chains: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
