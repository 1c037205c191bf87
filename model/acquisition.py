# Acquisition controller model

from .correlator import Correlator
from .product import BASE

IDLE = 0
SEARCH = 1
REBASE = 2
PHASE = 3
CLOSE = 4
TRACK = 5
FADE = 6
MOVE = 7

PHASE_CYCLES = 2113
PHASE_SETTLE = 64
MOVE_CYCLES = 32

# Engine weights load from the third update decided in TRACK on
TRACK_UPDATES_BEFORE_LOAD = 2

# The leading channel is ranked in two register stages, so the decision in cycle n
# uses the candidates and powers of cycle n - 2.
RANK_DELAY = 2


class Inputs:
    """Values the controller sees during one cycle."""

    __slots__ = ("cycle", "acq_enable", "acq_start", "samples", "settle", "corr_threshold",
                 "offsets", "engine_update", "engine_no_channel", "above_floor",
                 "engine_powers")


class Acquisition:
    """mrc_acquisition with the correlator.

    Each call of clock() is one clk_core edge. It reads the values of the
    current cycle, leaves in loads the port loads decided in it, and leaves
    in the attributes the register contents of the next cycle. The sequence
    runs as a generator that yields once per cycle.
    """

    def __init__(self, lags, product=BASE):
        self.lags = lags
        self.search_passes = product.search_passes
        self.last_offset = product.last_offset
        self.correlator = Correlator(lags, product)
        self.reset()

    def reset(self):
        self.correlator.reset()
        self.state = IDLE
        self.mask = 0
        self.loops = 0
        self.phase = 0
        self.found = 0
        self.raised = 0
        self.relative = [0, 0, 0, 0]
        self.sweep_start = 0
        self.sweep_channel = 0
        self.pass_offset = self.search_passes[0]
        self.loads = {}
        self.process = None
        self.inputs = None
        self.rank_history = [(0, [0, 0, 0, 0])] * RANK_DELAY
        self.sweep_done = False
        self.sweep_found = False
        self.sweep_best = 0
        self.track_updates = 0
        self.suppress_count = 0

    def weights_ready(self):
        return self.state == TRACK and self.track_updates == TRACK_UPDATES_BEFORE_LOAD

    def suppress(self):
        return self.state == MOVE or self.suppress_count != 0

    def clock(self, inputs):
        self.inputs = inputs
        state = self.state
        found = self.found
        correlator = self.correlator

        # Correlator outputs of this cycle
        self.sweep_done = correlator.done()
        self.sweep_found = correlator.best_metric >= inputs.corr_threshold
        self.sweep_best = correlator.best_offset

        # Port loads of the running sweep
        self.loads = {}
        if correlator.active and state in (SEARCH, TRACK):
            if state == TRACK and self.sweep_done and self.sweep_found:
                self.loads[correlator.channel] = self.sweep_best
            else:
                self.loads[correlator.channel] = correlator.sweep_offset()
        if state == SEARCH and self.sweep_start:
            self.loads[0] = self.pass_offset

        # Step the correlator
        fading = state == TRACK and inputs.engine_update and inputs.engine_no_channel
        cancel = not inputs.acq_enable or fading
        correlator.clock(self.sweep_start, cancel, self.sweep_channel, inputs.samples)
        self.sweep_start = 0

        # Count the updates in TRACK and the suppressed cycles after a move
        if (inputs.acq_enable and not inputs.acq_start and state == TRACK and inputs.engine_update
                and self.track_updates != TRACK_UPDATES_BEFORE_LOAD):
            self.track_updates += 1
        if self.suppress_count:
            self.suppress_count -= 1
        if inputs.acq_start or not inputs.acq_enable:
            self.suppress_count = 0

        # Step the sequence
        if inputs.acq_start:
            self.process = self.acquire()
        elif not inputs.acq_enable:
            self.state = IDLE
            self.mask = 0
            self.loops = 0
            self.process = None
        elif fading:
            self.process = self.fade()
        elif state == FADE and inputs.engine_update and self.found & inputs.above_floor:
            self.process = self.close_and_track(self.strongest())
        if self.process is not None:
            next(self.process)

        # Rank the candidates for the leading channel
        candidates = found & inputs.above_floor if state == FADE else found
        self.rank_history = self.rank_history[1:] + [(candidates, inputs.engine_powers)]

    def strongest(self):
        return self._ranked(*self.rank_history[0])

    @staticmethod
    def _ranked(candidates, powers):
        # Rank in pairs, ties to the lower index
        pair_index = []
        pair_valid = []
        for p in range(2):
            low = 2 * p
            high = low + 1
            if candidates >> high & 1 and (not candidates >> low & 1 or powers[high] > powers[low]):
                pair_index.append(high)
            else:
                pair_index.append(low)
            pair_valid.append(bool(candidates >> low & 3))
        if pair_valid[1] and (not pair_valid[0] or powers[pair_index[1]] > powers[pair_index[0]]):
            return pair_index[1]
        return pair_index[0]

    def settle_cycles(self):
        settle = self.inputs.settle
        return 16 * settle if settle else 1

    def missing(self):
        return [k for k in (1, 2, 3) if not self.found >> k & 1]

    def missing_above_floor(self):
        return any(self.inputs.above_floor >> k & 1 for k in self.missing())

    # Whole acquisition from acq_start
    def acquire(self):
        self.state = SEARCH
        self.found = 1
        self.mask = 0
        self.loops = 0
        self.raised = 0

        # Search passes, REBASE right after the last sweep
        finished = False
        for pass_index, pass_offset in enumerate(self.search_passes):
            channels = self.missing()
            for position, channel in enumerate(channels):
                found, best = yield from self.sweep(channel, pass_offset)
                if found:
                    self.found |= 1 << channel
                    self.relative[channel] = best - pass_offset
                last = pass_index == len(self.search_passes) - 1 and position == len(channels) - 1
                if self.found == 0xF or last:
                    finished = True
                    break
            if finished:
                break
        self.state = REBASE
        yield

        # Rebase, one channel a cycle
        low = 0
        high = 0
        for channel in (1, 2, 3):
            if self.found >> channel & 1:
                value = self.relative[channel]
                if max(high, value) - min(low, value) <= self.last_offset:
                    low = min(low, value)
                    high = max(high, value)
                else:
                    self.found &= ~(1 << channel)
            yield
        for channel in range(4):
            kept = self.found >> channel & 1
            self.loads[channel] = self.relative[channel] - low if kept else 0
        self.state = PHASE
        yield

        # Symbol phase from channel 0's sample energy
        sums = [0, 0]
        for index in range(PHASE_CYCLES - 1):
            if index >= PHASE_SETTLE:
                sample = self.inputs.samples[0]
                if sample[2]:
                    sums[(self.inputs.cycle + 1) & 1] += abs(sample[0]) + abs(sample[1])
            yield
        self.phase = 1 if sums[1] > sums[0] else 0

        yield from self.close_and_track(0)

    # Close the loops one channel at a time, then track
    def close_and_track(self, lead):
        self.state = CLOSE
        self.mask = 1 << lead
        self.loops = 1 << lead
        wait = self.settle_cycles()
        joining = None
        for channel in range(4):
            if channel == lead or not self.found >> channel & 1:
                continue
            for _ in range(wait):
                yield
            if joining is not None:
                self.mask |= 1 << joining
            self.loops |= 1 << channel
            joining = channel
            wait = self.settle_cycles()
        for _ in range(wait):
            yield
        if joining is not None:
            self.mask |= 1 << joining
        self.state = TRACK
        self.track_updates = 0
        yield from self.track()

    # Sweep the missing channels in rounds, and move after a fruitless round
    def track(self):
        round_found = False
        missing = self.missing()
        channel = missing[0] if missing else None
        while channel is not None:
            found, best = yield from self.sweep(channel, None)
            if found:
                self.found |= 1 << channel
                self.loops |= 1 << channel
                round_found = True
                for _ in range(self.settle_cycles()):
                    yield
                self.mask |= 1 << channel
            later = [k for k in self.missing() if k > channel]
            if later:
                channel = later[0]
            elif self.missing() and (round_found or found or not self.missing_above_floor()):
                # No move while no missing channel is above the power floor
                round_found = False
                channel = self.missing()[0]
            elif self.missing():
                yield from self.move()
                return
            else:
                channel = None
        while True:
            yield

    def move(self):
        self.state = MOVE
        self.loops = 0
        self.mask = 0
        yield

        # Register the extreme offset of the kept channels
        offsets = self.inputs.offsets
        kept = [k for k in range(4) if self.found >> k & 1]
        if self.raised:
            extreme = min(offsets[k] for k in kept)
        else:
            extreme = max(offsets[k] for k in kept)
        yield

        # Shift every kept channel in one cycle
        offsets = self.inputs.offsets
        for k in kept:
            self.loads[k] = offsets[k] - extreme if self.raised else offsets[k] + self.last_offset - extreme

        # Towards raised the delay grows by the shift, so writes stay
        # suppressed through V0 + shift
        shift = self.last_offset - extreme
        if not self.raised and shift > 1:
            self.suppress_count = shift - 1

        # An odd shift carries every symbol's samples to the other cycle
        # parity, so the symbol phase toggles with it
        moved = extreme if self.raised else shift
        if moved & 1:
            self.phase ^= 1
        self.raised ^= 1
        for _ in range(MOVE_CYCLES - 2):
            yield
        yield from self.close_and_track(self.strongest())

    def fade(self):
        self.state = FADE
        self.loops = 0
        self.mask = 0
        while True:
            yield

    # One correlator sweep from the start strobe to the cycle D that ends it
    def sweep(self, channel, pass_offset):
        self.sweep_start = 1
        self.sweep_channel = channel
        if pass_offset is not None:
            self.pass_offset = pass_offset
        yield
        yield
        while not self.sweep_done:
            yield
        return self.sweep_found, self.sweep_best
