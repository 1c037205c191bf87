# Weight engine model

FIRST_UPDATE = 12290
UPDATE_PERIOD = 13700
LOAD_DELAY = 1024
UNITY = 1024 << 12

# Cycles after the start c: stat_sel, captures and the load decision
SELECT_CYCLES = (0, 1, 2)
CAPTURE_POWER = 3
CAPTURE_ERROR_I = 4
CAPTURE_ERROR_Q = 5
DECIDE = LOAD_DELAY - 1

NOISE_FLOOR = 64
GAIN_LIMIT = (1 << 32) - 1
WEIGHT_LIMIT = 2047


def channel_gain(power, error_i, error_q, active):
    """Noise N and gain g of one channel (window codes)."""
    square = error_i * error_i + error_q * error_q
    top = square >> 32
    noise = max(power - ((top * 13107) >> 12), NOISE_FLOOR)
    if not active:
        return noise, 0
    large = max(abs(error_i), abs(error_q))
    small = min(abs(error_i), abs(error_q))
    magnitude = large + (small >> 1)
    return noise, min(GAIN_LIMIT, (magnitude << 8) // noise)


def compute_weights(powers, errors_i, errors_q, mask, power_floor):
    """Port words of the four weights and G, with no words when G is 0."""
    active = [bool(mask >> k & 1) and powers[k] >= 4096 * power_floor for k in range(4)]
    noises = []
    gains = []
    for k in range(4):
        noise, gain = channel_gain(powers[k], errors_i[k], errors_q[k], active[k])
        noises.append(noise)
        gains.append(gain)
    largest = max(gains)
    if largest == 0:
        return None, 0
    weights = []
    for k in range(4):
        if not mask >> k & 1:
            weights.append(UNITY)
        elif not active[k]:
            weights.append(0)
        else:
            scale = noises[k] * largest
            weight_i = min(WEIGHT_LIMIT, (abs(errors_i[k]) << 18) // scale)
            weight_q = min(WEIGHT_LIMIT, (abs(errors_q[k]) << 18) // scale)
            if errors_i[k] < 0:
                weight_i = -weight_i
            if errors_q[k] >= 0:
                weight_q = -weight_q
            weights.append(((weight_i & 0xFFF) << 12) | (weight_q & 0xFFF))
    return weights, largest


class WeightEngine:
    """Schedule of the weight engine, with the arithmetic done at once."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.next_start = FIRST_UPDATE
        self.start = None
        self.powers = [0, 0, 0, 0]
        self.errors_i = [0, 0, 0, 0]
        self.errors_q = [0, 0, 0, 0]
        self.mask = 0
        self.power_floor = 0
        self.weights = None
        self.largest = 0
        self.above_floor = 0

    def stat_sel(self, cycle):
        """stat_sel port register during this cycle."""
        if self.start is not None and cycle - self.start in SELECT_CYCLES:
            return cycle - self.start
        return 3

    def clock(self, cycle, stats, mask, power_floor):
        """Advance to the next cycle and tell whether this is the decision cycle."""
        decide = False
        if cycle + 1 == self.next_start:
            self.start = cycle + 1
            self.next_start += UPDATE_PERIOD
        if self.start is None:
            return False
        step = cycle - self.start
        if step == CAPTURE_POWER:
            self.powers = list(stats)
            self.mask = mask
            self.power_floor = power_floor
            self.above_floor = sum(1 << k for k in range(4) if stats[k] >= 4096 * power_floor)
        elif step == CAPTURE_ERROR_I:
            self.errors_i = list(stats)
        elif step == CAPTURE_ERROR_Q:
            self.errors_q = list(stats)
            self.weights, self.largest = compute_weights(
                self.powers, self.errors_i, self.errors_q, self.mask, self.power_floor)
        elif step == DECIDE:
            decide = True
        return decide
