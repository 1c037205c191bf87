# Deep-alignment derivative's case table

import importlib.util
import os

# Take the base's table and functions under a name of their own
BASE_TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cases", "cases.py")
_spec = importlib.util.spec_from_file_location("base_cases", BASE_TABLE)
base = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(base)

LOAD_DELAY = base.LOAD_DELAY
PERIOD_160_PS = base.PERIOD_160_PS
CONTROL = base.CONTROL
STATUS = base.STATUS
MANUAL = base.MANUAL
SETTLE = base.SETTLE
CORR_THRESHOLD = base.CORR_THRESHOLD
DROP_COUNT = base.DROP_COUNT
OFFSET = base.OFFSET
ID = base.ID
LAGS = base.LAGS
REVISION = base.REVISION

case = base.case
channel = base.channel
degrees = base.degrees
hertz = base.hertz
manual = base.manual
pulse = base.pulse
read = base.read
read_offsets = base.read_offsets
read_weights = base.read_weights
safe = base.safe
spacing = base.spacing
start = base.start
update = base.update
write = base.write

# The workload's throughput and power window: its last 16,384 cycles must
# all be in TRACK, which the generator confirms from the model
WINDOW_CYCLES = 16384


def offsets_for(delays, reference):
    """Offsets that align channels of these delays at a common delay."""
    return [reference - delay for delay in delays]


# Sustained workload, long enough for tracking after 2,048-offset sweeps
def workload():
    channels = base.workload()["channels"]
    events = start()
    events += [write(100, SETTLE, 0x0010), write(100, CONTROL, 0x0003)]
    events += [read(130000, STATUS)] + read_offsets(130000)
    events += [read(update(9) + LOAD_DELAY + 300, STATUS)]
    events += read_weights(update(9) + LOAD_DELAY + 300)
    events += read_weights(update(10) + LOAD_DELAY + 30)
    events += [read(update(10) + LOAD_DELAY + 30, DROP_COUNT),
               read(update(10) + LOAD_DELAY + 30, STATUS)]
    item = case("workload",
                "The base's four shaped channels, spread over 510 samples. "
                "Automatic acquisition with sweeps over 2,048 offsets and "
                "engine weights reaches tracking near cycle 126,400, and the "
                "last 16,384 cycles are all in TRACK. Reads STATUS and the "
                "offsets in tracking, the weights of update 9 (the first in "
                "tracking) and update 10 (the first whose window holds "
                "tracking alone) and expects no drop. Measures cycles per "
                "symbol and gives the activity for power.",
                151000, channels, events)
    item["track_window"] = WINDOW_CYCLES
    return item


# Common carrier offset, drift and a long fade after tracking
def carrier():
    fade_start, fade_end = 140000, 140000 + 137000
    channels = base.carrier()["channels"]
    for settings in channels:
        settings.update(fade_start=fade_start, fade_end=fade_end)
    events = start()
    events += [write(100, SETTLE, 0x0010), write(100, base.LOOP_KP, 0x0800),
               write(100, base.LOOP_KI, 0x0200), write(100, CONTROL, 0x0003)]
    events += [read(130000, STATUS)] + read_offsets(130000)
    events += [read(update(9) + LOAD_DELAY + 300, STATUS)]
    events += read_weights(update(9) + LOAD_DELAY + 300)
    events += [read(220000, STATUS), read(292000, STATUS)]
    final = update(21) + LOAD_DELAY + 300
    events += [read(final, STATUS)] + read_offsets(final)
    events += read_weights(final) + [read(final, DROP_COUNT)]
    return case("carrier",
                "The base's carrier run moved past the longer search: a "
                "common 500 kHz carrier offset with a few kHz of drift "
                "between channels and channel 0's symbol centres on odd "
                "cycles. After the first weight load in tracking (update 9) "
                "all four channels fade for 137,000 cycles from cycle "
                "140,000. The block enters FADE at update 11 and relocks at "
                "update 20, and the weights of update 21 are read.",
                final + 1000, channels, events, symbol_seed=0x1F2E3D4C)


# Wide arrangement over more than 1,024 samples and a late channel
SEARCH_FADE_END = 291000


def search():
    channels = [
        channel(1200, 64, degrees(10), hertz(0), 8, 0x1111111),
        channel(1200 + 1096, 64, degrees(80), hertz(700), 8, 0x2222222),
        channel(1200 - 822, 64, degrees(-30), hertz(-900), 8, 0x3333333),
        channel(1600, 64, degrees(170), hertz(400), 8, 0x4444444,
                fade_start=0, fade_end=SEARCH_FADE_END),
    ]
    events = start()
    events += [write(100, SETTLE, 0x0010), write(100, CONTROL, 0x0003)]
    events += [read(200000, STATUS)]
    events += [read(270000, STATUS)] + read_offsets(270000)
    events += [read(310000, STATUS)] + read_offsets(310000)
    final = 336000
    events += [read(final, STATUS)] + read_offsets(final)
    events += read_weights(final)

    # Stop the acquisition in tracking; the channels must stay where they are
    events += [write(final, OFFSET[3], 0x0005), write(final, CONTROL, 0x0002)]
    events += [read(final, MANUAL)] + read_offsets(final)
    events += [read(final, address) for address in base.WEIGHT_I]
    return case("search",
                "Channel 1 is 1,096 samples later and channel 2 822 samples "
                "earlier than channel 0, so the search needs its second "
                "pass and the kept spread is 1,918. Channel 3 is faded "
                "through all three passes and the first round of tracking "
                "sweeps, so the channels move to the raised position, with "
                "channel 2 at offset 2,047, before channel 3 is found and "
                "joins. Acquisition is then stopped in tracking, and the "
                "offsets, mask, loops and weights must carry over.",
                final + 2000, channels, events, symbol_seed=0x0BADCAFE)


# Correlator peaks at one lag, below and above offset 1,024
def threshold():
    # In pass 0 (channel 0 at 1,024) channel 1 aligns at offset 503 and
    # channel 2 at 1,527, both at lag 8 of their steps with 16 lags.
    channels = [channel(600, 64, degrees(30), 0, 8, 0x1010101),
                channel(1121, 64, degrees(-60), 0, 8, 0x2020202),
                channel(97, 64, degrees(30), 0, 8, 0x3030303),
                channel(1400, 64, degrees(-100), 0, 8, 0x4040404)]
    events = start()
    events += [write(100, CORR_THRESHOLD, 256), write(100, CONTROL, 0x0001)]
    events += [read(42000, STATUS), write(42000, CORR_THRESHOLD, 257)]

    # Stop in the third sweep
    events += [read(83000, STATUS), write(83000, CONTROL, 0x0000),
               read(83000, STATUS)]
    return case("threshold",
                "Automatic acquisition with two channels whose correlation "
                "peaks fall on lag 8 at the full metric of 256, channel 1 "
                "at offset 503 and channel 2 at 1,527. Channel 1, 90 degrees "
                "behind channel 0, must be found with the threshold at 256, "
                "and channel 2, in phase, must not be found with the "
                "threshold at 257. STATUS is read after each sweep, and "
                "acquisition is stopped in the third.",
                84000, channels, events, shape=0, symbol_seed=0x0C0FFEE1)


# Offsets over the whole ring, at both ends and moved in traffic
OFFSET_SETS = [
    (100, (2047, 2046, 2, 1)),
    (5000, (2046, 2045, 1, 0)),
    (8000, (1024, 1023, 3, 4)),
    (11000, (0, 2047, 4, 3)),
    (14000, (2047, 0, 1500, 1501)),
    (17000, (2046, 1, 1501, 1500)),
    (20000, (1535, 1537, 1025, 1026)),
    (23000, (1536, 1536, 1024, 1025)),
    (26000, (1537, 1535, 1025, 1024)),
    (29000, (1538, 1536, 1024, 1025)),
    (32000, (1539, 1537, 1025, 1026)),
    (35000, (1540, 1538, 1026, 1027)),
]


def offsets():
    delays = [2054 - offset for offset in OFFSET_SETS[0][1]]
    channels = [channel(delay, 64, degrees(15 * k), 0, 8, 0x7000001 + k)
                for k, delay in enumerate(delays)]
    events = start()
    for cycle, values in OFFSET_SETS:
        events += [write(cycle, OFFSET[k], values[k]) for k in range(4)]
        events += read_offsets(cycle + 2500)
    events += [write(100, MANUAL, manual(0x1, 0xF))]
    events += [write(3000, MANUAL, manual(0xF, 0xF))]

    # A write above 2,047 keeps bits 10:0
    events += [write(37500, OFFSET[0], 0xF9FF), read(37700, OFFSET[0])]
    return case("offsets",
                "Manual mode with offsets 2,047, 2,046, 2 and 1, aligned to "
                "the channel delays, then all four one lower. Then sets in "
                "traffic that cross the staging boundary (3 to 4 and back), "
                "jump between the ends 0 and 2,047 and between the halves "
                "of the ring, and step by one and by an even amount, so "
                "that blocked and missed samples occur on both parities. "
                "Offsets of 2,047 are held across the ring's wrap, and a "
                "write above 2,047 keeps bits 10:0.",
                39000, channels, events, shape=0, symbol_seed=0x13579BDF)


# Invalid bursts and resets at offsets near the end of the ring
def bursts():
    delays = (200, 600, 1000, 1400)
    low = offsets_for(delays, 1400)
    high = [offset + 800 for offset in low]
    channels = [channel(delay, 64, degrees(-20 * k), 0, 8, 0x0E00001 + k)
                for k, delay in enumerate(delays)]
    channels[1].update(burst_start=3000, burst_length=150, burst_period=1700)
    channels[2].update(burst_start=3400, burst_length=60, burst_period=2300)
    events = start()
    events += [write(100, OFFSET[k], low[k]) for k in range(4)]
    events += [write(100, MANUAL, manual(0x1, 0xF))]
    events += [write(2600, MANUAL, manual(0xF, 0xF))]
    events += [write(6000, OFFSET[k], high[k]) for k in range(4)]
    events += read_offsets(11000)

    # Reset the core while channel 0 reads 2,000 samples back
    resets, end = pulse(12000, "core", period_ps=PERIOD_160_PS)
    events += resets
    events += [write(end, OFFSET[k], high[k]) for k in range(4)]
    events += [write(end, MANUAL, manual(0xF, 0xF))]
    events += read_offsets(14500)

    # Reset again and restart with the offsets reversed, channel 3's first
    resets, end = pulse(16000, "core", period_ps=PERIOD_160_PS)
    events += resets
    events += [write(end, OFFSET[k], high[3 - k]) for k in (3, 2, 1, 0)]
    events += [write(end, MANUAL, manual(0xF, 0xF))]
    events += read_offsets(19500)
    return case("bursts",
                "Manual mode with invalid bursts on channels 1 and 2, seen "
                "through offsets 800 and then 1,600. The core is then reset "
                "in traffic while channel 0 reads 2,000 samples back and "
                "restarted at the same offsets, so that no stale sample may "
                "reach the output. A second core reset restarts the "
                "channels with the offsets reversed, so that channel 3 "
                "reads 2,000 samples back from the restart.",
                20000, channels, events, shape=0, symbol_seed=0x2468ACE1)


# Decoder stalls and lone resets while the channels read deep
STALL_OFFSETS = (2047, 1500, 1024, 700)


def stalls():
    delays = [2100 - offset for offset in STALL_OFFSETS]
    channels = [channel(delay, 64, degrees(25 * k), 0, 8, 0x0A00001 + k)
                for k, delay in enumerate(delays)]
    events = start()
    events += [write(100, OFFSET[k], STALL_OFFSETS[k]) for k in range(4)]
    events += [write(100, MANUAL, manual(0xF, 0xF)), read(100, ID),
               read(100, LAGS), read(100, 0x1C)]

    # REVISION is read-only, so a write of 0xCFFF changes nothing
    events += [read(100, REVISION), write(100, REVISION, 0xCFFF),
               read(100, REVISION)]
    events += [read(4000, DROP_COUNT)]

    # Reset the read side alone
    resets, end = pulse(5000, "dec", period_ps=PERIOD_160_PS)
    events += resets + [read(end, DROP_COUNT)]
    events += [read(6000, DROP_COUNT), write(6200, DROP_COUNT, 0),
               read(6400, DROP_COUNT)]

    # Reset the core alone while channel 0 reads 2,047 samples back
    resets, end = pulse(9000, "core", period_ps=PERIOD_160_PS)
    events += resets + [read(end, MANUAL)]
    events += [write(end + 100, OFFSET[k], STALL_OFFSETS[k]) for k in range(4)]
    events += [write(end + 100, MANUAL, manual(0xF, 0xF)),
               read(end + 100, DROP_COUNT)]
    events += [read(15000, DROP_COUNT), read(15000, OFFSET[0])]
    return case("stalls",
                "Manual mode with the decoder ready a quarter of the time, so "
                "that the buffer fills and drops are counted, and the "
                "channels at offsets 2,047, 1,500, 1,024 and 700. The read "
                "side and then the core are reset alone for the minimum time "
                "in traffic, each followed by a read in the first cycle "
                "after it ends, and the drop count is read, cleared and read "
                "again. An unused address reads 0, and REVISION reads 0x3000 "
                "before and after a write to it.",
                16000, channels, events, ready_mode=2, shape=0,
                symbol_seed=0x5EED1234)


# Register port resets and the fade flag while the channels read deep
REG_OFFSETS = (1800, 2047, 1024, 5)


def reset_register():
    item = base.reset_register(PERIOD_160_PS)
    delays = [2100 - offset for offset in REG_OFFSETS]
    for k, settings in enumerate(item["channels"]):
        settings["delay"] = delays[k]
    item["events"] = sorted(item["events"] + [write(100, OFFSET[k], REG_OFFSETS[k])
                                              for k in range(4)],
                            key=lambda event: event[0])
    item["purpose"] = ("The base's reset_reg with the channels at offsets 1,800, "
                       "2,047, 1,024 and 5, aligned to their delays, so that "
                       "every rst_reg_n pulse and the final lone rst_core_n "
                       "fall while the buffers read from their SRAMs. " + item["purpose"])
    return item


# Core resets over the cycles of a transfer and over SRAM reads, then all resets
def reset_core():
    period_ps = PERIOD_160_PS
    channels = [channel(0, 64, degrees(12 * k), 0, 8, 0x0C00001 + k)
                for k in range(4)]
    events = start()
    events += [write(100, MANUAL, manual(0xF, 0xF))]
    cycle = 400
    for step in range(24):
        if step % 2 == 0:
            events += [write(cycle, SETTLE, 0x0200 + step)]
        else:
            events += [read(cycle, MANUAL)]
        resets, end = pulse(cycle + 2 * step, "core", period_ps=period_ps)

        # Restart one channel at an offset that its buffer fills before the
        # next reset, so that the reset meets SRAM reads of that channel
        events += resets + [read(end, SETTLE),
                            write(end, MANUAL, manual(0xF, 0xF)),
                            write(end, OFFSET[step % 4], 4 + 9 * step)]
        cycle += spacing(period_ps)

    # Reset every domain at once while every channel reads deep
    deep = (2047, 1600, 1031, 1024)
    events += [write(cycle, OFFSET[k], deep[k]) for k in range(4)]
    cycle += 2400
    resets, end = pulse(cycle, "core", "dec", "reg", period_ps=period_ps)
    events += resets + [read(end, ID), write(end, MANUAL, manual(0xF, 0xF))]
    events += [write(end, OFFSET[k], deep[k]) for k in range(4)]

    # Then release them in turn, 2,400 cycles later
    cycle += 2400
    low = safe(cycle, period_ps)
    reg_end = safe(low + base.reset_cycles(period_ps), period_ps)
    core_end = safe(reg_end + 32, period_ps)
    dec_end = safe(core_end + 32, period_ps)
    events += [(low, base.CORE_ASSERT, 0, 0), (low, base.DEC_ASSERT, 0, 0),
               (low, base.REG_ASSERT, 0, 0), (reg_end, base.REG_RELEASE, 0, 0),
               (core_end, base.CORE_RELEASE, 0, 0), (dec_end, base.DEC_RELEASE, 0, 0)]
    events += [read(reg_end, MANUAL),
               write(cycle + 200, MANUAL, manual(0xF, 0xF))]
    cycle += 1500
    events += [read(cycle, DROP_COUNT), read(cycle, SETTLE)]
    return case("reset_core",
                "Traffic in manual mode while rst_core_n is pulsed for the "
                "minimum time at 24 positions over a write or a read "
                "transfer, each followed by a read-back, a restart of the "
                "traffic and one channel set to an offset from 4 to 211, "
                "so that the next reset meets that channel's SRAM reads. "
                "Then all three resets together with every channel reading "
                "1,024 to 2,047 samples back, released at once and, "
                "2,400 cycles later, in turn.",
                cycle + 400, channels, events, shape=0,
                symbol_seed=0x3C3C5A5A)


def table(period_ps=PERIOD_160_PS, stimulus="2.0"):
    if period_ps != PERIOD_160_PS or stimulus != "2.0":
        raise ValueError("the derivative's cases are written at 6.25 ns with release 2.0's stimulus")
    return [workload(), carrier(), search(), threshold(), base.weights(), offsets(),
            bursts(), base.loops(period_ps, stimulus), base.steps(), stalls(),
            reset_register(), reset_core()]


CASES = table()


def check(cases, period_ps):
    return base.check(cases, period_ps)


if __name__ == "__main__":
    total = 0
    for item in CASES:
        total += item["cycles"]
        print(f"{item['name']:12s} {item['cycles']:7d} cycles "
              f"{len(item['events']):4d} events")
    print(f"{len(CASES)} runs, {total} cycles in all")
    problems = check(CASES, PERIOD_160_PS)
    print(f"6.25 ns: {len(problems)} problems")
    for problem in problems:
        print("error:", problem)
    raise SystemExit(1 if problems else 0)
