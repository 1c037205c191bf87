# Event harness: clocks, resets, host transfers and the decoder port

import sys
import time

from .generator import DecoderReady, generate
from .output_buffer import OutputBuffer
from .product import BASE
from .register_port import RegisterPort
from .top import Core

# Time unit of 25 ps, so that every edge falls on an integer at either
# clk_core period (rising edges at 3.125 + 6.25 k ns or 3.65 + 7.30 k ns)
UNIT_PS = 25
DEC_PERIOD = 400
DEC_RISE = 200
REG_PERIOD = 1600
REG_RISE = 800

# clk_core period of the 137 MHz grade, which the partition's runs are recorded at
PERIOD_137_PS = 7300

KIND_WRITE = 1
KIND_READ = 2
RESET_KINDS = {3: ("core", 0), 4: ("core", 1), 5: ("dec", 0), 6: ("dec", 1),
               7: ("reg", 0), 8: ("reg", 1)}

HOST_IDLE = 0
HOST_WAIT_ACK = 1
HOST_WAIT_RESET = 2
HOST_WAIT_LOW = 3


def core_period(period_ps):
    """clk_core period in time units, which must be an even number of them."""
    if period_ps % (2 * UNIT_PS):
        raise ValueError(f"clk_core period {period_ps} ps is not a multiple of {2 * UNIT_PS} ps")
    return period_ps // UNIT_PS


def event_time(cycle, period):
    """An event at bench cycle t takes effect at period (t + 1)."""
    return period * (cycle + 1)


class Design:
    """mrc_top or mrc_top_deep with its three reset synchronizers."""

    def __init__(self, lags, product=BASE):
        self.port = RegisterPort()
        self.buffer = OutputBuffer()
        self.core = Core(lags, self.port, self.buffer, product)
        self.pins = {"core": 0, "dec": 0, "reg": 0}
        self.stages = {"core": [0, 0], "dec": [0, 0], "reg": [0, 0]}

    def set_reset(self, domain, level):
        self.pins[domain] = level
        if level:
            return
        self.stages[domain] = [0, 0]
        if domain == "core":
            self.core.reset()
            self.port.reset_core()
            self.port.clear_ready()
            self.buffer.reset_core()
        elif domain == "dec":
            self.buffer.reset_dec()
        else:
            self.port.reset_reg()

    def _advance(self, domain):
        """Step the reset synchronizer and tell whether the domain runs on this edge."""
        stages = self.stages[domain]
        running = stages[1] == 1
        self.stages[domain] = [self.pins[domain], stages[0]]
        return running

    def core_edge(self, adc):
        if self._advance("core"):
            self.core.clock(adc)

    def dec_edge(self, dec_ready):
        if self._advance("dec"):
            self.buffer.clock_dec(dec_ready)

    def reg_edge(self, req, write, address, wdata):
        if self._advance("reg"):
            port = self.port
            port.clock_reg(req, write, address, wdata, self.core.register_file.access_rdata,
                           port.core_alive, port.acknowledge_level)


class Host:
    """The testbench's side of the register handshake, on clk_reg falling edges."""

    def __init__(self, events, period):
        self.period = period
        self.queue = [event for event in events if event[1] in (KIND_WRITE, KIND_READ)]
        self.position = 0
        self.state = HOST_IDLE
        self.req = 0
        self.write = 0
        self.address = 0
        self.wdata = 0
        self.reads = []

    def falling_edge(self, now, design):
        resets_high = design.pins["core"] and design.pins["reg"]
        ack = design.port.reg_ack
        if self.state == HOST_WAIT_ACK:
            if not resets_high:
                self.req = 0
                self.state = HOST_WAIT_RESET
            elif ack:
                if not self.write:
                    self.reads.append(design.port.reg_rdata)
                self.req = 0
                self.state = HOST_WAIT_LOW
        elif self.state == HOST_WAIT_RESET:
            if resets_high:
                self.req = 1
                self.state = HOST_WAIT_ACK
        elif self.state == HOST_WAIT_LOW:
            if not ack:
                self.state = HOST_IDLE
        if self.state == HOST_IDLE and self.position < len(self.queue):
            cycle, kind, address, data = self.queue[self.position]
            if event_time(cycle, self.period) <= now:
                self.position += 1
                self.req = 1
                self.write = 1 if kind == KIND_WRITE else 0
                self.address = address & 0xFF
                self.wdata = data & 0xFFFF if kind == KIND_WRITE else 0
                self.state = HOST_WAIT_ACK

    def done(self):
        return self.position == len(self.queue) and self.state in (HOST_IDLE, HOST_WAIT_LOW)


def run(case, lags=24, progress=True, monitor=None, period_ps=PERIOD_137_PS, product=BASE):
    """Simulate one case and return the decoder words and the register reads."""
    cycles = case["cycles"]
    period = core_period(period_ps)
    rise = period // 2
    streams = generate(case, cycles)
    design = Design(lags, product)
    host = Host(case["events"], period)
    ready = DecoderReady(case["ready_mode"], case["ready_seed"])
    dec_ready = 1 if case["ready_mode"] == 0 else 0
    resets = sorted((event_time(event[0], period),) + RESET_KINDS[event[1]]
                    for event in case["events"] if event[1] in RESET_KINDS)
    reset_position = 0
    words = []

    idle_adc = [(0, 0, 0)] * 4
    end_time = rise + period * cycles
    next_dec_rise = DEC_RISE
    next_dec_fall = DEC_PERIOD
    next_reg_rise = REG_RISE
    next_reg_fall = REG_PERIOD
    started = time.monotonic()
    report_every = 20000
    core = design.core

    for edge in range(cycles + 1):
        core_time = rise + period * edge

        # Other events before this core edge, in time order
        while True:
            reset_time = resets[reset_position][0] if reset_position < len(resets) else end_time
            upcoming = min(next_dec_rise, next_dec_fall, next_reg_rise, next_reg_fall, reset_time)
            if upcoming >= core_time:
                break
            if reset_time == upcoming:
                _, domain, level = resets[reset_position]
                reset_position += 1
                design.set_reset(domain, level)
            elif next_dec_rise == upcoming:
                if design.buffer.dec_valid and dec_ready:
                    words.append(design.buffer.dec_data)
                design.dec_edge(dec_ready)
                next_dec_rise += DEC_PERIOD
            elif next_dec_fall == upcoming:
                dec_ready = ready.step()
                next_dec_fall += DEC_PERIOD
            elif next_reg_rise == upcoming:
                design.reg_edge(host.req, host.write, host.address, host.wdata)
                next_reg_rise += REG_PERIOD
            else:
                host.falling_edge(next_reg_fall, design)
                next_reg_fall += REG_PERIOD
        if edge == cycles:
            break

        # Core edge with the inputs driven for the cycle before
        design.core_edge(streams_at(streams, edge - 1) if edge else idle_adc)
        if monitor is not None:
            monitor(edge, design)

        if progress and edge and edge % report_every == 0:
            elapsed = time.monotonic() - started
            print(f"  {case['name']}: cycle {edge} of {cycles}, {edge / elapsed:,.0f} cycles/s,"
                  f" {len(words)} words", file=sys.stderr, flush=True)

    elapsed = time.monotonic() - started
    if not host.done():
        raise RuntimeError(f"{case['name']}: register transfers still open at the end of the run")
    return {"words": words, "reads": host.reads, "seconds": elapsed,
            "drop_count": core.register_file.drop_count,
            "blocked": [channel.blocked for channel in core.channels],
            "missed": [channel.missed for channel in core.channels]}


def streams_at(streams, cycle):
    return [stream[cycle] for stream in streams]
