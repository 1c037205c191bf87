# Partition run table

import importlib.util
import os

# Load the system bench's table under a name of its own
SOURCE_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "cases.py")
_spec = importlib.util.spec_from_file_location("system_cases", SOURCE_TABLE)
system_cases = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(system_cases)
CYCLE0 = system_cases.CYCLE0

# A run starts four reset cycles before the source's cycle 0
PREAMBLE = 4
FIRST = CYCLE0 - PREAMBLE


def reset(first, last):
    return ("reset", first, last)


def stop(first, last):
    return ("stop", first, last)


def test_mode(first, last):
    return ("test_mode", first, last)


def wind_up(first, last):
    return ("wind_up", first, last)


def wind_down(first, last):
    return ("wind_down", first, last)


def run(name, source, channel, purpose, length=None, events=()):
    return {"name": name, "source": source, "channel": channel, "purpose": purpose,
            "first": FIRST, "length": length, "events": list(events)}


RUNS = [
    run("workload", "workload", 1,
        "Channel 1 of the workload over the whole run: sweeps of its offset in the "
        "search, the close-in, engine weights and stat reads in tracking. Gives the "
        "partition's power activity."),
    run("carrier", "carrier", 2,
        "Channel 2 of carrier: a 498 kHz carrier held by the loop at gains of its own, "
        "then a 1 ms fade with the loop held, FADE and the relock."),
    run("search", "search", 0,
        "Channel 0 of search: the reference at offsets 512, 1,023 and 0 in the three "
        "passes, each set while the buffer still holds fewer samples than the offset "
        "reaches back.", length=70000),
    run("offsets", "offsets", 3,
        "Channel 3 of offsets: offsets 1 and then 0, both read from the staging "
        "registers."),
    run("bursts", "bursts", 1,
        "Channel 1 of bursts: invalid bursts seen through offsets 400 and 800, and the "
        "source's core reset in traffic followed by offset 800 with stale words in the SRAM."),
    run("loops_low", "loops", 2,
        "Channel 2 of loops: the largest gains, the frequency word at the NCO's negative "
        "limit from about cycle 3,800. After the source ends, full-scale samples meet a "
        "decision in every cycle that is turned a quarter turn from their slice, so that "
        "the phase error keeps one sign. This winds the integrator down to its lower rail, "
        "up to its upper rail and back down through the NCO's range, with about 500 "
        "cycles at each rail.",
        events=[wind_down(15971, 37749), wind_up(37750, 76649), wind_down(76650, 93899)]),
    run("loops_high", "loops", 3,
        "Channel 3 of loops: the frequency word at the positive limit from about cycle "
        "6,500, with the phase index passing a boundary at the limit."),
    run("steps", "steps", 1,
        "Channel 1 of steps: a 150 kHz carrier offset and its loop closed from the reset "
        "gains at cycle 4,000."),
    run("weights", "weights", 1,
        "Channel 1 of weights: manual weights across a block end, the snapshot held "
        "by stat_sel over the end of block 5, and the engine's weights of two updates."),
    run("reset_async", "offsets", 0,
        "Channel 0 of offsets with rst_n asserted inside a cycle in traffic and released "
        "after two edges, twice. Offsets 1,023 and then 1,022 stay on the port, so that "
        "the first 1,023 reads after each release meet old samples in the SRAM and must "
        "give the invalid sample.",
        events=[reset(3000, 3001), reset(6200, 6201)]),
    run("reset_test", "steps", 0,
        "Channel 0 of steps with the clock stopped and rst_n pulsed between two edges "
        "in test mode, while valid samples fill the pipeline.",
        events=[stop(2000, 2005), test_mode(2001, 2004), reset(2002, 2002),
                stop(2601, 2606), test_mode(2602, 2605), reset(2603, 2603)]),
    run("reset_held", "reset_core", 1,
        "Channel 1 of reset_core: the source's 26 core resets, each held over 30 to 62 "
        "edges in traffic, and one of its own over 12 edges.",
        events=[reset(2200, 2211)]),
]
