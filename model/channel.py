# Channel partition model

from .fixed import COSINE, SINE, MASK32
from .product import BASE

INVALID = (0, 0, 0)

BLOCK_CYCLES = 2048
HISTORY_BLOCKS = 10

# The window sums W_b are in their register in cycle 2048 (b + 1) + 3, and the
# snapshot takes them at the end of that cycle when stat_sel is 3.
WINDOW_CYCLE = 3

SAT32_HIGH = (1 << 31) - 1
SAT32_LOW = -(1 << 31)


def _sat32(value):
    if value > SAT32_HIGH:
        return SAT32_HIGH
    if value < SAT32_LOW:
        return SAT32_LOW
    return value


def _sat12(value):
    if value > 2047:
        return 2047
    if value < -2048:
        return -2048
    return value


def _wrap32(value):
    value &= MASK32
    if value & 0x80000000:
        value -= 0x100000000
    return value


class Channel:
    """One mrc_channel or mrc_channel_deep, clocked once per clk_core cycle.

    Every attribute is the content of a register during the current cycle.
    """

    def __init__(self, product=BASE):
        self.product = product
        self.deep = product.deep
        self.blocked = 0
        self.missed = 0
        self.reset()

    def reset(self):
        self.cycle = 0

        # Input register and alignment buffer
        self.history = [INVALID] * self.product.depth
        self.offset = 0
        self.offset_previous = 0
        self.bank_read = None
        self.word_served = None
        self.read_stage1 = INVALID
        self.read_stage2 = INVALID
        self.aligned = INVALID

        # Carrier rotator
        self.phase = 0
        self.cosine = 0
        self.sine = 0
        self.aligned_delayed = INVALID
        self.products = (0, 0, 0, 0, 0)
        self.rotated = INVALID
        self.rotated_line = [INVALID] * 8

        # Phase detector and loop filter
        self.decision = 0
        self.decision_valid = 0
        self.loop_enable = 0
        self.loop_kp = 0
        self.loop_ki = 0
        self.error = 0
        self.proportional = 0
        self.integral_step = 0
        self.integrator = 0
        self.filter_out = 0

        # Weight multiply
        self.weight_i = 0
        self.weight_q = 0
        self.weight_products = (0, 0, 0, 0, 0)
        self.wsample_i = 0
        self.wsample_q = 0
        self.wsample_valid = 0

        # Accumulators
        self.stat_sel = 0
        self.block_sums = [0, 0, 0]
        self.block_history = [[0, 0, 0] for _ in range(HISTORY_BLOCKS)]
        self.block_index = 0
        self.window = [0, 0, 0]
        self.window_pending = None
        self.snapshot = [0, 0, 0]
        self.stat = 0

    def clock(self, adc_i, adc_q, adc_valid, weight, decision, decision_valid,
              delay_offset, stat_sel, loop_kp, loop_ki, loop_enable):
        cycle = self.cycle

        # Read the alignment buffer before the new sample is written
        if self.deep:
            read = self.read_deep(cycle)
        else:
            index = cycle - self.offset
            read = self.history[index & 1023] if index >= 1 else INVALID

        # Store the new input sample
        ring = self.product.depth - 1
        if adc_valid:
            if adc_i == -128:
                adc_i = -127
            self.history[(cycle + 1) & ring] = (adc_i, adc_q, 1)
        else:
            self.history[(cycle + 1) & ring] = INVALID

        # Rotate
        products = self.products
        if products[4]:
            rotated = ((products[0] + products[1] + 64) >> 7,
                       (products[2] - products[3] + 64) >> 7, 1)
        else:
            rotated = INVALID
        aligned = self.aligned_delayed
        if aligned[2]:
            cosine = self.cosine
            sine = self.sine
            self.products = (aligned[0] * cosine, aligned[1] * sine,
                             aligned[1] * cosine, aligned[0] * sine, 1)
        else:
            self.products = (0, 0, 0, 0, 0)

        # Detect the phase error on the sample six cycles back
        paired = self.rotated_line[(cycle - 6) & 7]
        decision_i = -1 if self.decision & 2 else 1
        decision_q = -1 if self.decision & 1 else 1
        symbol = self.decision_valid and paired[2]
        if symbol and self.loop_enable:
            error = paired[1] * decision_i - paired[0] * decision_q
        else:
            error = 0

        # Filter the error and advance the NCO
        integrator = _sat32(self.integrator + self.integral_step)
        self.filter_out, filter_out = _sat32(integrator + (self.proportional << 2)), self.filter_out
        self.integrator = integrator
        self.proportional = (self.loop_kp * self.error) >> 10
        self.integral_step = (self.loop_ki * self.error) >> 10
        self.error = error
        table_index = self.phase >> 22
        self.phase = (self.phase + _sat32(filter_out << 8)) & MASK32
        self.cosine = COSINE[table_index]
        self.sine = SINE[table_index]

        # Weight the rotated sample
        weight_products = self.weight_products
        if weight_products[4]:
            self.wsample_i = _sat12((weight_products[0] - weight_products[1] + 512) >> 10)
            self.wsample_q = _sat12((weight_products[2] + weight_products[3] + 512) >> 10)
            self.wsample_valid = 1
        else:
            self.wsample_i = 0
            self.wsample_q = 0
            self.wsample_valid = 0
        current = self.rotated
        if current[2]:
            self.weight_products = (current[0] * self.weight_i, current[1] * self.weight_q,
                                    current[0] * self.weight_q, current[1] * self.weight_i, 1)
        else:
            self.weight_products = (0, 0, 0, 0, 0)

        # Accumulate the symbol into the current block
        if symbol:
            sums = self.block_sums
            sums[0] = _wrap32(sums[0] + ((paired[0] * paired[0] + paired[1] * paired[1]) >> 4))
            sums[1] = _wrap32(sums[1] + ((paired[0] * decision_i + paired[1] * decision_q) << 6))
            sums[2] = _wrap32(sums[2] + ((paired[1] * decision_i - paired[0] * decision_q) << 6))

        # Close the block and form the next window
        within = cycle & (BLOCK_CYCLES - 1)
        if within == BLOCK_CYCLES - 1:
            slot = self.block_index % HISTORY_BLOCKS
            leaving = self.block_history[slot]
            entering = self.block_sums
            self.window_pending = [_wrap32(self.window[k] + entering[k] - leaving[k])
                                   for k in range(3)]
            self.window = self.window_pending
            self.block_history[slot] = entering
            self.block_sums = [0, 0, 0]
            self.block_index += 1

        # Select the stat and take the snapshot
        selected = self.stat_sel
        self.stat = self.snapshot[selected] if selected < 3 else 0
        if within == WINDOW_CYCLE and self.window_pending is not None:
            if selected == 3:
                self.snapshot = self.window_pending
            self.window_pending = None

        # Shift the alignment pipeline
        self.aligned_delayed = self.aligned
        self.aligned = self.read_stage2
        self.read_stage2 = self.read_stage1
        self.read_stage1 = read
        self.rotated = rotated
        self.rotated_line[(cycle + 1) & 7] = rotated

        # Register the ports
        self.offset_previous = self.offset
        self.offset = delay_offset
        self.weight_i = _signed12(weight >> 12)
        self.weight_q = _signed12(weight)
        self.decision = decision
        self.decision_valid = decision_valid
        self.stat_sel = stat_sel
        self.loop_kp = loop_kp
        self.loop_ki = loop_ki
        self.loop_enable = loop_enable
        self.cycle = cycle + 1

    def read_deep(self, cycle):
        """Sample of the derivative's buffer for cycle n, at the output in n + 3.

        The sample is r = n - off[n - 1]. An even r is read from its word
        unless its bank was read for cycle n - 1 (blocked), and an odd r only
        reuses the word that served cycle n - 1 (else missed).
        """
        offset = self.offset_previous
        index = cycle - offset
        bank_read = None
        word_served = None
        if offset <= 3:
            read = self.history[index & 2047] if index >= 1 else INVALID
        elif index < 0:
            read = INVALID
        elif index & 1 == 0:
            if self.bank_read == (index >> 10) & 1:
                read = INVALID
                self.blocked += 1
            else:
                read = self.history[index & 2047]
                bank_read = (index >> 10) & 1
                word_served = index >> 1
        elif self.word_served == index >> 1:
            read = self.history[index & 2047]
            word_served = index >> 1
        else:
            read = INVALID
            self.missed += 1
        self.bank_read = bank_read
        self.word_served = word_served
        return read


def _signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value
