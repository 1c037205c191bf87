# Partition harness

from . import harness, top
from .channel import Channel
from .generator import generate
from .harness import PERIOD_137_PS
from .product import BASE

# Slot flags of the partition testbench
TEST_MODE = 4
STOPPED = 2
RESET = 1

# Port values of a wound-up loop
WIND_SAMPLE = 127
WIND_WEIGHT = 1024 << 12
WIND_GAIN = 0xFFFF


class RecordingChannel(Channel):
    """A Channel that keeps its port inputs and outputs of every clock call."""

    def __init__(self, product=BASE):
        self.calls = []
        super().__init__(product)

    def clock(self, *inputs):
        self.calls.append((inputs, outputs(self)))
        super().clock(*inputs)


class Slot:
    """One clk_core period of a partition run.

    The rising edge at the start of the slot is left out when STOPPED is set.
    RESET gives the level of rst_n from a quarter period into the slot, and
    inputs are the port values driven at the falling edge.
    """

    __slots__ = ("inputs", "flags", "source")

    def __init__(self, inputs, flags, source):
        self.inputs = inputs
        self.flags = flags
        self.source = source


def outputs(channel):
    """wsample, wsample_valid and stat as the ports show them."""
    wsample = ((channel.wsample_i & 0xFFF) << 12) | (channel.wsample_q & 0xFFF)
    return wsample, channel.wsample_valid, channel.stat & 0xFFFFFFFF


def record(case, lags, progress=False, period_ps=PERIOD_137_PS, product=BASE):
    """Slots of all four channels over a system-bench run, from bench cycle 0.

    A slot whose closing edge does not clock the channel is a reset slot, so
    the partition's rst_n is low in it. Its inputs are the ADC pins and the
    top's port registers, which the partition ignores in reset.
    """
    streams = generate(case, case["cycles"])
    slots = [[] for _ in range(4)]
    seen = [0, 0, 0, 0]

    # Note every core edge after it is taken
    def monitor(edge, design):
        if edge == 0:
            return
        core = design.core
        for k, channel in enumerate(core.channels):
            if len(channel.calls) > seen[k]:
                inputs, before = channel.calls[seen[k]]
                seen[k] = len(channel.calls)
                slots[k].append(Slot(inputs, 0, before))
                continue
            sample = streams[k][edge - 1]
            inputs = (sample[0], sample[1], sample[2], core.weight_port[k], core.decision,
                      core.decision_valid, core.offset_port[k], core.sel_port, core.kp_port,
                      core.ki_port, core.loop_port >> k & 1)
            slots[k].append(Slot(inputs, RESET, (0, 0, 0)))

    # Build the top with recording partitions
    original = top.Channel
    top.Channel = RecordingChannel
    try:
        harness.run(case, lags=lags, progress=progress, monitor=monitor, period_ps=period_ps,
                    product=product)
    finally:
        top.Channel = original
    return slots


def set_flag(slots, flag, first, last):
    for slot in slots[first:last + 1]:
        slot.flags |= flag


def wind_inputs(channel, inputs, direction):
    """Port values that drive the integrator toward the rail of direction (+1 or -1).

    Every cycle carries a decision, the slice of the rotated sample that it
    will meet turned a quarter turn, so that the phase error keeps the sign of
    direction whatever the NCO phase. Offset and stat_sel stay as in inputs.
    """
    # Take the sample that the next edge's decision is paired with, one edge later
    sample_i, sample_q, _ = channel.rotated_line[(channel.cycle - 5) & 7]
    if direction > 0:
        decision = (sample_q < 0) << 1 | (sample_i >= 0)
    else:
        decision = (sample_q >= 0) << 1 | (sample_i < 0)
    return (WIND_SAMPLE, WIND_SAMPLE, 1, WIND_WEIGHT, decision, 1, inputs[6], inputs[7],
            WIND_GAIN, WIND_GAIN, 1)


def replay(slots, check_until=0, winds=None, integrators=None, product=BASE, counts=None):
    """Expected outputs of every slot from a fresh Channel.

    The edge at the start of slot t takes the inputs of slot t - 1 when rst_n
    was high through slot t - 1, and a reset asserted in slot t acts at once.
    Before slot check_until the outputs must equal those of the source. The
    inputs of a slot in winds are replaced by wind_inputs with its direction,
    and integrators, when given, collects the integrator of every slot.
    counts, when given, takes the blocked and missed samples of the replay.
    """
    winds = winds or {}
    channel = Channel(product)
    expected = []
    previous = None
    for index, slot in enumerate(slots):
        if previous is not None and not slot.flags & STOPPED and not previous.flags & RESET:
            channel.clock(*previous.inputs)
        if slot.flags & RESET:
            channel.reset()
        if index in winds:
            slot.inputs = wind_inputs(channel, slot.inputs, winds[index])
        if integrators is not None:
            integrators.append(channel.integrator)
        values = outputs(channel)
        expected.append(values)
        if index < check_until and values != slot.source:
            raise RuntimeError(f"slot {index}: replay gives {values}, the source {slot.source}")
        previous = slot
    if counts is not None:
        counts.update(blocked=channel.blocked, missed=channel.missed)
    return expected
