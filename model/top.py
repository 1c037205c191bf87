# Top-level model

from .acquisition import Acquisition, Inputs, TRACK
from .channel import Channel
from .product import BASE
from .register_file import RegisterFile
from .weight_engine import UNITY, WeightEngine


class Live:
    """Values on the partition ports and the combiner, for the register file."""

    __slots__ = ("offset", "weight", "loop_enable", "mask", "phase")


def _signed32(value):
    value &= 0xFFFFFFFF
    return value - 0x100000000 if value & 0x80000000 else value


class Core:
    """Everything on clk_core: the four partitions and the top's core logic."""

    def __init__(self, lags, register_port, output_buffer, product=BASE):
        self.lags = lags
        self.register_port = register_port
        self.output_buffer = output_buffer
        self.channels = [Channel(product) for _ in range(4)]
        self.register_file = RegisterFile(lags, product)
        self.engine = WeightEngine()
        self.acquisition = Acquisition(lags, product)
        self.reset()

    def reset(self):
        for channel in self.channels:
            channel.reset()
        self.register_file.reset()
        self.engine.reset()
        self.acquisition.reset()
        self.cycle = 0

        # Combiner input registers, sum and slicer
        self.samples = [(0, 0, 0)] * 4
        self.stats = [0, 0, 0, 0]
        self.sum_i = 0
        self.sum_q = 0
        self.sum_valid = 0
        self.decision = 0
        self.decision_valid = 0

        # Port registers toward the partitions
        self.weight_port = [UNITY] * 4
        self.offset_port = [0, 0, 0, 0]
        self.loop_port = 0
        self.kp_port = 0
        self.ki_port = 0
        self.sel_port = 3
        self.fade = 0

    # Combinational values of the current cycle
    def mask(self):
        registers = self.register_file
        if registers.acq_enable or registers.stop_capture:
            return self.acquisition.mask
        return self.register_file.manual_mask

    def phase(self):
        registers = self.register_file
        if registers.acq_enable or registers.stop_capture:
            return self.acquisition.phase
        return self.register_file.manual_phase

    def status(self):
        acquisition = self.acquisition
        return (acquisition.state | (acquisition.found << 4) | (self.mask() << 8)
                | (self.phase() << 12) | (self.fade << 13))

    def write_strobe(self):
        """write_valid and write_data toward the output buffer in this cycle."""
        strobe = (self.cycle & 1) == self.phase()
        suppress = self.register_file.acq_enable and self.acquisition.suppress()
        valid = strobe and self.sum_valid and not suppress
        data = ((self.sum_i & 0xFFFF) << 16) | (self.sum_q & 0xFFFF)
        return valid, data

    def clock(self, adc):
        """One clk_core edge, with the four (I, Q, valid) at the ADC pins."""
        cycle = self.cycle
        registers = self.register_file
        acquisition = self.acquisition
        engine = self.engine
        port = self.register_port
        acq_enable = registers.acq_enable
        mask = self.mask()
        phase = self.phase()
        write_valid, write_data = self.write_strobe()
        drop = self.output_buffer.drop(write_valid)
        status = self.status()
        access = (port.access_valid, port.request_write, port.request_address,
                  port.request_wdata)

        # Partitions, with the port registers of this cycle
        outputs = [(channel.wsample_i, channel.wsample_q, channel.wsample_valid,
                    _signed32(channel.stat)) for channel in self.channels]
        decision = self.decision
        decision_valid = self.decision_valid
        for k, channel in enumerate(self.channels):
            sample = adc[k]
            channel.clock(sample[0], sample[1], sample[2], self.weight_port[k], decision,
                          decision_valid, self.offset_port[k], self.sel_port, self.kp_port,
                          self.ki_port, self.loop_port >> k & 1)

        # Weight engine
        loop_kp = registers.loop_kp
        loop_ki = registers.loop_ki
        powers = engine.powers
        above_floor = engine.above_floor
        no_channel = engine.largest == 0
        decide = engine.clock(cycle, self.stats, mask, registers.power_floor)

        # Acquisition controller
        acquisition_state = acquisition.state
        weights_ready = acquisition.weights_ready()
        acquisition_loops = acquisition.loops
        inputs = Inputs()
        inputs.cycle = cycle
        inputs.acq_enable = acq_enable
        inputs.acq_start = registers.acq_start
        inputs.samples = self.samples
        inputs.settle = registers.settle
        inputs.corr_threshold = registers.corr_threshold
        inputs.offsets = self.offset_port
        inputs.engine_update = decide
        inputs.engine_no_channel = no_channel
        inputs.above_floor = above_floor
        inputs.engine_powers = powers
        acquisition.clock(inputs)

        # Next values of the partition ports
        track = acquisition_state == TRACK
        engine_load = decide and not no_channel and (weights_ready if acq_enable else registers.weight_auto)
        if acq_enable:
            offsets = list(self.offset_port)
            for k, offset in acquisition.loads.items():
                offsets[k] = offset
            loops = acquisition_loops
        else:
            offsets = list(registers.offset)
            loops = registers.manual_loop_enable
        if not acq_enable and not registers.weight_auto:
            weights = [registers.reg_weight(k) for k in range(4)]
        elif engine_load:
            weights = list(engine.weights)
        elif acq_enable and not track:
            weights = [UNITY] * 4
        else:
            weights = self.weight_port
        if decide:
            self.fade = 1 if no_channel else 0

        live = Live()
        live.offset = offsets
        live.weight = weights
        live.loop_enable = loops
        live.mask = mask
        live.phase = phase

        # Register file, with the access strobe of this cycle
        registers.clock(access[0], access[1], access[2], access[3], status, live, drop)

        # Combiner, slicer and the new port values
        sum_i = 0
        sum_q = 0
        sum_valid = 0
        for k in range(4):
            sample = self.samples[k]
            if mask >> k & 1 and sample[2]:
                sum_i += sample[0]
                sum_q += sample[1]
                sum_valid = 1
        if (cycle & 1) == phase:
            self.decision = (2 if self.sum_i < 0 else 0) | (1 if self.sum_q < 0 else 0)
            self.decision_valid = 1
        else:
            self.decision_valid = 0
        self.sum_i = sum_i
        self.sum_q = sum_q
        self.sum_valid = sum_valid
        self.samples = [output[:3] for output in outputs]
        self.stats = [output[3] for output in outputs]

        self.offset_port = offsets
        self.weight_port = weights
        self.loop_port = loops
        self.kp_port = loop_kp
        self.ki_port = loop_ki
        self.cycle = cycle + 1
        self.sel_port = engine.stat_sel(cycle + 1)

        # Register port and output buffer on this edge
        self.output_buffer.clock_core(write_valid, write_data)
        port.clock_core(port.request_level)
