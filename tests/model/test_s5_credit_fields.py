# Credit fields at full rate

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import DIES, KIND_RECORD, Rules  # noqa: E402
from pbx_system import RingOnly  # noqa: E402

CYCLES = 6000
FEED_UNTIL = 5000
WINDOW = (1000, 5000)
MIN_RATE = 0.98


def console(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say


def two_streams(rules, say):
    # Die 0 sends to die 1 and die 1 to die 2, each in every ring cycle
    rng = random.Random(13)
    ring = RingOnly(rules)
    counts = {}
    for cycle in range(CYCLES):
        if cycle < FEED_UNTIL:
            ring.feed(0, 1, 8)
            ring.feed(1, 2, 8)
        # Drain at about the core rate, 1.2 entries per ring cycle on average
        for die in (1, 2):
            ring.drain(die, rng.choice((0, 1, 1, 2, 2)))
        ring.step()
        if cycle in WINDOW:
            counts[cycle] = (ring.senders[0].sent[1][KIND_RECORD],
                             ring.senders[1].sent[2][KIND_RECORD])
        if cycle % 2000 == 0:
            say(f"  ring cycle {cycle}")
    # Let every credit come home
    for _ in range(2000):
        if ring.settled():
            break
        for die in (1, 2):
            ring.drain(die, 2)
        ring.step()
    length = WINDOW[1] - WINDOW[0]
    rates = [(last - first) / length for first, last in zip(counts[WINDOW[0]], counts[WINDOW[1]])]
    receivers = ring.receivers
    figures = dict(
        rates=rates,
        overwrites=sum(receiver.overwrites for receiver in receivers),
        fills=[receiver.fills for receiver in receivers],
        min_gap=min(receiver.min_fill_gap for receiver in receivers if receiver.fills > 1),
        settled=ring.settled(),
        credits=[sender.credits for sender in ring.senders],
    )
    say(f"  die 0 to 1 at {rates[0]:.3f} and die 1 to 2 at {rates[1]:.3f} flits per ring cycle")
    say(f"  credit fields filled per die {figures['fills']}, closest fills "
        f"{figures['min_gap']} cycles apart, {figures['overwrites']} valid fields overwritten")
    say(f"  after the drain: counters {figures['credits']}")
    return figures


def check_two_streams(figures):
    assert min(figures["rates"]) >= MIN_RATE
    assert figures["overwrites"] == 0
    assert figures["min_gap"] >= 4
    assert figures["settled"]
    assert all(figures["credits"][die][other] == 64
               for die in range(DIES) for other in range(DIES) if die != other)


def test_credit_fields_at_full_rate(capsys):
    say = console(capsys)
    say("\nS5 ring 0, 1, 2, 3 with die 0 sending to die 1 and die 1 to die 2")
    check_two_streams(two_streams(Rules(), say))


def test_overwriting_credit_fields_fails(capsys):
    say = console(capsys)
    say("\nS5 the same with credit fields filled over valid ones")
    figures = two_streams(Rules(credit_overwrite=True), say)
    with pytest.raises(AssertionError) as failure:
        check_two_streams(figures)
    say(f"  check fails as expected when fields are overwritten: {str(failure.value).splitlines()[0]}")
