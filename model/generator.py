# Signal generator

import numpy as np

from .fixed import COSINE, SINE, MASK32, xorshift32

CHANNEL_KEYS = ("delay", "amplitude", "phase0", "freq", "noise", "noise_seed",
                "burst_start", "burst_length", "burst_period", "fade_start", "fade_end")

CHANNEL_DEFAULTS = {key: 0 for key in CHANNEL_KEYS}


def xorshift_sequence(seed, count):
    """States after steps 1 to count, as a uint32 array."""
    states = np.empty(count, dtype=np.uint32)
    state = seed & MASK32
    for index in range(count):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        states[index] = state
    return states


def symbols(seed, count):
    """Symbol components dI, dQ in {+1, -1} for symbols 0 to count - 1."""
    bits = xorshift_sequence(seed, count) & 3
    symbol_i = np.where(bits & 2, -1, 1).astype(np.int64)
    symbol_q = np.where(bits & 1, -1, 1).astype(np.int64)
    return symbol_i, symbol_q


def waveform(symbol_i, symbol_q, shape, samples):
    """Transmitted samples 0 to samples - 1 in units of the amplitude."""
    index = np.arange(samples)
    symbol = index >> 1
    wave_i = symbol_i[symbol].copy()
    wave_q = symbol_q[symbol].copy()
    if shape == 1:
        odd = (index & 1) == 1
        following = symbol[odd] + 1
        wave_i[odd] = (symbol_i[symbol[odd]] + symbol_i[following]) // 2
        wave_q[odd] = (symbol_q[symbol[odd]] + symbol_q[following]) // 2
    return wave_i, wave_q


def channel_samples(channel, wave_i, wave_q, cycles):
    """ADC I, Q and valid of one channel for bench cycles 0 to cycles - 1."""
    time = np.arange(cycles, dtype=np.int64)

    # Clean sample with delay, amplitude and fade
    index = time - channel["delay"]
    present = index >= 0
    safe = np.where(present, index, 0)
    clean_i = np.where(present, wave_i[safe], 0) * channel["amplitude"]
    clean_q = np.where(present, wave_q[safe], 0) * channel["amplitude"]
    faded = (time >= channel["fade_start"]) & (time < channel["fade_end"])
    clean_i[faded] = 0
    clean_q[faded] = 0

    # Carrier phase through the sine table
    phase = (channel["phase0"] + time * channel["freq"]) & MASK32
    table_index = (phase >> 22).astype(np.int64)
    cosine = np.asarray(COSINE, dtype=np.int64)[table_index]
    sine = np.asarray(SINE, dtype=np.int64)[table_index]
    turned_i = (clean_i * cosine - clean_q * sine + 512) >> 10
    turned_q = (clean_i * sine + clean_q * cosine + 512) >> 10

    # Noise, two steps a cycle
    noise_states = xorshift_sequence(channel["noise_seed"], 2 * cycles)
    top_byte = (noise_states >> 24).astype(np.int64)
    top_byte = np.where(top_byte >= 128, top_byte - 256, top_byte)
    noise = (top_byte * channel["noise"]) >> 7
    adc_i = np.clip(turned_i + noise[0::2], -128, 127)
    adc_q = np.clip(turned_q + noise[1::2], -128, 127)

    # Invalid bursts
    valid = np.ones(cycles, dtype=np.int64)
    period = channel["burst_period"]
    if period > 0:
        since = time - channel["burst_start"]
        burst = (since >= 0) & (np.mod(since, period) < channel["burst_length"])
        valid[burst] = 0

    return adc_i, adc_q, valid


def generate(case, cycles):
    """ADC streams of the four channels, each a list of (I, Q, valid) per bench cycle."""
    symbol_count = cycles // 2 + 2
    symbol_i, symbol_q = symbols(case["symbol_seed"], symbol_count)
    wave_i, wave_q = waveform(symbol_i, symbol_q, case["shape"], 2 * symbol_count - 2)
    streams = []
    for channel in case["channels"]:
        adc_i, adc_q, valid = channel_samples(channel, wave_i, wave_q, cycles)
        streams.append(list(zip(adc_i.tolist(), adc_q.tolist(), valid.tolist())))
    return streams


class DecoderReady:
    """dec_ready as driven at each clk_dec falling edge."""

    def __init__(self, mode, seed):
        self.mode = mode
        self.state = seed & MASK32

    def step(self):
        if self.mode == 0:
            return 1
        self.state = xorshift32(self.state)
        if self.mode == 2:
            return self.state & (self.state >> 1) & 1
        return (self.state | (self.state >> 1)) & 1
