#!/usr/bin/env python3
# Carrier loop gain design

import argparse
import cmath
import math
import sys

CYCLES_PER_SYMBOL = 2
SYMBOL_RATE_HZ = 68.5e6

# Phase detector gain in error codes per radian, for a rotated sample of
# magnitude 0.8 of full scale (1,024 codes): sqrt(2) x 0.8 x 1,024
DETECTOR_GAIN = math.sqrt(2.0) * 0.8 * 1024.0

# Filter scaling: P = (kp e) >>> 10 and I = (ki e) >>> 10, then the sum
# takes P << KP_SHIFT and I >>> KI_SHIFT (the integral path keeps its scale). The NCO frequency word is u << 8.
FILTER_SHIFT = 10
NCO_SHIFT = 8
KP_SHIFT = 2
KI_SHIFT = 0

# Registers from a rotated sample to the error, and from the error to the
# NCO phase: the sample of cycle m gives e in cycle m + 7, P and I in m + 8,
# u in m + 9 and the phase in m + 10, which rotates y in m + 13.
ERROR_DELAY = 7
PHASE_DELAY = 3
RESET_KP = 0x4000
RESET_KI = 0x01D1
MARGIN_DEG = 45.0
DAMPING = 0.7


def gain_per_code(shift):
    """Radians of NCO phase (or of phase per cycle) per gain code and error radian."""
    return DETECTOR_GAIN * 2.0 * math.pi * 2.0 ** NCO_SHIFT / (2.0 ** FILTER_SHIFT * 2.0 ** 32) * 2.0 ** shift


def symbol_gains(kp_code, ki_code):
    """Proportional gain per symbol and integral gain per symbol squared."""
    kp = gain_per_code(KP_SHIFT) * kp_code
    ki = gain_per_code(-KI_SHIFT) * ki_code * CYCLES_PER_SYMBOL
    return kp, ki


def codes_for(natural, damping):
    """Gain codes for a natural frequency in rad per symbol and a damping."""
    kp = 2.0 * damping * natural / gain_per_code(KP_SHIFT)
    ki = natural * natural / (gain_per_code(-KI_SHIFT) * CYCLES_PER_SYMBOL)
    return kp, ki


def open_loop_response(kp_code, ki_code, symbols):
    """Phase correction at each later symbol sample for one radian of error at symbol 0."""
    cycles = symbols * CYCLES_PER_SYMBOL + ERROR_DELAY + PHASE_DELAY + 4
    p_step = gain_per_code(KP_SHIFT) * kp_code
    i_step = gain_per_code(-KI_SHIFT) * ki_code
    error = [0.0] * cycles
    error[ERROR_DELAY] = 1.0
    proportional = integral = accumulator = control = phase = 0.0
    phases = []
    for cycle in range(cycles):
        phases.append(phase)
        phase_next = phase + control
        accumulator_next = accumulator + integral
        control_next = accumulator_next + proportional
        proportional = p_step * error[cycle]
        integral = i_step * error[cycle]
        accumulator, control, phase = accumulator_next, control_next, phase_next
    return [phases[CYCLES_PER_SYMBOL * k - PHASE_DELAY] if CYCLES_PER_SYMBOL * k >= PHASE_DELAY else 0.0
            for k in range(symbols)]


def loop_transfer(kp_code, ki_code, length=64):
    """Symbol-rate open loop L(z) as an FIR part over the double pole at z = 1."""
    response = open_loop_response(kp_code, ki_code, length + 2)
    second = [response[k] - 2 * (response[k - 1] if k >= 1 else 0.0) + (response[k - 2] if k >= 2 else 0.0)
              for k in range(length)]

    def evaluate(omega):
        z = cmath.exp(1j * omega)
        numerator = sum(value * z ** -k for k, value in enumerate(second))
        return numerator / (1.0 - 1.0 / z) ** 2

    return evaluate


def margins(kp_code, ki_code):
    """Crossover frequency, phase margin and gain margin of the loop."""
    transfer = loop_transfer(kp_code, ki_code)
    grid = [math.pi * k / 20000 for k in range(1, 20001)]
    crossover = phase_margin = None
    gain_margin = math.inf
    previous_phase = None
    for omega in grid:
        value = transfer(omega)
        if crossover is None and abs(value) < 1.0:
            crossover = omega
            phase_margin = 180.0 + math.degrees(cmath.phase(value))
        angle = math.degrees(cmath.phase(value))
        if previous_phase is not None and previous_phase < -90.0 and angle > 90.0:
            gain_margin = -20.0 * math.log10(abs(value))
            break
        previous_phase = angle
    return crossover, phase_margin, gain_margin


def step_response(kp_code, ki_code, kind, symbols=600):
    """Phase error at each symbol after a phase step of 1 rad or a frequency step of 1 mrad per symbol."""
    cycles = symbols * CYCLES_PER_SYMBOL
    p_step = gain_per_code(KP_SHIFT) * kp_code
    i_step = gain_per_code(-KI_SHIFT) * ki_code
    delay = [0.0] * (PHASE_DELAY + 1)
    proportional = integral = accumulator = control = phase = 0.0
    errors = [0.0] * (cycles + ERROR_DELAY + 2)
    trace = []
    for cycle in range(cycles):
        carrier = 1.0 if kind == "phase" else 1e-3 * cycle / CYCLES_PER_SYMBOL
        rotated_phase = delay[0]
        error = carrier - rotated_phase
        if cycle % CYCLES_PER_SYMBOL == 0:
            trace.append(error)
            errors[cycle + ERROR_DELAY] = error
        delay = delay[1:] + [phase]
        phase_next = phase + control
        accumulator_next = accumulator + integral
        control_next = accumulator_next + proportional
        proportional = p_step * errors[cycle]
        integral = i_step * errors[cycle]
        accumulator, control, phase = accumulator_next, control_next, phase_next
    return trace


def settling(trace, final, band):
    """Symbols until the error stays within band of its final value."""
    for index in range(len(trace) - 1, -1, -1):
        if abs(trace[index] - final) > band:
            return index + 1
    return 0


def widest(damping, margin_deg):
    """Largest natural frequency at the damping whose phase margin is at least margin_deg."""
    low, high = 0.001, 0.2
    for _ in range(40):
        middle = 0.5 * (low + high)
        kp, ki = codes_for(middle, damping)
        _, phase_margin, _ = margins(kp, ki)
        if phase_margin is not None and phase_margin >= margin_deg:
            low = middle
        else:
            high = middle
    return low


def describe(label, kp_code, ki_code):
    kp, ki = symbol_gains(kp_code, ki_code)
    natural = math.sqrt(ki)
    damping = kp / (2.0 * natural)
    crossover, phase_margin, gain_margin = margins(kp_code, ki_code)
    phase = step_response(kp_code, ki_code, "phase")
    frequency = step_response(kp_code, ki_code, "frequency")
    overshoot = -min(phase) * 100.0
    print(f"{label}: kp 0x{round(kp_code):04X} ki 0x{round(ki_code):04X}, "
          f"Kp {kp:.4f} Ki {ki:.6f} per symbol, natural frequency {natural:.4f} rad per symbol "
          f"({natural * SYMBOL_RATE_HZ / (2 * math.pi) / 1e3:.0f} kHz), damping {damping:.2f}")
    print(f"{label}: crossover {crossover:.4f} rad per symbol, phase margin {phase_margin:.1f} deg, "
          f"gain margin {gain_margin:.1f} dB")
    print(f"{label}: phase step overshoot {overshoot:.1f}%, settles within 5% in {settling(phase, 0.0, 0.05)} symbols; "
          f"frequency step of 1 mrad per symbol peaks at {max(frequency) * 1e3:.1f} mrad, "
          f"settles within 5% of the peak in {settling(frequency, 0.0, 0.05 * max(frequency))} symbols")
    return phase_margin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="exit with 1 unless the reset pair meets the margin")
    arguments = parser.parse_args()

    # Widest loop that the latency holds
    natural = widest(DAMPING, MARGIN_DEG)
    kp_code, ki_code = codes_for(natural, DAMPING)
    print(f"loop design: widest natural frequency at damping {DAMPING} with {MARGIN_DEG:.0f} deg of phase margin")
    describe("widest", kp_code, ki_code)
    print(f"widest: fields used {kp_code / 65535 * 100:.0f}% (LOOP_KP) and {ki_code / 65535 * 100:.0f}% (LOOP_KI)")

    # Reset pair
    margin = describe("reset", RESET_KP, RESET_KI)

    # Release 1.0's reset pair (0x0800, 0x0040) in release 1.0's scaling,
    # whose proportional path was 4 times weaker
    describe("release 1.0 reset, in today's codes", 0x0800 * 2.0 ** -KP_SHIFT, 0x0040 * 2.0 ** KI_SHIFT)

    if arguments.check:
        if margin is None or margin < MARGIN_DEG:
            print("loop design: FAIL, the reset pair has less than the phase margin")
            return 1
        print("loop design: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
