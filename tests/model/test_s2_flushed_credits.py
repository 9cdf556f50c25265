# Credits for a flushed ingress queue

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import KIND_RECORD, QUEUE_DEPTH, Rules  # noqa: E402
from pbx_system import System, single_die_workload, uniform_map  # noqa: E402

CREDITS = 64
RESET_AT = 1500
MIN_RATE = 900


def console(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say


def flush_full_queue(rules, say):
    # Fill die 1's queue from die 0, then reset die 1 and send a second frame
    rng = random.Random(5)
    system = System(rules, log=say)
    system.configure(CREDITS, uniform_map(1))
    system.start(300, single_die_workload(rng, 0))
    target = system.dies[1]
    target.bin_ready = lambda cycle: target.resets > 0
    system.core_reset(1, system.ring_cycle + RESET_AT, 20)
    system.run(RESET_AT)
    queued = target.queues[2].used(system.now)
    say(f"  before the reset: {queued} entries queued at die 1, die 0 holds "
        f"{system.dies[0].sender.credits[1]} credits for die 1")
    system.run_until(system.quiet, 4000, "after reset")
    credits = system.dies[0].sender.credits[1]
    say(f"  after the reset: die 0 holds {credits} credits for die 1, "
        f"{target.receiver.dropped} flits dropped during the reset")
    system.start(4000, single_die_workload(rng, 0))
    system.run(500)
    window = system.measure(2000, every=1000, label="second frame")
    rate = 1000 * window["arrived"][1][0][KIND_RECORD] / window["ring_cycles"]
    say(f"  second frame: die 0 to die 1 at {rate:.0f} records per 1000 ring cycles")
    return dict(queued=queued, credits=credits, rate=rate)


def check_flush_full_queue(figures):
    assert figures["credits"] == CREDITS
    assert figures["rate"] >= MIN_RATE


def test_flushed_entries_are_credited(capsys):
    say = console(capsys)
    say("\nS2 CORE reset of die 1 with a full ingress queue")
    figures = flush_full_queue(Rules(), say)
    assert figures["queued"] == QUEUE_DEPTH
    check_flush_full_queue(figures)


def test_flushed_entries_not_credited_fails(capsys):
    say = console(capsys)
    say("\nS2 the same without credits for flushed and dropped entries")
    figures = flush_full_queue(Rules(credit_flushed=False), say)
    assert figures["queued"] == QUEUE_DEPTH
    with pytest.raises(AssertionError) as failure:
        check_flush_full_queue(figures)
    say(f"  check fails as expected without the credits: {str(failure.value).splitlines()[0]}")
