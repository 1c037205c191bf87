# Output buffer model


def _gray(value):
    return value ^ (value >> 1)


class OutputBuffer:
    """mrc_output_buffer: write side on clk_core, read side on clk_dec."""

    def __init__(self):
        self.memory = [0] * 512
        self.reset_core()
        self.reset_dec()

    # Write side
    def reset_core(self):
        self.core_alive = 0
        self.dec_alive_stages = [0, 0]
        self.read_gray_stages = [0, 0]
        self.write_pointer = 0
        self.write_gray = 0

    def drop(self, write_valid):
        """drop_pulse of this cycle for a write strobe of this cycle."""
        return bool(write_valid) and not self._accept(write_valid)

    def _accept(self, write_valid):
        read_gray_seen = self.read_gray_stages[1]
        full = self.write_gray == (read_gray_seen ^ 0x300)
        return bool(write_valid) and self.dec_alive_stages[1] and not full

    def clock_core(self, write_valid, write_data):
        if not self.dec_alive_stages[1]:
            self.write_pointer = 0
            self.write_gray = 0
        elif self._accept(write_valid):
            self.memory[self.write_pointer & 511] = write_data
            self.write_pointer = (self.write_pointer + 1) & 1023
            self.write_gray = _gray(self.write_pointer)
        self.core_alive = 1
        self.dec_alive_stages = [self.dec_alive, self.dec_alive_stages[0]]
        self.read_gray_stages = [self.read_gray, self.read_gray_stages[0]]

    # Read side
    def reset_dec(self):
        self.dec_alive = 0
        self.core_alive_stages = [0, 0]
        self.write_gray_stages = [0, 0]
        self.write_gray_seen = 0
        self.read_pointer = 0
        self.read_gray = 0
        self.fetch_pending = 0
        self.fetch_bank = 0
        self.arriving = 0
        self.skid_valid = 0
        self.skid_data = 0
        self.dec_valid = 0
        self.dec_data = 0

    def clock_dec(self, dec_ready):
        dec_valid = self.dec_valid
        skid_valid = self.skid_valid
        fetch_pending = self.fetch_pending
        core_alive_seen = self.core_alive_stages[1]

        leave = dec_valid and dec_ready
        head_free = not dec_valid or dec_ready
        head_load = head_free and (skid_valid or fetch_pending)
        skid_load = fetch_pending and (skid_valid or not head_free)
        occupancy = dec_valid + skid_valid + fetch_pending
        fetch = (core_alive_seen and self.read_gray != self.write_gray_seen
                 and occupancy - leave <= 1)
        arriving = self.arriving

        # Output and skid words
        if head_load:
            self.dec_data = self.skid_data if skid_valid else arriving
        if skid_load:
            self.skid_data = arriving

        # Fetch and output stage, flushed while the core side is in reset
        if not core_alive_seen:
            self.read_pointer = 0
            self.read_gray = 0
            self.fetch_pending = 0
            self.skid_valid = 0
            self.dec_valid = 0
        else:
            self.fetch_pending = int(fetch)
            if fetch:
                self.arriving = self.memory[self.read_pointer & 511]
                self.fetch_bank = (self.read_pointer >> 8) & 1
                self.read_pointer = (self.read_pointer + 1) & 1023
                self.read_gray = _gray(self.read_pointer)
            if head_free:
                self.dec_valid = int(skid_valid or fetch_pending)
                self.skid_valid = int(skid_valid and fetch_pending)
            elif fetch_pending:
                self.skid_valid = 1

        # Synchronizers from the write side
        self.dec_alive = 1
        self.core_alive_stages = [self.core_alive, self.core_alive_stages[0]]
        self.write_gray_seen = self.write_gray_stages[1]
        self.write_gray_stages = [self.write_gray, self.write_gray_stages[0]]
