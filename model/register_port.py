# Register port model

IDLE = 0
REQUEST = 1
CHECK_FIRST = 2
CHECK_SECOND = 3
ACKNOWLEDGE = 4
ABORT = 5


class RegisterPort:
    """mrc_register_port: the host side on clk_reg and the access side on clk_core."""

    def __init__(self):
        self.request_write = 0
        self.request_address = 0
        self.request_wdata = 0
        self.reset_reg()
        self.reset_core()

    # Host side; the access fields have no reset
    def reset_reg(self):
        self.state = IDLE
        self.request_level = 0
        self.reg_ack = 0
        self.reg_rdata = 0
        self.ready_stages = [0, 0]
        self.acknowledge_stages = [0, 0]

    def clock_reg(self, reg_req, reg_write, reg_addr, reg_wdata, access_rdata, core_alive,
                  acknowledge_level):
        core_ready = self.ready_stages[1]
        acknowledge_seen = self.acknowledge_stages[1]
        state = self.state

        if state == IDLE:
            if reg_req and core_ready and not acknowledge_seen:
                self.request_level = 1
                self.request_write = reg_write
                self.request_address = reg_addr
                self.request_wdata = reg_wdata
                self.state = REQUEST
        elif state in (REQUEST, CHECK_FIRST, CHECK_SECOND):
            if not core_ready:
                self.request_level = 0
                self.state = ABORT if reg_req else IDLE
            elif state == REQUEST:
                if acknowledge_seen:
                    self.reg_rdata = access_rdata
                    self.state = CHECK_FIRST
            elif state == CHECK_FIRST:
                self.state = CHECK_SECOND
            else:
                self.reg_ack = 1
                self.state = ACKNOWLEDGE
        elif state == ACKNOWLEDGE:
            if not core_ready:
                self.request_level = 0
                self.reg_ack = 0
                self.state = ABORT if reg_req else IDLE
            elif not reg_req:
                self.request_level = 0
                self.reg_ack = 0
                self.state = IDLE
        elif not reg_req:
            self.state = IDLE

        # Synchronizers from the core
        self.ready_stages = [core_alive, self.ready_stages[0]]
        self.acknowledge_stages = [acknowledge_level, self.acknowledge_stages[0]]

    def clear_ready(self):
        """The core reset port clears the ready flag's synchronizer at once."""
        self.ready_stages = [0, 0]

    # Core side
    def reset_core(self):
        self.core_alive = 0
        self.request_stages = [0, 0]
        self.access_valid = 0
        self.acknowledge_level = 0

    def clock_core(self, request_level):
        request_seen = self.request_stages[1]
        access_valid = self.access_valid
        acknowledge_level = self.acknowledge_level
        self.access_valid = int(request_seen and not access_valid and not acknowledge_level)
        self.acknowledge_level = int(request_seen and (access_valid or acknowledge_level))
        self.core_alive = 1
        self.request_stages = [request_level, self.request_stages[0]]
