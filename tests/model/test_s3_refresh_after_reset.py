# No idle refresh before the first marker

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import Rules  # noqa: E402
from pbx_system import System, screen_size, triangle, uniform_map  # noqa: E402

FIRST_TAG = 39900
FRAME = 3000
HOLDOFF = 600


def console(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say


def dies_0_and_2(rng):
    width, height = screen_size()

    def assign(tag):
        return rng.choice((0, 2)), (triangle(rng, 0, 0, width, height, 48), rng.getrandbits(58))
    return assign


def late_marker(rules, say):
    # Reset die 2 and hold its link idle for longer than the refresh interval
    system = System(rules, first_tag=FIRST_TAG, log=say)
    system.configure(64, uniform_map(1))
    system.start(FRAME, dies_0_and_2(random.Random(7)))
    system.core_reset(2, system.ring_cycle + 600, 20, holdoff=HOLDOFF)
    system.run_until(system.quiet, 8000, "frame")
    early = system.dies[2].early_watermarks
    errors = system.order_errors()
    figures = dict(early=early, order_errors=errors, binned=len(system.dies[1].binned))
    say(f"  tags {FIRST_TAG} to {FIRST_TAG + FRAME - 1}, die 1 binned {figures['binned']} records")
    say(f"  watermarks written by die 2 before its marker: {len(early)}"
        + (f", first tag {early[0][2]}" if early else ""))
    say(f"  draw-order errors at the binners: {len(errors)}"
        + (f", first {errors[0][2]} after {errors[0][1]}" if errors else ""))
    return figures


def check_late_marker(figures):
    assert figures["early"] == []
    assert figures["order_errors"] == []
    assert figures["binned"] > FRAME // 2


def test_no_refresh_before_marker(capsys):
    say = console(capsys)
    say("\nS3 CORE reset of die 2 with its marker held back 600 core cycles")
    check_late_marker(late_marker(Rules(), say))


def test_refresh_of_reset_tag_fails(capsys):
    say = console(capsys)
    say("\nS3 the same with a refresh of the reset value 0 of the last tag")
    figures = late_marker(Rules(refresh_without_last_tag=True), say)
    with pytest.raises(AssertionError) as failure:
        check_late_marker(figures)
    say(f"  check fails as expected with the early refresh: {str(failure.value).splitlines()[0]}")
