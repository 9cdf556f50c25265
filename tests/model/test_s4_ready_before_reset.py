# prim_ready and the CORE logic reset

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import ResetControl, Rules  # noqa: E402

CORE_PS = 888.888
RING_PS = 1000.0
APERTURE_PS = 20.0
READY_LIMIT = 32
CASES = 400


def console(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say


def sample(pulse, edge, rng):
    # Capture of the first synchronizer flop; a pin change inside the aperture resolves either way
    if pulse is None:
        return False
    fall, rise = pulse
    if abs(edge - fall) < APERTURE_PS or abs(edge - rise) < APERTURE_PS:
        return rng.random() < 0.5
    return fall <= edge < rise


def one_case(rules, core_pulse, ring_pulse, rng):
    control = ResetControl(rules)
    edges = [3000 + index * CORE_PS for index in range(80)]
    ready = []
    captured = []
    faults = []
    for index, edge in enumerate(edges):
        # Check the cycle that ends at this edge
        if control.core_reset and control.prim_ready:
            faults.append(f"logic reset at edge {index} while prim_ready is high")
        core_seen = sample(core_pulse, edge, rng)
        ring_seen = sample(ring_pulse, edge, rng)
        control.step(core_seen, ring_seen, True)
        ready.append(control.prim_ready)
        captured.append(core_seen or ring_seen)

    # Compare against the reset window
    pulses = [pulse for pulse in (core_pulse, ring_pulse) if pulse is not None]
    fall = min(pulse[0] for pulse in pulses)
    release = max(pulse[1] for pulse in pulses)
    first_after_fall = next(index for index, edge in enumerate(edges) if edge > fall)
    first_capture = captured.index(True)
    last_capture = len(captured) - 1 - captured[::-1].index(True)
    low_from = first_capture + 2
    if any(ready[low_from:last_capture + 2]):
        faults.append("prim_ready high inside the reset window")
    rise = next((index for index in range(last_capture, len(ready)) if ready[index]), None)
    first_after_release = next(index for index, edge in enumerate(edges) if edge > release)
    if rise is None or rise - first_after_release + 1 > READY_LIMIT:
        faults.append("prim_ready not back within 32 cycles")
    return dict(faults=faults, literal_miss=ready[first_after_fall + 2],
                edges_to_low=low_from - first_after_fall + 1,
                edges_to_ready=None if rise is None else rise - first_after_release + 1)


def sweep(rules, say):
    rng = random.Random(17)
    faults = []
    literal_misses = 0
    worst_low = 0
    worst_ready = 0
    for case in range(CASES):
        # Spread the fall over three core periods, overlap a ring reset in every other case
        fall = 8000 + case * 3 * CORE_PS / CASES
        core_pulse = (fall, fall + 8 * RING_PS + rng.uniform(0, 4000))
        ring_pulse = None
        if case % 2:
            start = fall + rng.uniform(-3000, 6000)
            ring_pulse = (start, start + 8 * RING_PS + rng.uniform(0, 4000))
        result = one_case(rules, core_pulse, ring_pulse, rng)
        faults += [f"case {case}: {fault}" for fault in result["faults"]]
        literal_misses += result["literal_miss"]
        worst_low = max(worst_low, result["edges_to_low"])
        worst_ready = max(worst_ready, result["edges_to_ready"] or 0)
        if case % 100 == 99:
            say(f"  {case + 1} reset phases checked")
    say(f"  prim_ready low by core edge {worst_low} after the pin falls, back within "
        f"{worst_ready} edges of the later release")
    say(f"  cases with prim_ready still high at the third edge after the fall: {literal_misses} "
        f"(fall inside the {APERTURE_PS:.0f} ps aperture)")
    say(f"  faults: {len(faults)}" + (f", first: {faults[0]}" if faults else ""))
    return dict(faults=faults, worst_low=worst_low)


def check_sweep(figures):
    assert figures["faults"] == []
    assert figures["worst_low"] <= 4


def test_ready_falls_before_logic_reset(capsys):
    say = console(capsys)
    say("\nS4 prim_ready register and CORE logic reset over reset phases")
    check_sweep(sweep(Rules(), say))


def test_logic_reset_with_block_fails(capsys):
    say = console(capsys)
    say("\nS4 the same with the CORE logic reset in the same cycle as core_block")
    figures = sweep(Rules(reset_after_ready=False), say)
    with pytest.raises(AssertionError) as failure:
        check_sweep(figures)
    say(f"  check fails as expected when the logic resets before prim_ready falls: {str(failure.value).splitlines()[0]}")
