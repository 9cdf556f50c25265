# Watermark share of the ring

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import (  # noqa: E402
    DIES, KIND_WATERMARK, LINK_IDLE, LINK_RECORD, LINK_WATERMARK, OLD_WATERMARK_RULES, Rules,
)
from pbx_system import (  # noqa: E402
    System, local_workload, quadrant_map, single_die_workload, uniform_map,
)

CREDITS = 64
WARMUP = 2000
WINDOW = 6000
MAX_WATERMARK_SHARE = 0.10
MIN_INPUT_RATE = 800


def console(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say


def one_remote(rules, say):
    # Every record enters die 0 and is owned by die 1 alone
    system = System(rules, log=say)
    system.configure(CREDITS, uniform_map(1))
    system.start(40000, single_die_workload(random.Random(1), 0))
    system.run(WARMUP)
    window = system.measure(WINDOW, every=2000, label="one remote")
    link = window["links"][0]
    sent = window["sent"][0]
    figures = dict(
        records=1000 * link[LINK_RECORD] / window["ring_cycles"],
        watermarks=1000 * link[LINK_WATERMARK] / window["ring_cycles"],
        own_watermarks=1000 * sum(sent[die][KIND_WATERMARK] for die in range(DIES)) / window["ring_cycles"],
        watermark_share=link[LINK_WATERMARK] / window["ring_cycles"],
        input_rate=1000 * window["accepted"][0] / window["core_cycles"],
        binner_rate=1000 * window["binned"][1] / window["core_cycles"],
        order_errors=len(system.order_errors()),
    )
    say(f"  die 0 output per 1000 ring cycles: {figures['records']:.0f} records, "
        f"{figures['watermarks']:.0f} watermarks ({figures['own_watermarks']:.0f} of them "
        f"from die 0), share {figures['watermark_share']:.3f}")
    say(f"  die 0 input {figures['input_rate']:.0f} and die 1 binner "
        f"{figures['binner_rate']:.0f} records per 1000 core cycles")
    return figures


def check_one_remote(figures):
    assert figures["order_errors"] == 0
    assert figures["watermark_share"] <= MAX_WATERMARK_SHARE
    assert figures["input_rate"] >= MIN_INPUT_RATE


def test_one_remote_owner(capsys):
    say = console(capsys)
    say("\nR2 one remote owner, watermark rules as specified")
    check_one_remote(one_remote(Rules(), say))


def test_one_remote_owner_old_rules_fail(capsys):
    say = console(capsys)
    say("\nR2 one remote owner, watermark on every record and plain round-robin")
    figures = one_remote(Rules(**OLD_WATERMARK_RULES), say)
    with pytest.raises(AssertionError) as failure:
        check_one_remote(figures)
    say(f"  check fails as expected with the old rules: {str(failure.value).splitlines()[0]}")


def local_only(rules, say):
    # Each die draws only into its own quadrant
    system = System(rules, log=say)
    system.configure(CREDITS, quadrant_map())
    system.start(60000, local_workload(random.Random(2)))
    system.run(1000)
    window = system.measure(3000, every=1500, label="local only")
    shares = [counts[LINK_WATERMARK] / window["ring_cycles"] for counts in window["links"]]
    idle = [counts[LINK_IDLE] / window["ring_cycles"] for counts in window["links"]]
    records = [counts[LINK_RECORD] for counts in window["links"]]
    rates = [1000 * count / window["core_cycles"] for count in window["accepted"]]
    binned = [1000 * count / window["core_cycles"] for count in window["binned"]]
    say("  watermark share per link " + ", ".join(f"{share:.2f}" for share in shares)
        + "; idle " + ", ".join(f"{share:.2f}" for share in idle))
    say("  input per die " + ", ".join(f"{rate:.0f}" for rate in rates)
        + ", binner per die " + ", ".join(f"{rate:.0f}" for rate in binned)
        + " per 1000 core cycles")
    return dict(shares=shares, records=records, rates=rates, binned=binned,
                order_errors=len(system.order_errors()))


def test_local_only_traffic(capsys):
    say = console(capsys)
    say("\nR2 four dies, local traffic only, rules as specified")
    figures = local_only(Rules(), say)
    say("R2 four dies, local traffic only, old rules for comparison")
    old = local_only(Rules(**OLD_WATERMARK_RULES), say)
    assert figures["order_errors"] == 0
    assert figures["records"] == [0] * DIES
    assert min(figures["rates"]) >= 990
    assert min(figures["binned"]) >= 990
    assert old["order_errors"] == 0
