# Testbench case table

import math

# clk_core periods of the two grades in ps
PERIOD_160_PS = 6250
PERIOD_137_PS = 7300

# Clock rate that frequencies in Hz are scaled by. It stays at the 137 MHz
# grade's rate at either period, so that every case drives the same samples
# in every core cycle, and a carrier offset given in Hz is 1.168 times larger
# at 160 MHz.
STIMULUS_CLOCK_HZ = 1e12 / PERIOD_137_PS

# clk_dec and clk_reg have their edges on this grid
GRID_PS = 5000

# clk_reg period and first rising edge
REG_PERIOD_PS = 40000
REG_RISE_PS = 20000

# Shortest reset of the specification
RESET_PS = 200000


def reset_cycles(period_ps):
    # Round up to whole core cycles: 28 at 7.30 ns, 32 at 6.25 ns
    return -(-RESET_PS // period_ps)


# Register addresses
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
MANUAL = 0x03
LOOP_KP = 0x04
LOOP_KI = 0x05
SETTLE = 0x06
POWER_FLOOR = 0x07
CORR_THRESHOLD = 0x08
DROP_COUNT = 0x09
LAGS = 0x0A
REVISION = 0x0B
OFFSET = [0x10, 0x11, 0x12, 0x13]
WEIGHT_I = [0x14, 0x15, 0x16, 0x17]
WEIGHT_Q = [0x18, 0x19, 0x1A, 0x1B]

# Event kinds
WRITE = 1
READ = 2
CORE_ASSERT = 3
CORE_RELEASE = 4
DEC_ASSERT = 5
DEC_RELEASE = 6
REG_ASSERT = 7
REG_RELEASE = 8

RESET_PORTS = {"core": (CORE_ASSERT, CORE_RELEASE),
               "dec": (DEC_ASSERT, DEC_RELEASE),
               "reg": (REG_ASSERT, REG_RELEASE)}

# Cycle of the standard first release, and the core logic's cycle 0 after it
START = 30
CYCLE0 = START + 2

# Weight engine schedule, in core cycles after CYCLE0
FIRST_UPDATE = 12290
UPDATE_PERIOD = 13700
LOAD_DELAY = 1024


def update(number):
    return CYCLE0 + FIRST_UPDATE + number * UPDATE_PERIOD


# Sweep steps are at least 400 cycles apart and span whole clk_reg cycles,
# so that every step meets clk_reg in the same phase and only the reset moves
# against the transfer. That is 400 cycles (73 clk_reg cycles) at 7.30 ns and
# 416 (65) at 6.25 ns.
SPACING = 400


def spacing(period_ps):
    steps = SPACING
    while steps * period_ps % REG_PERIOD_PS:
        steps += 1
    return steps


def hertz(frequency):
    return round(frequency / STIMULUS_CLOCK_HZ * 2**32) % 2**32


def degrees(angle):
    return round(angle / 360 * 2**32) % 2**32


def noise_for(amplitude, snr_db):
    # Uniform noise of peak p has power p^2 / 3 per component.
    return max(1, round(amplitude * math.sqrt(3 / 10 ** (snr_db / 10))))


def channel(delay=0, amplitude=64, phase0=0, freq=0, noise=0, noise_seed=1,
            burst_start=0, burst_length=0, burst_period=0,
            fade_start=0, fade_end=0):
    return {"delay": delay, "amplitude": amplitude, "phase0": phase0,
            "freq": freq, "noise": noise, "noise_seed": noise_seed,
            "burst_start": burst_start, "burst_length": burst_length,
            "burst_period": burst_period,
            "fade_start": fade_start, "fade_end": fade_end}


def manual(mask, loops, phase=0):
    return mask | loops << 4 | phase << 8


def write(cycle, address, data):
    return (cycle, WRITE, address, data)


def read(cycle, address):
    return (cycle, READ, address, 0)


def safe(cycle, period_ps):
    # A reset edge lands on a clk_dec or clk_reg edge when period (cycle + 1)
    # is a multiple of 5 ns, and would then race the synchronizers. That is
    # every 50th cycle at 7.30 ns and every 4th at 6.25 ns.
    while (cycle + 1) * period_ps % GRID_PS == 0:
        cycle += 1
    return cycle


def performed(cycle, period_ps):
    # Core cycle in which a register transfer raised at cycle is performed,
    # with the port idle. The host raises reg_req at the next clk_reg falling
    # edge, the port passes it on at the rising edge after, and the core
    # performs it three core edges after the first one that sees it.
    fall = -(-period_ps * (cycle + 1) // REG_PERIOD_PS) * REG_PERIOD_PS
    first = (fall + REG_RISE_PS - period_ps // 2) // period_ps + 1
    return first + 3


def pulse(cycle, *ports, period_ps):
    low = safe(cycle, period_ps)
    high = safe(low + reset_cycles(period_ps), period_ps)
    events = [(low, RESET_PORTS[port][0], 0, 0) for port in ports]
    events += [(high, RESET_PORTS[port][1], 0, 0) for port in ports]
    return events, high


def start():
    return [(START, CORE_RELEASE, 0, 0), (START, DEC_RELEASE, 0, 0),
            (START, REG_RELEASE, 0, 0)]


def read_offsets(cycle):
    return [read(cycle, address) for address in OFFSET]


def read_weights(cycle):
    return [read(cycle, address) for address in WEIGHT_I + WEIGHT_Q]


def checked(cycles):
    return list(range(16)) + list(range(1024, cycles // 2, 1024))


def case(name, purpose, cycles, channels, events, symbol_seed=0x2545F491,
         shape=1, ready_mode=0, ready_seed=0x9E3779B9):
    return {"name": name, "purpose": purpose, "cycles": cycles,
            "symbol_seed": symbol_seed, "shape": shape,
            "ready_mode": ready_mode, "ready_seed": ready_seed,
            "channels": channels, "events": sorted(events, key=lambda e: e[0]),
            "checked_words": checked(cycles)}


# Sustained workload
def workload():
    channels = [
        channel(200, 64, degrees(0), hertz(0), 8, 0x1234567),
        channel(50, 48, degrees(70), hertz(1500), 6, 0x2345671),
        channel(560, 80, degrees(-120), hertz(-2000), 10, 0x3456712),
        channel(420, 56, degrees(200), hertz(800), 9, 0x4567123),
    ]
    events = start()
    events += [write(100, SETTLE, 0x0010), write(100, CONTROL, 0x0003)]
    events += [read(66000, STATUS)] + read_offsets(66000)
    events += [read(update(4) + LOAD_DELAY + 300, STATUS)]
    events += read_weights(update(4) + LOAD_DELAY + 300)
    events += read_weights(update(6) + LOAD_DELAY + 300)
    events += [read(97000, DROP_COUNT), read(97000, STATUS)]
    return case("workload",
                "Four shaped channels spread over 510 samples, automatic "
                "acquisition with engine weights, then tracking with the "
                "decoder always ready. Measures cycles per symbol, expects no "
                "drop, and channel 0's symbol centres fall on even cycles.",
                98000, channels, events)


# Common carrier offset, drift and a long fade
def carrier():
    common = 500e3
    fade_start, fade_end = 70000, 70000 + 137000
    channels = [
        channel(301, 64, degrees(30), hertz(common), 8, 0x5A5A5A5,
                fade_start=fade_start, fade_end=fade_end),
        channel(120, 64, degrees(-50), hertz(common + 3000), 8, 0x6B6B6B6,
                fade_start=fade_start, fade_end=fade_end),
        channel(650, 72, degrees(140), hertz(common - 2000), 9, 0x7C7C7C7,
                fade_start=fade_start, fade_end=fade_end),
        channel(777, 56, degrees(95), hertz(common + 1500), 7, 0x0D0D0D0,
                fade_start=fade_start, fade_end=fade_end),
    ]
    events = start()
    events += [write(100, SETTLE, 0x0010), write(100, LOOP_KP, 0x0800),
               write(100, LOOP_KI, 0x0200), write(100, CONTROL, 0x0003)]
    events += [read(66000, STATUS)] + read_offsets(66000)
    events += [read(update(4) + LOAD_DELAY + 300, STATUS)]
    events += read_weights(update(4) + LOAD_DELAY + 300)
    events += [read(150000, STATUS), read(221000, STATUS)]
    final = update(16) + LOAD_DELAY + 300
    events += [read(final, STATUS)] + read_offsets(final)
    events += read_weights(final) + [read(final, DROP_COUNT)]
    return case("carrier",
                "A common 500 kHz carrier offset with a few kHz of drift "
                "between channels and channel 0's symbol centres on odd "
                "cycles. Every delay must be found and the loops must track. "
                "All four channels then fade for 1 ms, the block enters fade "
                "and relocks after it.",
                final + 1000, channels, events, symbol_seed=0x1F2E3D4C)


# Wide arrangement and a late channel
def search():
    channels = [
        channel(600, 64, degrees(10), hertz(0), 8, 0x1111111),
        channel(600 + 548, 64, degrees(80), hertz(700), 8, 0x2222222),
        channel(600 - 411, 64, degrees(-30), hertz(-900), 8, 0x3333333),
        channel(800, 64, degrees(170), hertz(400), 8, 0x4444444,
                fade_start=0, fade_end=146000),
    ]
    events = start()
    events += [write(100, SETTLE, 0x0010), write(100, CONTROL, 0x0003)]
    events += [read(100000, STATUS)]
    events += [read(135000, STATUS)] + read_offsets(135000)
    events += [read(158000, STATUS)] + read_offsets(158000)
    final = 169000
    events += [read(final, STATUS)] + read_offsets(final)
    events += read_weights(final)

    # Stop the acquisition in tracking; the channels must stay where they are
    events += [write(final, OFFSET[3], 0x0005), write(final, CONTROL, 0x0002)]
    events += [read(final, MANUAL)] + read_offsets(final)
    events += [read(final, address) for address in WEIGHT_I]
    return case("search",
                "Channel 1 is 548 samples later and channel 2 is 411 samples "
                "earlier than channel 0, so the search needs its second pass "
                "and all three must be aligned. Channel 3 is faded through "
                "the whole search and the first round of tracking sweeps, so "
                "the channels move to the raised position before it is found "
                "and joins. Acquisition is then stopped in tracking, and the "
                "offsets, mask, loops and weights must carry over.",
                final + 2000, channels, events, symbol_seed=0x0BADCAFE)


# Correlator peaks at one lag, on either side of the threshold
def threshold():
    # With the rectangular shape and noise well below the signal every sign
    # agrees at the aligned offset, so the peak metric is exactly 4 x 64 =
    # 256. In pass 0 channel 1 aligns at offset 503 and channel 2 at 327,
    # both lag 8 of their steps. Channel 1 is 90 degrees behind channel 0,
    # so its quadrature sums are -64 and it is found only at the full
    # metric. Channel 2 is in phase, its quadrature sums are 0, and a
    # threshold one above the full metric must not find it.
    channels = [channel(300, 64, degrees(30), 0, 8, 0x1010101),
                channel(309, 64, degrees(-60), 0, 8, 0x2020202),
                channel(485, 64, degrees(30), 0, 8, 0x3030303),
                channel(700, 64, degrees(-100), 0, 8, 0x4040404)]
    events = start()
    events += [write(100, CORR_THRESHOLD, 256), write(100, CONTROL, 0x0001)]
    events += [read(21000, STATUS), write(21000, CORR_THRESHOLD, 257)]

    # Stop in the third sweep
    events += [read(41600, STATUS), write(41600, CONTROL, 0x0000),
               read(41600, STATUS)]
    return case("threshold",
                "Automatic acquisition with two channels whose correlation "
                "peaks fall on lag 8 at the full metric of 256. Channel 1, "
                "90 degrees behind channel 0, must be found with the "
                "threshold at 256, and channel 2, in phase, must not be "
                "found with the threshold at 257. STATUS is read after each "
                "sweep, and acquisition is stopped in the third.",
                42000, channels, events, shape=0, symbol_seed=0x0C0FFEE1)


# Engine weights at unequal signal-to-noise ratios
def weights():
    channels = [
        channel(0, 64, degrees(0), 0, noise_for(64, 20), 0x1357913),
        channel(0, 64, degrees(20), 0, noise_for(64, 10), 0x2468024),
        channel(0, 24, degrees(-25), 0, noise_for(24, 0), 0x3579135),
        channel(0, 72, degrees(40), 0, noise_for(72, 28), 0x4680246),
    ]
    events = start()
    events += [write(100, MANUAL, manual(0x1, 0xF))]
    events += [write(2500, MANUAL, manual(0xF, 0xF))]

    # Manual weights written either side of a block end
    block_end = CYCLE0 + 2 * 2048 + 3
    events += [write(block_end - 30, WEIGHT_I[1], 0x0300),
               write(block_end - 30, WEIGHT_Q[1], 0x0FC0)]
    events += [read(block_end + 200, WEIGHT_I[1]),
               read(block_end + 200, WEIGHT_Q[1])]
    events += [write(6000, CONTROL, 0x0002)]

    # Take channel 0 out of the mask and raise the floor over the weak
    # channel for the first update only
    events += [write(11000, POWER_FLOOR, 0x6000),
               write(11000, MANUAL, manual(0xE, 0xF)),
               write(update(0) + 200, POWER_FLOOR, 0x0400),
               write(update(0) + 200, MANUAL, manual(0xF, 0xF))]
    events += read_weights(update(0) + LOAD_DELAY + 200)
    events += [write(update(0) + LOAD_DELAY + 600, WEIGHT_I[0], 0x0123),
               read(update(0) + LOAD_DELAY + 600, WEIGHT_I[0])]
    events += read_weights(update(1) + LOAD_DELAY + 200)
    events += [read(update(1) + LOAD_DELAY + 200, STATUS)]

    # Hand the weights back to the registers
    events += [write(update(1) + LOAD_DELAY + 200, CONTROL, 0x0000),
               read(update(1) + LOAD_DELAY + 200, WEIGHT_I[0]),
               read(update(1) + LOAD_DELAY + 200, WEIGHT_I[1])]
    return case("weights",
                "Manual mode with channels at 20, 10, 0 and 28 dB and engine "
                "weights. The weights of both updates are read back, the weak "
                "channel next to the 28 dB one must not wrap, and the first "
                "update's reads meet a block end, with channel 0 out of the "
                "mask and the 0 dB channel below a raised power floor. A "
                "manual weight pair is written across an earlier block end, a "
                "weight write while the engine owns the weights is ignored, "
                "and the registers take the weights back at the end.",
                update(1) + LOAD_DELAY + 1000, channels, events, shape=0,
                symbol_seed=0x600DF00D)


# Offsets at both ends of the buffer
def offsets():
    first = (1023, 1022, 2, 1)
    delays = [1030 - offset for offset in first]
    channels = [channel(delay, 64, degrees(15 * k), 0, 8, 0x7000001 + k)
                for k, delay in enumerate(delays)]
    events = start()
    events += [write(100, OFFSET[k], first[k]) for k in range(4)]
    events += [write(100, MANUAL, manual(0x1, 0xF))]
    events += [write(2000, MANUAL, manual(0xF, 0xF))]
    events += read_offsets(4500)
    events += [write(5000, OFFSET[k], first[k] - 1) for k in range(4)]
    events += read_offsets(8500)
    return case("offsets",
                "Manual mode with offsets 1,023, 1,022, 2 and 1 and then all "
                "four one lower (1,022, 1,021, 1 and 0), each set aligned.",
                9500, channels, events, shape=0, symbol_seed=0x13579BDF)


# Invalid bursts and a reset at a long offset
def bursts(period_ps, stimulus):
    delays = (100, 300, 500, 700)
    low = [700 - delay for delay in delays]
    high = [offset + 400 for offset in low]
    channels = [channel(delay, 64, degrees(-20 * k), 0, 8, 0x0E00001 + k)
                for k, delay in enumerate(delays)]
    channels[1].update(burst_start=3000, burst_length=150, burst_period=1700)
    channels[2].update(burst_start=3400, burst_length=60, burst_period=2300)
    events = start()
    events += [write(100, OFFSET[k], low[k]) for k in range(4)]
    events += [write(100, MANUAL, manual(0x1, 0xF))]
    events += [write(1800, MANUAL, manual(0xF, 0xF))]
    events += [write(6000, OFFSET[k], high[k]) for k in range(4)]
    events += read_offsets(9500)

    # Reset the core while channel 0 reads 1,000 samples back
    resets, end = pulse(10000, "core", period_ps=period_ps)
    events += resets
    events += [write(end, OFFSET[k], high[k]) for k in range(4)]
    events += [write(end, MANUAL, manual(0xF, 0xF))]
    events += read_offsets(12500)
    cycles = 14000
    purpose = ("Manual mode with invalid bursts on channels 1 and 2, seen "
               "through offsets 400 and then 800. The core is then reset in "
               "traffic while channel 0 is at offset 1,000 and restarted at "
               "the same offsets, so that no stale sample may reach the "
               "output.")
    if stimulus != "1.3":
        # Reset the core again and restart with the offsets reversed, channel
        # 3's written first. Every channel's buffer holds samples from before
        # the reset, and each channel in turn reads 1,000 samples back in the
        # first 1,024 cycles after a reset, so a fill flag set early in any
        # of them lets a stale sample through. Added in release 2.0.
        resets, end = pulse(13000, "core", period_ps=period_ps)
        events += resets
        events += [write(end, OFFSET[k], high[3 - k]) for k in (3, 2, 1, 0)]
        events += [write(end, MANUAL, manual(0xF, 0xF))]
        events += read_offsets(15500)
        cycles = 16000
        purpose += (" A second core reset restarts the channels with the "
                    "offsets reversed, so that channel 3 reads 1,000 samples "
                    "back from the restart.")
    return case("bursts", purpose, cycles, channels, events, shape=0,
                symbol_seed=0x2468ACE1)


# Loop filter and NCO at their limits
def loops(period_ps, stimulus):
    # Channels 1 to 3 are hundreds of samples off the decisions, so their
    # phase errors are random walks, and the walks depend on the core cycles
    # in which the register writes land, which move with the period. The
    # noise seeds of channels 2 and 3 are chosen for each grade.
    #
    # 137 MHz grade (release 1.3's seeds): the frequency word of channel 2
    # sits at the NCO's negative limit from about cycle 3,800 to 11,900, and
    # that of channel 3 reaches the positive limit at about cycle 6,500 and
    # stays there for most of the run. The positive limit 0x7FFFFFFF is the
    # only frequency word with its low bits set, and a fault in them shows
    # only when the phase index passes a boundary at the limit. Channel 3's
    # index does so at cycle 7,071, 500 cycles into a stay at the limit.
    # Channel 3 joins the mask at cycle 13,000, after channel 2 has left its
    # limit, because an earlier change of mask would move channel 2's walk.
    #
    # 160 MHz grade: with release 1.3's seeds neither word reaches a limit at
    # 6.25 ns, and a fault in a low bit of the negative limit went unseen.
    # With seeds 0x0D00075 and 0x0D02137 (release 2.0) the model puts
    # channel 2's word at the negative limit in 5,386 cycles between cycles
    # 7,259 and 15,309, and channel 3's at the positive limit in 8,983
    # cycles from cycle 4,039. In the model, a copy of either channel with
    # bit 0, 1 or 2 of its limit inverted changes 810 to 1,256 of the run's
    # output words.
    if period_ps == PERIOD_160_PS and stimulus != "1.3":
        seeds = (0x0D00075, 0x0D02137)
    else:
        seeds = (0x0D0005E, 0x0D021FB)
    channels = [channel(0, 64, 0, 0, 6, 0x0D00001),
                channel(250, 126, degrees(30), 0, 6, 0x0D00002),
                channel(301, 126, degrees(-60), 0, 4, seeds[0]),
                channel(450, 126, degrees(100), 0, 6, seeds[1])]
    events = start()
    events += [write(100, WEIGHT_I[2], 0x0100), write(100, MANUAL, manual(0x5, 0xE))]
    events += [write(200, LOOP_KI, 0xFFFF), write(200, LOOP_KP, 0xFFFF)]
    events += [write(13000, WEIGHT_I[3], 0x0100), write(13000, MANUAL, manual(0xD, 0xE))]
    events += [read(15000, LOOP_KI), read(15000, LOOP_KP), read(15000, STATUS)]
    return case("loops",
                "Manual mode with the largest loop gains on channels 1 to 3, "
                "whose samples do not match the decisions, so that their loop "
                "filters leave the NCO's range and the frequency words "
                "saturate at both ends for thousands of cycles. Channel 2 is "
                "in the mask at a quarter weight, so that its phase reaches "
                "the output, and channel 3 joins it late in the run after "
                "its frequency word has sat at the positive limit.",
                16000, channels, events, shape=0, symbol_seed=0x31415927)


# Loop response from the reset gains
def steps():
    phase_step = 1200
    frequency_step = 4000
    offset = hertz(150e3)
    noise = noise_for(72, 30)

    # The first sample that a loop sees after the write that closes it is
    # the one of the write's cycle, so channel 1's carrier starts at the
    # phase that reaches 0 in that cycle.
    channels = [channel(0, 72, degrees(30), 0, noise, 0x0F00001),
                channel(0, 72, -frequency_step * offset % 2**32, offset, noise, 0x0F00002),
                channel(0, 64, degrees(-40), 0, 8, 0x0F00003),
                channel(0, 64, degrees(75), 0, 8, 0x0F00004)]
    events = start()
    events += [write(100, MANUAL, manual(0x1, 0x0)), read(100, LOOP_KP),
               read(100, LOOP_KI)]
    events += [write(phase_step, MANUAL, manual(0x1, 0x1))]
    events += [write(frequency_step, MANUAL, manual(0x2, 0x2))]
    events += [read(frequency_step + 2800, MANUAL)]
    return case("steps",
                "Manual mode from the reset loop gains, which are read first. "
                "Channel 0 alone in the mask at a carrier phase of 30 "
                "degrees has its loop closed, which is a phase step. The "
                "mask then moves to channel 1 alone, with a 150 kHz carrier "
                "offset, and its loop is closed as its carrier passes phase "
                "0, which is a frequency step. The testbench measures both "
                "responses from the soft symbols.",
                frequency_step + 3000, channels, events, shape=0,
                symbol_seed=0x27182818)


# Decoder stalls and lone resets
def stalls(period_ps):
    channels = [channel(0, 64, degrees(25 * k), 0, 8, 0x0A00001 + k)
                for k in range(4)]
    events = start()
    events += [write(100, MANUAL, manual(0xF, 0xF)), read(100, ID),
               read(100, LAGS), read(100, 0x1C)]

    # REVISION is read-only, so a write of 0xEDFE changes nothing
    events += [read(100, REVISION), write(100, REVISION, 0xEDFE),
               read(100, REVISION)]
    events += [read(4000, DROP_COUNT)]

    # Reset the read side alone
    resets, end = pulse(5000, "dec", period_ps=period_ps)
    events += resets + [read(end, DROP_COUNT)]
    events += [read(6000, DROP_COUNT), write(6200, DROP_COUNT, 0),
               read(6400, DROP_COUNT)]

    # Reset the core alone
    resets, end = pulse(9000, "core", period_ps=period_ps)
    events += resets + [read(end, MANUAL)]
    events += [write(9100, MANUAL, manual(0xF, 0xF)),
               read(9100, DROP_COUNT)]
    events += [read(15000, DROP_COUNT)]
    return case("stalls",
                "Manual mode with the decoder ready a quarter of the time, so "
                "that the buffer fills and drops are counted. The read side and then the core are reset alone for "
                "the minimum time in traffic, each followed by a read in the "
                "first cycle after it ends, and the drop count is read, "
                "cleared and read again. An unused address reads 0, and "
                "REVISION reads the same before and after a write to it.",
                16000, channels, events, ready_mode=2, shape=0,
                symbol_seed=0x5EED1234)


# Register port resets over the cycles of a transfer, then the fade flag
FADE_SEEN = 0x4000  # STATUS bit 14, write 1 to clear


def reset_register(period_ps):
    channels = [channel(0, 64, degrees(-10 * k), 0, 8, 0x0B00001 + k)
                for k in range(4)]

    def last_fade_cycle(number):
        # Bit 13 reads 1 for the last time in the cycle of update number's load
        return update(number) + LOAD_DELAY + late

    # The core performs register transfers on every fifth or sixth cycle at
    # 7.30 ns and every sixth or seventh at 6.25 ns. Release rst_core_n just
    # late enough that a clear written 9 cycles before the last cycle of the
    # fade that update 1 ends is performed in that cycle. That is one cycle
    # after the other resets at 7.30 ns and together with them at 6.25 ns.
    # Writing 9 cycles ahead keeps the 137 MHz files as they were.
    late = 0
    while (safe(START + late, period_ps) != START + late
           or performed(last_fade_cycle(1) - 9, period_ps) != last_fade_cycle(1)):
        late += 1
    events = [(START, DEC_RELEASE, 0, 0), (START, REG_RELEASE, 0, 0),
              (START + late, CORE_RELEASE, 0, 0)]

    events += [write(100, MANUAL, manual(0xF, 0xF))]
    cycle = 400
    for step in range(40):
        address = (SETTLE, POWER_FLOOR, CORR_THRESHOLD)[step % 3]
        if step % 2 == 0:
            # Floors above every channel's power make the first update find none
            base = 0xF000 if address == POWER_FLOOR else 0x0100
            events += [write(cycle, address, base + step)]
        else:
            events += [read(cycle, address)]
        resets, end = pulse(cycle + step, "reg", period_ps=period_ps)
        events += resets + [read(end, address)]
        if step == 30:
            # Read the fade bit between the first update's start and its load
            events += [read(cycle + 250, STATUS)]
        cycle += spacing(period_ps)
    events += [read(cycle, address) for address in (SETTLE, POWER_FLOOR,
                                                     CORR_THRESHOLD, MANUAL,
                                                     STATUS)]

    # The first update's window is half full and under the raised floor; the
    # later ones are above any floor, so update 1 ends the fade. A clear
    # performed in the fade's last cycle leaves the flag set.
    events += [write(cycle + 400, POWER_FLOOR, 0x0400)]
    clear = last_fade_cycle(1) - 9
    events += [write(clear, STATUS, FADE_SEEN), read(clear + 300, STATUS)]

    # A write with bit 14 at 0 changes nothing, a write of 1 clears the flag
    events += [write(clear + 300, STATUS, 0xFFFF & ~FADE_SEEN), read(clear + 300, STATUS),
               write(clear + 700, STATUS, FADE_SEEN), read(clear + 700, STATUS)]

    # An empty mask at an update's captures gives a fade. The fade that update
    # 2 starts and update 3 ends lies between two reads and shows only in the
    # flag.
    for number in (2, 4):
        events += [write(update(number) - 400, MANUAL, manual(0x0, 0xF)),
                   write(update(number) + 400, MANUAL, manual(0xF, 0xF))]
    seen = last_fade_cycle(3) + 200
    events += [read(seen, STATUS)]

    # Clear within 13,700 cycles of that read, in the fade that update 4
    # began after it; the fade sets the flag again. Bring the write forward
    # from one engine period after the read until the core performs it
    # within that period of the read. That gives 13,698 cycles at 7.30 ns,
    # and 13,696 at 6.25 ns, where no transfer can be performed 13,697 to
    # 13,701 cycles after another.
    clear = seen + UPDATE_PERIOD
    while performed(clear, period_ps) - performed(seen, period_ps) > UPDATE_PERIOD:
        clear -= 1
    events += [write(clear, STATUS, FADE_SEEN), read(clear + 200, STATUS)]

    # rst_core_n clears the flag
    resets, end = pulse(clear + 600, "core", period_ps=period_ps)
    events += resets + [read(end, STATUS), write(end, MANUAL, manual(0xF, 0xF)),
                        read(end + 400, STATUS)]
    cycle = end + 800
    return case("reset_reg",
                "Traffic in manual mode while rst_reg_n is pulsed for the "
                "minimum time at 40 successive core cycles over a write or a "
                "read transfer, each followed by a read-back in the first "
                "transfer after it. The power floor is set above every "
                "channel, so that the first update sets the fade bit. Then "
                "the sticky fade flag (STATUS bit 14): a clear in the last "
                "cycle of that fade leaves it set, a write with bit 14 at 0 "
                "changes nothing, and a write of 1 clears it. An empty mask "
                "at updates 2 and 4 gives two more fades; the first lies "
                "between two reads of STATUS and shows only in the flag, and "
                "a clear within 13,700 cycles of the read that saw it, in the "
                "second, leaves it set. A lone core reset clears it.",
                cycle, channels, events, shape=0,
                symbol_seed=0x7777AAAA)


# Core resets over the cycles of a transfer, and all resets together
def reset_core(period_ps):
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
        events += resets + [read(end, SETTLE),
                            write(end, MANUAL, manual(0xF, 0xF))]
        cycle += spacing(period_ps)

    # Reset every domain at once, then release them in turn
    resets, end = pulse(cycle, "core", "dec", "reg", period_ps=period_ps)
    events += resets + [read(end, ID), write(end, MANUAL, manual(0xF, 0xF))]
    cycle += 1200
    low = safe(cycle, period_ps)
    reg_end = safe(low + reset_cycles(period_ps), period_ps)
    core_end = safe(reg_end + 32, period_ps)
    dec_end = safe(core_end + 32, period_ps)
    events += [(low, CORE_ASSERT, 0, 0), (low, DEC_ASSERT, 0, 0),
               (low, REG_ASSERT, 0, 0), (reg_end, REG_RELEASE, 0, 0),
               (core_end, CORE_RELEASE, 0, 0), (dec_end, DEC_RELEASE, 0, 0)]
    events += [read(reg_end, MANUAL),
               write(cycle + 200, MANUAL, manual(0xF, 0xF))]
    cycle += 1500
    events += [read(cycle, DROP_COUNT), read(cycle, SETTLE)]
    return case("reset_core",
                "Traffic in manual mode while rst_core_n is pulsed for the "
                "minimum time at 24 positions over a write or a read "
                "transfer, each followed by a read-back and a restart of the "
                "traffic. Then all three resets together, released at once "
                "and released in turn.",
                cycle + 400, channels, events, shape=0,
                symbol_seed=0x3C3C5A5A)


# Stimulus sets: "2.0" is the sign-off table of release 2.0, "1.3" the
# table of release 1.3 as it stood, which the 137 MHz comparison files use
STIMULUS_SETS = ("2.0", "1.3")


def table(period_ps, stimulus="2.0"):
    if stimulus not in STIMULUS_SETS:
        raise ValueError(f"unknown stimulus set {stimulus}")
    return [workload(), carrier(), search(), threshold(), weights(), offsets(),
            bursts(period_ps, stimulus), loops(period_ps, stimulus), steps(),
            stalls(period_ps), reset_register(period_ps), reset_core(period_ps)]


# The partition's runs are recorded from release 1.3's table at 137 MHz
CASES = table(PERIOD_137_PS, "1.3")


def check(cases, period_ps):
    problems = []
    if len(cases) > 12:
        problems.append(f"{len(cases)} runs, at most 12 allowed")
    names = [item["name"] for item in cases]
    if len(set(names)) != len(names):
        problems.append("names repeat")
    shortest = reset_cycles(period_ps)
    for item in cases:
        name = item["name"]
        if len(item["channels"]) != 4:
            problems.append(f"{name}: four channels needed")
        for k, settings in enumerate(item["channels"]):
            if settings["amplitude"] % 2:
                problems.append(f"{name}: channel {k} amplitude is odd")
            if settings["noise_seed"] == 0:
                problems.append(f"{name}: channel {k} noise seed is 0")
        if item["symbol_seed"] == 0 or item["ready_seed"] == 0:
            problems.append(f"{name}: seed is 0")
        low_since = {}
        previous = 0
        for cycle, kind, address, data in item["events"]:
            if cycle < previous or cycle >= item["cycles"]:
                problems.append(f"{name}: event at {cycle} out of order or range")
            previous = cycle
            if kind >= CORE_ASSERT:
                if safe(cycle, period_ps) != cycle:
                    problems.append(f"{name}: reset event at {cycle} meets a clock edge")
                port = (kind - CORE_ASSERT) // 2
                if kind % 2 == 1:
                    low_since[port] = cycle
                elif port in low_since and cycle - low_since.pop(port) < shortest:
                    problems.append(f"{name}: reset at {cycle} shorter than {shortest} cycles")
            elif not 0 <= address < 256 or not 0 <= data < 65536:
                problems.append(f"{name}: register event at {cycle} out of range")
    return problems


if __name__ == "__main__":
    total = 0
    for item in CASES:
        total += item["cycles"]
        print(f"{item['name']:12s} {item['cycles']:7d} cycles "
              f"{len(item['events']):4d} events")
    print(f"{len(CASES)} runs, {total} cycles in all")

    # Check the table at both grades
    problems = []
    for period_ps in (PERIOD_160_PS, PERIOD_137_PS):
        for stimulus in STIMULUS_SETS:
            found = check(table(period_ps, stimulus), period_ps)
            print(f"{period_ps / 1000:.2f} ns, stimulus {stimulus}: {len(found)} problems")
            problems += [f"{period_ps / 1000:.2f} ns, stimulus {stimulus}: {problem}"
                         for problem in found]
    for problem in problems:
        print("error:", problem)
    raise SystemExit(1 if problems else 0)
