# Idle refresh on a stalled link

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import DIES, Rules  # noqa: E402
from pbx_system import System, single_die_workload, uniform_map  # noqa: E402

FRAME = 300
RESET_AT = 1500
DRAIN_LIMIT = 6000


def console(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say


def reset_during_stall(rules, say):
    # Die 1 sends a frame to die 2, whose binner stalls until die 2 takes a CORE reset
    system = System(rules, log=say)
    system.configure(64, uniform_map(2))
    system.start(FRAME, single_die_workload(random.Random(5), 1))
    stalled = system.dies[2]
    stalled.bin_ready = lambda cycle: stalled.resets > 0
    system.core_reset(2, system.ring_cycle + RESET_AT, 20)
    system.run(RESET_AT, every=500, label="stalled")
    issued = system.front.done()
    say(f"  at the reset: die 1 accepted {system.dies[1].accepted_records} of {FRAME}, "
        f"every link has its final marker: {issued}")
    start = system.ring_cycle
    quiet = system.run_until(system.quiet, DRAIN_LIMIT, "drain")
    figures = dict(
        issued=issued,
        quiet=quiet,
        drain_cycles=system.ring_cycle - start,
        binned=len(stalled.binned),
        missing=FRAME - len(stalled.binned),
        credits=system.credit_counts(),
        order_errors=len(system.order_errors()),
    )
    state = f"quiet after {figures['drain_cycles']}" if quiet else \
        f"still busy after {figures['drain_cycles']}"
    say(f"  {state} ring cycles, die 2 binned {figures['binned']} records, "
        f"{figures['missing']} not binned")
    return figures


def check_reset_during_stall(figures):
    assert figures["quiet"]
    assert figures["order_errors"] == 0
    assert figures["binned"] > FRAME // 2
    assert all(figures["credits"][die][other] == 64
               for die in range(DIES) for other in range(DIES) if die != other)


def test_idle_refresh_after_reset_elsewhere(capsys):
    say = console(capsys)
    say("\nS1 CORE reset of die 2 while the other links are idle, idle refresh every 256 cycles")
    figures = reset_during_stall(Rules(), say)
    assert figures["issued"]
    check_reset_during_stall(figures)


def test_no_idle_refresh_deadlocks(capsys):
    say = console(capsys)
    say("\nS1 the same without the idle refresh")
    figures = reset_during_stall(Rules(idle_refresh=None), say)
    assert figures["issued"]
    with pytest.raises(AssertionError) as failure:
        check_reset_during_stall(figures)
    say(f"  check fails as expected without the idle refresh: {str(failure.value).splitlines()[0]}")
