#!/usr/bin/env python3
# Carrier loop latency measurement

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.generator import CHANNEL_DEFAULTS, generate  # noqa: E402
from model.output_buffer import OutputBuffer  # noqa: E402
from model.register_file import ADDRESS_LOOP_KP  # noqa: E402
from model.register_port import RegisterPort  # noqa: E402
from model.top import Core  # noqa: E402

EXPECTED = 13
START = 3000
WINDOW = 40


def make_core(loop_enable):
    core = Core(24, RegisterPort(), OutputBuffer())
    registers = core.register_file
    registers.manual_mask = 0x1
    registers.manual_loop_enable = loop_enable
    registers.config[ADDRESS_LOOP_KP] = 0xFFFF
    return core


def stimulus(cycles):
    channel = dict(CHANNEL_DEFAULTS, amplitude=64, noise=4, noise_seed=0x1234567,
                   freq=20000)
    idle = dict(CHANNEL_DEFAULTS, noise_seed=1)
    case = {"symbol_seed": 0x2545F491, "shape": 0, "channels": [channel, idle, idle, idle]}
    streams = generate(case, cycles)
    return [[stream[t] for stream in streams] for t in range(cycles)]


def rotated(core):
    return core.channels[0].rotated


def first_difference(reference, changed, stimulus_rows, next_row, probe):
    for row in range(next_row, next_row + WINDOW):
        reference.clock(stimulus_rows[row])
        changed.clock(stimulus_rows[row])
        if probe(reference) != probe(changed):
            return reference.cycle
    return None


def forward_path(rows):
    """Cycles from a rotated sample to the decision it gives, loops open."""
    core = make_core(0)
    for cycle in range(START):
        core.clock(rows[cycle])
    for offset in range(2):
        reference = copy.deepcopy(core)
        changed = copy.deepcopy(core)
        sample = changed.channels[0].rotated
        changed.channels[0].rotated = (-sample[0], -sample[1], sample[2])
        origin = reference.cycle
        found = first_difference(reference, changed, rows, START + offset,
                                 lambda c: (c.decision, c.decision_valid))
        if found is not None:
            return origin, found - origin
        core.clock(rows[START + offset])
    raise RuntimeError("no decision followed the changed rotated sample")


def feedback_path(rows, decision_cycle):
    """Cycles from a decision in the top's slicer to the first changed rotated sample."""
    core = make_core(1)
    cycle = 0
    while core.cycle < decision_cycle:
        core.clock(rows[cycle])
        cycle += 1
    if not core.decision_valid:
        raise RuntimeError(f"no decision strobe in cycle {decision_cycle}")
    # Flip one decision bit at a time, because on a locked loop a wrong
    # quadrant gives a large error and a negated decision gives little change.
    for flip in (1, 2, 3):
        reference = copy.deepcopy(core)
        changed = copy.deepcopy(core)
        changed.decision ^= flip
        found = first_difference(reference, changed, rows, cycle, rotated)
        if found is not None:
            return found - decision_cycle
    raise RuntimeError("the changed decision reached no rotated sample")


def main():
    rows = stimulus(START + 2 * WINDOW + 4)

    print("measuring the path from a rotated sample to its decision")
    origin, forward = forward_path(rows)
    decision_cycle = origin + forward
    print(f"  rotated sample of cycle {origin} decides in cycle {decision_cycle}: {forward} cycles")

    print("measuring the path from that decision back to the rotated samples")
    feedback = feedback_path(rows, decision_cycle)
    print(f"  first changed rotated sample in cycle {decision_cycle + feedback}: {feedback} cycles")

    latency = forward + feedback
    print(f"carrier loop latency: {latency} cycles")
    if latency != EXPECTED:
        print(f"FAIL: expected {EXPECTED} cycles")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
