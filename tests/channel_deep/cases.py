# Deep-alignment derivative's partition run table

import importlib.util
import os

HERE = os.path.dirname(os.path.abspath(__file__))


def _load(name, path):
    spec = importlib.util.spec_from_file_location(name, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# The derivative's system table supplies the sources, the base's partition
# table the event functions
system_cases = _load("deep_system_cases", os.path.join(HERE, "..", "cases_deep", "cases.py"))
base_runs = _load("base_channel_cases", os.path.join(HERE, "..", "channel", "cases.py"))

# Sources are recorded at 6.25 ns
PERIOD_PS = system_cases.PERIOD_160_PS

reset = base_runs.reset
stop = base_runs.stop
test_mode = base_runs.test_mode
wind_up = base_runs.wind_up
wind_down = base_runs.wind_down
run = base_runs.run

RUNS = [
    run("workload", "workload", 1,
        "Channel 1 of the workload over the whole run: sweeps of its offset over "
        "2,048 offsets in the search, the close-in, engine weights and stat reads "
        "in tracking. Gives the partition's power activity."),
    run("carrier", "carrier", 2,
        "Channel 2 of carrier: a 498 kHz carrier held by the loop at gains of its own, "
        "then a 1 ms fade with the loop held and FADE, up to tracking after the relock.",
        length=290000),
    run("search", "search", 0,
        "Channel 0 of search: the reference at offset 1,024 in pass 0, set while the "
        "buffer holds fewer samples than the offset reaches back, then at 2,047 in "
        "pass 1.", length=126000),
    run("offsets", "offsets", 3,
        "Channel 3 of offsets: offsets 1 and 0 from staging, then 4, 3, 1,501, 1,500, "
        "1,026 and 1,024 set in traffic, each with its blocked or missed samples."),
    run("bursts", "bursts", 1,
        "Channel 1 of bursts: invalid bursts seen through offsets 800 and 1,600, and "
        "two core resets in traffic followed by offsets 1,600 and 1,200 with stale "
        "words in the SRAMs."),
    run("loops_low", "loops", 2,
        "Channel 2 of loops: the largest gains, the frequency word at the NCO's negative "
        "limit. After the source ends, full-scale samples meet a decision in every "
        "cycle that is turned a quarter turn from their slice, which winds the "
        "integrator down to its lower rail, up to its upper rail and back down "
        "through the NCO's range.",
        events=[wind_down(15971, 37749), wind_up(37750, 76649), wind_down(76650, 93899)]),
    run("loops_high", "loops", 3,
        "Channel 3 of loops: the frequency word at the positive limit."),
    run("steps", "steps", 1,
        "Channel 1 of steps: a 150 kHz carrier offset and its loop closed from the reset "
        "gains at cycle 4,000."),
    run("weights", "weights", 1,
        "Channel 1 of weights: manual weights across a block end, the snapshot held "
        "by stat_sel over the end of block 5, and the engine's weights of two updates."),
    run("reset_async", "offsets", 0,
        "Channel 0 of offsets with rst_n asserted inside a cycle in traffic and released "
        "after two edges, twice. Offsets 2,047 and then 2,046 stay on the port, so that "
        "the first 2,047 reads after each release meet old samples in the SRAMs and "
        "must give the invalid sample.", length=9500,
        events=[reset(3000, 3001), reset(6200, 6201)]),
    run("reset_test", "steps", 0,
        "Channel 0 of steps with the clock stopped and rst_n pulsed between two edges "
        "in test mode, while valid samples fill the pipeline.",
        events=[stop(2000, 2005), test_mode(2001, 2004), reset(2002, 2002),
                stop(2601, 2606), test_mode(2602, 2605), reset(2603, 2603)]),
    run("reset_held", "reset_core", 1,
        "Channel 1 of reset_core: the source's 26 core resets, each held over 30 to 62 "
        "edges in traffic with SRAM reads under way, and one of its own over 12 edges.",
        events=[reset(2200, 2211)]),
]
