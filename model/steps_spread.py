#!/usr/bin/env python3
# Loop step spread over noise draws

import argparse
import copy
import csv
import math
import os
import re
import sys
import time

os.environ.setdefault("OMP_NUM_THREADS", "1")

from multiprocessing import Pool  # noqa: E402

import numpy as np  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, ROOT)
sys.path.insert(0, CASES)

from generate import lags_of_design  # noqa: E402
from model.files import crc32_words  # noqa: E402
from model.harness import DEC_PERIOD, DEC_RISE, UNIT_PS, run  # noqa: E402

BENCH = os.path.join(ROOT, "tb", "mrc_tb.sv")
RECORD = os.path.join(ROOT, "runs", "signoff.csv")
PERIOD_PS = 6250
STIMULUS = "2.0"
CASE = "steps"
SEED_BASE = 0x0F00100

# Measurement settings of the testbench
RESPONSE_AVERAGE = 32
RESPONSE_BAND = 0.05
PLATEAU_CYCLES = 512
CHECK_FROM_PS = 100_000
MANUAL = 0x03
WRITE = 1

# Bounds that the steps run enforces
PHASE_OVERSHOOT_PCT = 32.0
PHASE_SETTLING_SYMBOLS = 260.0
FREQUENCY_PEAK_RATIO = 30.0
FREQUENCY_SETTLING_SYMBOLS = 360.0

# Figures as the testbench prints them: name, decimals, bound
FIGURES = (
    ("steps_phase_step_deg", 2, None),
    ("steps_phase_overshoot_pct", 1, PHASE_OVERSHOOT_PCT),
    ("steps_phase_settling_symbols", 1, PHASE_SETTLING_SYMBOLS),
    ("steps_frequency_step_mrad", 2, None),
    ("steps_frequency_peak_mrad", 1, None),
    ("steps_frequency_peak_ratio", 2, FREQUENCY_PEAK_RATIO),
    ("steps_frequency_settling_symbols", 1, FREQUENCY_SETTLING_SYMBOLS),
)
AVERAGES = ("centred", "trailing")


class MeasureError(Exception):
    pass


def load_case():
    path = os.path.join(CASES, "cases.py")
    namespace = {"__name__": "cases", "__file__": path}
    with open(path) as handle:
        exec(compile(handle.read(), path, "exec"), namespace)
    cases = namespace["table"](PERIOD_PS, STIMULUS)
    problems = namespace["check"](cases, PERIOD_PS)
    if problems:
        raise MeasureError("the case table fails its check: " + "; ".join(problems))
    return next(item for item in cases if item["name"] == CASE)


def with_seeds(case, seeds):
    draw = copy.deepcopy(case)
    for channel, seed in enumerate(seeds):
        draw["channels"][channel]["noise_seed"] = seed
    return draw


def simulate(case, lags):
    """Decoder words with the bench cycle in which the monitor takes each one."""
    taken = []
    hooked = []

    # Wrap the design's clk_dec edge, which run() calls right after it takes a word
    def monitor(edge, design):
        if hooked:
            return
        original = design.dec_edge
        rises = [0]

        def dec_edge(dec_ready):
            if design.buffer.dec_valid and dec_ready:
                taken.append((rises[0], design.buffer.dec_data))
            rises[0] += 1
            original(dec_ready)

        design.dec_edge = dec_edge
        hooked.append(edge)

    result = run(case, lags=lags, progress=False, monitor=monitor, period_ps=PERIOD_PS)
    if hooked != [0] or [word for _, word in taken] != result["words"]:
        raise MeasureError("the decoder words seen at the clk_dec edges differ from the run's words")

    # The bench's cycle counter steps at each clk_core rising edge, from -1
    words = []
    cycles = []
    for rise, word in taken:
        at_ps = (DEC_RISE + rise * DEC_PERIOD) * UNIT_PS
        if at_ps >= CHECK_FROM_PS:
            words.append(word)
            cycles.append((at_ps - PERIOD_PS // 2) // PERIOD_PS)
    return result["words"], words, cycles


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def residual(word):
    angle = math.atan2(float(signed(word, 16)), float(signed(word >> 16, 16))) - math.pi / 4.0
    return angle - math.pi / 2.0 * math.floor(angle / (math.pi / 2.0) + 0.5)


def smooth(residuals, average, kind):
    count = len(residuals)
    half = average // 2
    smoothed = []
    for index in range(count):
        if kind == "centred":
            first = 0 if index < half else index - half
            last = count if index + half > count else index + half
        else:
            first = max(0, index - average + 1)
            last = index + 1
        total = 0.0
        for k in range(first, last):
            total += residuals[k]
        smoothed.append(total / float(last - first))
    return smoothed


def closing_writes(case):
    return [(cycle, data) for cycle, kind, address, data in case["events"]
            if kind == WRITE and address & 0xFF == MANUAL and (data >> 4) & 0xF]


def measure(case, words, cycles, average, kind):
    """The figures of measure_steps, with either average."""
    closing = closing_writes(case)
    if len(closing) != 2:
        raise MeasureError(f"{len(closing)} writes close a loop, the run needs two")
    (phase_at, _), (frequency_at, frequency_data) = closing
    residuals = [residual(word) for word in words]
    smoothed = smooth(residuals, average, kind)
    count = len(residuals)

    # Phase step from the plateau before the loop closes
    plateau = [residuals[index] for index in range(count)
               if phase_at - PLATEAU_CYCLES <= cycles[index] < phase_at]
    if len(plateau) < PLATEAU_CYCLES // 4:
        raise MeasureError(f"{len(plateau)} words before the phase step")
    step = 0.0
    for value in plateau:
        step += value
    step /= float(len(plateau))
    if -10.0 < step * 180.0 / math.pi < 10.0:
        raise MeasureError("no phase offset before the loop closes")
    overshoot = 0.0
    last_out = -1
    for index in range(count):
        if phase_at <= cycles[index] < frequency_at:
            error = smoothed[index] / step
            if -error * 100.0 > overshoot:
                overshoot = -error * 100.0
            if error > RESPONSE_BAND or error < -RESPONSE_BAND:
                last_out = cycles[index]
    phase_settling = 0.0 if last_out < 0 else (last_out + 2 - phase_at) / 2.0

    # Frequency step on the channel that the mask moves to
    channel = 0
    while channel < 3 and not (frequency_data >> channel) & 1:
        channel += 1
    rate = signed(case["channels"][channel]["freq"], 32) / 4294967296.0 * 4.0 * math.pi
    if rate == 0.0:
        raise MeasureError("no carrier offset on the channel of the frequency step")
    direction = -1.0 if rate < 0.0 else 1.0
    peak = 0.0
    for index in range(count):
        if cycles[index] >= frequency_at and smoothed[index] * direction > peak:
            peak = smoothed[index] * direction
    last_out = -1
    last_value = 0.0
    for index in range(count):
        if cycles[index] >= frequency_at and (smoothed[index] > RESPONSE_BAND * peak
                                              or smoothed[index] < -RESPONSE_BAND * peak):
            last_out = cycles[index]
            last_value = smoothed[index]
    frequency_settling = 0.0 if last_out < 0 else (last_out + 2 - frequency_at) / 2.0
    last_symbol = (cycles[-1] + 2 - frequency_at) / 2.0

    figures = {
        "steps_phase_step_deg": step * 180.0 / math.pi,
        "steps_phase_overshoot_pct": overshoot,
        "steps_phase_settling_symbols": phase_settling,
        "steps_frequency_step_mrad": rate * 1000.0,
        "steps_frequency_peak_mrad": peak * 1000.0,
        "steps_frequency_peak_ratio": peak / (rate * direction),
        "steps_frequency_settling_symbols": frequency_settling,
    }
    excursion = {"band_mrad": RESPONSE_BAND * peak * 1000.0, "value_mrad": last_value * 1000.0,
                 "last_symbol": last_symbol}
    return figures, excursion


def text(figures, name):
    decimals = next(places for figure, places, _ in FIGURES if figure == name)
    return f"{figures[name]:.{decimals}f}"


def draw_figures(job):
    number, seeds, case, lags, average = job
    _, words, cycles = simulate(with_seeds(case, seeds), lags)
    return number, seeds, {kind: measure(case, words, cycles, average, kind) for kind in AVERAGES}


# Self check against the testbench and its record

def bench_settings():
    """Bounds, measurement settings and FIGURE formats of the steps run in the testbench."""
    with open(BENCH) as handle:
        source = handle.read()
    values = {}
    for name in ("PHASE_OVERSHOOT_PCT", "PHASE_SETTLING_SYMBOLS", "FREQUENCY_PEAK_RATIO",
                 "FREQUENCY_SETTLING_SYMBOLS", "RESPONSE_AVERAGE", "RESPONSE_BAND", "PLATEAU_CYCLES"):
        found = re.search(rf"localparam\s+\w+\s+{name}\s*=\s*([0-9.]+)\s*;", source)
        values[name] = float(found.group(1)) if found else None
    found = re.search(r"localparam\s+longint\s+CHECK_FROM\s*=\s*([0-9_]+)\s*;", source)
    values["CHECK_FROM"] = float(found.group(1).replace("_", "")) if found else None
    formats = dict((name, int(places)) for name, places in
                   re.findall(r'\$display\("FIGURE (steps_\w+) %0\.(\d)f"', source))
    return values, formats


def record_figures(path, design):
    figures = {}
    with open(path, newline="") as handle:
        for row in csv.reader(handle):
            if len(row) == 3 and row[0] == design and row[1].startswith("bench_steps_"):
                figures[row[1][len("bench_"):]] = row[2]
    return figures


def self_check(case, lags, average, record, design):
    failures = []

    # Settings and formats as the testbench has them
    values, formats = bench_settings()
    mine = {"PHASE_OVERSHOOT_PCT": PHASE_OVERSHOOT_PCT, "PHASE_SETTLING_SYMBOLS": PHASE_SETTLING_SYMBOLS,
            "FREQUENCY_PEAK_RATIO": FREQUENCY_PEAK_RATIO,
            "FREQUENCY_SETTLING_SYMBOLS": FREQUENCY_SETTLING_SYMBOLS, "RESPONSE_AVERAGE": RESPONSE_AVERAGE,
            "RESPONSE_BAND": RESPONSE_BAND, "PLATEAU_CYCLES": PLATEAU_CYCLES, "CHECK_FROM": CHECK_FROM_PS}
    for name, value in mine.items():
        if values[name] is None:
            failures.append(f"{name} not found in the testbench")
        elif values[name] != value:
            failures.append(f"{name} is {values[name]:g} in the testbench, {value:g} here")
    wanted = {name: places for name, places, _ in FIGURES}
    if formats != wanted:
        failures.append(f"the testbench's steps FIGURE lines are {sorted(formats.items())}, "
                        f"expected {sorted(wanted.items())}")

    # Model run against the case file
    all_words, words, cycles = simulate(case, lags)
    with open(os.path.join(CASES, CASE + ".exp")) as handle:
        expected = [int(line, 16) for line in handle if not line.startswith("//")]
    crc = crc32_words(all_words)
    print(f"self check: {len(all_words)} words, crc {crc:08x}, {CASE}.exp holds {expected[0]} words, "
          f"crc {expected[1]:08x}")
    if [len(all_words), crc] != expected[:2]:
        failures.append(f"the model's words differ from {CASE}.exp")

    # Figures against the sign-off record
    figures, _ = measure(case, words, cycles, average, "centred")
    recorded = record_figures(record, design)
    for name, _, _ in FIGURES:
        value = text(figures, name)
        held = recorded.get(name)
        print(f"self check: {name:34} {value:>8}  recorded {held if held is not None else 'none':>8}")
        if held is None:
            failures.append(f"no bench_{name} for {design} in the record")
        elif value != held:
            failures.append(f"{name} is {value}, recorded {held}")
    trailing, _ = measure(case, words, cycles, average, "trailing")
    print("self check: with the average up to each symbol, "
          + ", ".join(f"{name[6:]} {text(trailing, name)}" for name, _, bound in FIGURES if bound))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Loop step spread over noise draws")
    parser.add_argument("--draws", type=int, default=100, help="noise seed pairs to run")
    parser.add_argument("--seed", type=lambda value: int(value, 0), default=SEED_BASE,
                        help="base of the drawn seeds")
    parser.add_argument("--jobs", type=int, default=2, help="processes")
    parser.add_argument("--average", type=int, default=RESPONSE_AVERAGE,
                        help="symbols in each average (the testbench takes 32, and the self check "
                             "fails with any other width)")
    parser.add_argument("--record", default=RECORD, help="sign-off figures, CSV of design, figure, value")
    parser.add_argument("--design", default="mrc_top", help="design whose recorded figures are compared")
    arguments = parser.parse_args()
    began = time.monotonic()

    # Case and self check
    case = load_case()
    lags = lags_of_design()
    print(f"steps spread: {CASE} at {PERIOD_PS / 1000:.2f} ns, {case['cycles']} cycles, "
          f"{arguments.average}-symbol averages, CORRELATOR_LAGS {lags}")
    try:
        failures = self_check(case, lags, arguments.average, arguments.record, arguments.design)
    except (OSError, ValueError, IndexError, RuntimeError, MeasureError) as error:
        failures = [str(error)]
    if failures:
        for failure in failures:
            print(f"steps spread: FAIL, {failure}")
        return 1
    print(f"self check: PASS ({time.monotonic() - began:.1f} s)")

    # Draw the noise seeds of channels 0 and 1
    rng = np.random.default_rng(arguments.seed)
    pairs = [tuple(int(seed) for seed in pair) for pair in rng.integers(1, 1 << 32, (arguments.draws, 2))]
    jobs = [(number, pair, case, lags, arguments.average) for number, pair in enumerate(pairs)]
    print(f"draws: {arguments.draws} seed pairs from base 0x{arguments.seed:X}, {arguments.jobs} processes")
    results = []
    try:
        with Pool(arguments.jobs) as pool:
            for result in pool.imap_unordered(draw_figures, jobs):
                results.append(result)
                if len(results) % 10 == 0 or len(results) == len(jobs):
                    print(f"  {len(results)} of {len(jobs)} draws ({time.monotonic() - began:.1f} s)", flush=True)
    except (MeasureError, RuntimeError) as error:
        print(f"steps spread: FAIL, a draw could not be measured: {error}")
        return 1
    results.sort()

    # Spread of each figure
    for kind in AVERAGES:
        label = ("centred on each symbol" if kind == "centred" else "up to each symbol")
        print(f"spread over {len(results)} draws, average {label}:")
        print(f"    {'figure':34} {'bound':>7} {'minimum':>8} {'maximum':>8} {'over':>5}")
        for name, places, bound in FIGURES:
            values = [figures[kind][0][name] for _, _, figures in results]
            over = sum(1 for value in values if bound is not None and value > bound)
            print(f"    {name:34} {'-' if bound is None else f'{bound:g}':>7} {min(values):>8.{places}f} "
                  f"{max(values):>8.{places}f} {'-' if bound is None else over:>5}")
        late = [(number, seeds, figures[kind]) for number, seeds, figures in results
                if figures[kind][0]["steps_frequency_settling_symbols"] > FREQUENCY_SETTLING_SYMBOLS]
        for number, seeds, (figures, excursion) in late:
            print(f"    draw {number} (seeds 0x{seeds[0]:08X} 0x{seeds[1]:08X}): frequency settling "
                  f"{figures['steps_frequency_settling_symbols']:.1f} symbols of "
                  f"{excursion['last_symbol']:.1f}, last excursion {excursion['value_mrad']:.2f} mrad "
                  f"across a band of {excursion['band_mrad']:.2f} mrad")
        settled = sorted(figures[kind][0]["steps_frequency_settling_symbols"] for _, _, figures in results
                         if figures[kind][0]["steps_frequency_settling_symbols"] <= FREQUENCY_SETTLING_SYMBOLS)
        if settled:
            print(f"    frequency settling within the bound: {settled[0]:.1f} to {settled[-1]:.1f} symbols")

    print(f"steps spread: done in {time.monotonic() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
