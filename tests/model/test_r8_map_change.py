# Map change between quiet phases

import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from pbx_ref import Rules, record_owners, tag_distance  # noqa: E402
from pbx_system import System, random_map, random_workload  # noqa: E402

FIRST_TAG = 65000
PHASE = 2000


def console(capsys):
    def say(text):
        with capsys.disabled():
            print(text, flush=True)
    return say


def switch_point(system, first_maps):
    """Index in draw order where delivery moves from the first map to the second, or None."""
    records = system.front.records
    tags = sorted(records, key=lambda tag: tag_distance(tag, FIRST_TAG))
    matches = []
    for tag in tags:
        delivered = system.delivered.get(tag, 0)
        matches.append([record_owners(owners, records[tag])[0] == delivered for owners in first_maps])
    second_from = [True] * (len(tags) + 1)
    for index in range(len(tags) - 1, -1, -1):
        second_from[index] = second_from[index + 1] and matches[index][1]
    first_so_far = True
    for index in range(len(tags) + 1):
        if first_so_far and second_from[index]:
            return index
        if index < len(tags):
            first_so_far = first_so_far and matches[index][0]
    return None


def two_phases(rules, say):
    # Run a phase under map A, write map B, run a second phase
    rng = random.Random(11)
    first_map = random_map(rng)
    second_map = random_map(rng)
    system = System(rules, first_tag=FIRST_TAG, log=say)
    system.configure(64, first_map)
    system.start(PHASE, random_workload(rng))
    system.run(300, every=300, label="phase 1")
    system.write_map(second_map)
    say(f"  map written at ring cycle {system.ring_cycle}")
    system.start(PHASE, random_workload(rng))
    quiet = system.run_until(system.quiet, 8000, "phase 2")
    switch = switch_point(system, (first_map, second_map))
    figures = dict(quiet=quiet, switch=switch, ring_errors=system.ring_errors(),
                   order_errors=len(system.order_errors()),
                   binned=[len(die.binned) for die in system.dies])
    say(f"  binned per die {figures['binned']}, ring errors {figures['ring_errors']}")
    say(f"  every record reaches the owners of one map with the switch at record "
        f"{switch}" if switch is not None else "  no single switch point between the maps")
    return figures


def check_two_phases(figures):
    assert figures["quiet"]
    assert figures["order_errors"] == 0
    assert not any(figures["ring_errors"])
    assert figures["switch"] == PHASE


def test_map_change_between_quiet_phases(capsys):
    say = console(capsys)
    say("\nR8 map change while every link is idle and every store empty")
    check_two_phases(two_phases(Rules(), say))


def test_map_change_under_traffic_fails(capsys):
    say = console(capsys)
    say("\nR8 map change sent while records are still on their way")
    figures = two_phases(Rules(map_when_quiet=False), say)
    with pytest.raises(AssertionError) as failure:
        check_two_phases(figures)
    say(f"  check fails as expected with the map sent under traffic: {str(failure.value).splitlines()[0]}")
