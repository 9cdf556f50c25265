# Hungry field and throttle

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import KIND_RECORD, KIND_WATERMARK, Rules  # noqa: E402
from pbx_system import System, single_die_workload, uniform_map  # noqa: E402

A, B, C = 0, 1, 2
WARMUP = 2000
WINDOW = 6000
MIN_A_TO_C = 880
MIN_C_BINNER = 780

# A hungry die gets a slot within its 32-cycle wait, one trip of its hungry field round
# the ring (16 cycles) and one throttle run of 8 slots, so 64 leaves some margin.
MAX_B_WAIT = 64


def console(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say


def heavy_sender(rules, say):
    # A sends every record to C through B, which sends only watermarks
    system = System(rules, log=say)
    system.configure(64, uniform_map(C))
    system.start(40000, single_die_workload(random.Random(3), A))
    system.run(WARMUP)
    window = system.measure(WINDOW, every=2000, label="A to C")
    waits = system.dies[B].sender.watermark_waits
    b_to_c = waits[0]
    figures = dict(
        a_to_c=1000 * window["arrived"][C][A][KIND_RECORD] / window["ring_cycles"],
        b_to_c=1000 * window["arrived"][C][B][KIND_WATERMARK] / window["ring_cycles"],
        c_binner=1000 * window["binned"][C] / window["core_cycles"],
        b_wait_max=max(max(wait) for wait in waits),
        b_to_c_wait_max=max(b_to_c),
        b_to_c_wait_mean=sum(b_to_c) / len(b_to_c),
        hungry=system.dies[B].sender.hungry_cycles,
        throttled=system.dies[A].stop.throttled_cycles,
        order_errors=len(system.order_errors()),
    )
    say(f"  A to C {figures['a_to_c']:.0f} records and B to C {figures['b_to_c']:.0f} watermarks "
        f"per 1000 ring cycles, C binner {figures['c_binner']:.0f} per 1000 core cycles")
    say(f"  B watermark to C waits at the head: longest {figures['b_to_c_wait_max']}, "
        f"mean {figures['b_to_c_wait_mean']:.1f} ring cycles (longest of all B buckets "
        f"{figures['b_wait_max']})")
    say(f"  B hungry in {figures['hungry']} cycles, A sees a hungry field in "
        f"{figures['throttled']} cycles")
    return figures


def check_heavy_sender(figures):
    assert figures["order_errors"] == 0
    assert figures["a_to_c"] >= MIN_A_TO_C
    assert figures["c_binner"] >= MIN_C_BINNER
    assert figures["b_wait_max"] <= MAX_B_WAIT


def test_heavy_sender_with_throttle(capsys):
    say = console(capsys)
    say("\nR3 ring A, B, C, D with all of A's records owned by C, hungry field and throttle")
    check_heavy_sender(heavy_sender(Rules(), say))


def test_heavy_sender_without_throttle_fails(capsys):
    say = console(capsys)
    say("\nR3 ring A, B, C, D with all of A's records owned by C, no throttle")
    figures = heavy_sender(Rules(throttle=False), say)
    with pytest.raises(AssertionError) as failure:
        check_heavy_sender(figures)
    say(f"  check fails as expected without the throttle: {str(failure.value).splitlines()[0]}")
