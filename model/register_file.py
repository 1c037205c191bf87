# Register file model

from .product import BASE

IDENTIFIER = 0x4B4D

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_STATUS = 0x02
ADDRESS_MANUAL = 0x03
ADDRESS_LOOP_KP = 0x04
ADDRESS_LOOP_KI = 0x05
ADDRESS_SETTLE = 0x06
ADDRESS_POWER_FLOOR = 0x07
ADDRESS_CORR_THRESHOLD = 0x08
ADDRESS_DROP_COUNT = 0x09
ADDRESS_LAGS = 0x0A
ADDRESS_REVISION = 0x0B
ADDRESS_OFFSET = 0x10
ADDRESS_WEIGHT_I = 0x14
ADDRESS_WEIGHT_Q = 0x18

# STATUS bit 13 is the fade bit of the top, bit 14 the register file's sticky
# copy of it (fade_seen), cleared by a write of 1 to bit 14.
STATUS_FADE = 13
STATUS_FADE_SEEN = 14

CONFIG_RESET = {
    ADDRESS_LOOP_KP: 0x4000,
    ADDRESS_LOOP_KI: 0x01D1,
    ADDRESS_SETTLE: 0x0080,
    ADDRESS_POWER_FLOOR: 0x0400,
    ADDRESS_CORR_THRESHOLD: 0x0089,
}


class RegisterFile:
    """mrc_register_file on clk_core."""

    def __init__(self, lags, product=BASE):
        self.lags = lags
        self.revision = product.revision
        self.offset_mask = product.offset_mask
        self.reset()

    def reset(self):
        self.acq_enable = 0
        self.weight_auto = 0
        self.acq_start = 0
        self.manual_mask = 0
        self.manual_loop_enable = 0
        self.manual_phase = 0
        self.stop_capture = 0
        self.config = dict(CONFIG_RESET)
        self.drop_count = 0
        self.offset = [0, 0, 0, 0]
        self.weight_i = [0x400] * 4
        self.weight_q = [0, 0, 0, 0]
        self.access_rdata = 0
        self.fade_seen = 0

    @property
    def loop_kp(self):
        return self.config[ADDRESS_LOOP_KP]

    @property
    def loop_ki(self):
        return self.config[ADDRESS_LOOP_KI]

    @property
    def settle(self):
        return self.config[ADDRESS_SETTLE]

    @property
    def power_floor(self):
        return self.config[ADDRESS_POWER_FLOOR]

    @property
    def corr_threshold(self):
        return self.config[ADDRESS_CORR_THRESHOLD]

    def reg_weight(self, channel):
        return (self.weight_i[channel] << 12) | self.weight_q[channel]

    def read_value(self, address, status, live):
        if address == ADDRESS_ID:
            return IDENTIFIER
        if address == ADDRESS_CONTROL:
            return (self.weight_auto << 1) | self.acq_enable
        if address == ADDRESS_STATUS:
            return (status & ~(1 << STATUS_FADE_SEEN)) | (self.fade_seen << STATUS_FADE_SEEN)
        if address == ADDRESS_MANUAL:
            return (live.phase << 8) | (live.loop_enable << 4) | live.mask
        if address in self.config:
            return self.config[address]
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count
        if address == ADDRESS_LAGS:
            return self.lags
        if address == ADDRESS_REVISION:
            return self.revision
        if ADDRESS_OFFSET <= address < ADDRESS_OFFSET + 4:
            return live.offset[address - ADDRESS_OFFSET]
        if ADDRESS_WEIGHT_I <= address < ADDRESS_WEIGHT_I + 4:
            return (live.weight[address - ADDRESS_WEIGHT_I] >> 12) & 0xFFF
        if ADDRESS_WEIGHT_Q <= address < ADDRESS_WEIGHT_Q + 4:
            return live.weight[address - ADDRESS_WEIGHT_Q] & 0xFFF
        return 0

    def clock(self, access_valid, access_write, address, wdata, status, live, drop_pulse):
        write = access_valid and access_write
        acq_enable = self.acq_enable

        # Control and the stop copy
        self.acq_start = int(write and address == ADDRESS_CONTROL
                             and not acq_enable and (wdata & 1) == 1)
        stop = write and address == ADDRESS_CONTROL and acq_enable and not wdata & 1
        if access_valid:
            self.access_rdata = self.read_value(address, status, live)
        # A stop takes what the channels and the combiner take in the cycle
        # after the write: the next port values in the write cycle, and the
        # combiner's mask and phase in the cycle after it (stop_capture),
        # when the top still shows the controller's own values.
        capture = self.stop_capture
        self.stop_capture = int(bool(stop))
        if capture:
            self.manual_mask = live.mask
            self.manual_phase = live.phase
        if stop:
            self.manual_loop_enable = live.loop_enable
            self.offset = list(live.offset)
            self.weight_i = [(weight >> 12) & 0xFFF for weight in live.weight]
            self.weight_q = [weight & 0xFFF for weight in live.weight]

        # Drop counter, cleared before the count
        clear = write and address == ADDRESS_DROP_COUNT
        if clear:
            self.drop_count = 1 if drop_pulse else 0
        elif drop_pulse and self.drop_count != 0xFFFF:
            self.drop_count += 1

        # Sticky fade flag: set from the fade bit of this cycle, so that it
        # shows in the next one; a set wins over a clear in the same cycle.
        fade_clear = write and address == ADDRESS_STATUS and wdata >> STATUS_FADE_SEEN & 1
        self.fade_seen = int(bool(status >> STATUS_FADE & 1
                                  or (self.fade_seen and not fade_clear)))

        # ID, LAGS and REVISION are read-only, as is STATUS but for the clear
        # above: a write to them, as to an unlisted address, changes nothing.
        if not write:
            return
        if address == ADDRESS_CONTROL:
            self.acq_enable = wdata & 1
            self.weight_auto = (wdata >> 1) & 1
        elif address in self.config:
            self.config[address] = wdata
        elif address == ADDRESS_MANUAL and not acq_enable:
            self.manual_mask = wdata & 0xF
            self.manual_loop_enable = (wdata >> 4) & 0xF
            self.manual_phase = (wdata >> 8) & 1
        elif ADDRESS_OFFSET <= address < ADDRESS_OFFSET + 4 and not acq_enable:
            self.offset[address - ADDRESS_OFFSET] = wdata & self.offset_mask
        elif not acq_enable and not self.weight_auto:
            if ADDRESS_WEIGHT_I <= address < ADDRESS_WEIGHT_I + 4:
                self.weight_i[address - ADDRESS_WEIGHT_I] = wdata & 0xFFF
            elif ADDRESS_WEIGHT_Q <= address < ADDRESS_WEIGHT_Q + 4:
                self.weight_q[address - ADDRESS_WEIGHT_Q] = wdata & 0xFFF
