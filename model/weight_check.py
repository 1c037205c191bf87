#!/usr/bin/env python3
# Weight engine check at 20, 10 and 0 dB

import cmath
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.generator import CHANNEL_DEFAULTS  # noqa: E402
from model.harness import run  # noqa: E402
from model.weight_engine import UPDATE_PERIOD, LOAD_DELAY  # noqa: E402

START = 30
CYCLE0 = START + 2
SECOND_UPDATE = CYCLE0 + 2 * UPDATE_PERIOD

# Channel settings: amplitude in ADC codes, SNR in dB, carrier phase in degrees
SETTINGS = [(64, 20.0, 0.0), (64, 10.0, 20.0), (24, 0.0, -25.0)]

# Allowed error of a weight against the ideal one: a few codes of rounding
# and the statistical error of a ten-block window
CODE_MARGIN = 3
RELATIVE_MARGIN = 0.04


def noise_power(amplitude):
    """Mean of n^2 for n = (u x amplitude) >>> 7 over the 256 values of u."""
    return sum(((u * amplitude) >> 7) ** 2 for u in range(-128, 128)) / 256


def build_case():
    channels = []
    for k, (amplitude, snr, phase) in enumerate(SETTINGS):
        noise = round(amplitude * math.sqrt(3.0 / 10 ** (snr / 10)))
        channels.append(dict(CHANNEL_DEFAULTS, amplitude=amplitude, noise=noise,
                             noise_seed=0x1357913 + 0x1111111 * k,
                             phase0=round(phase / 360 * 2**32) % 2**32))
    channels.append(dict(CHANNEL_DEFAULTS, noise_seed=0x4680246))
    events = [(START, kind, 0, 0) for kind in (4, 6, 8)]
    events += [(100, 1, 0x03, 0x0007), (100, 1, 0x01, 0x0002)]
    reads = SECOND_UPDATE + LOAD_DELAY + 100
    events += [(reads, 2, 0x14 + k, 0) for k in range(4)]
    events += [(reads, 2, 0x18 + k, 0) for k in range(4)]
    return {"name": "weight_check", "cycles": reads + 600, "symbol_seed": 0x600DF00D,
            "shape": 0, "ready_mode": 0, "ready_seed": 1, "channels": channels,
            "events": events}


def signed12(value):
    return value - 4096 if value & 0x800 else value


def main():
    case = build_case()
    snapshot = {}

    def monitor(edge, design):
        engine = design.core.engine
        if engine.start == SECOND_UPDATE - CYCLE0 and engine.weights and not snapshot:
            snapshot["powers"] = list(engine.powers)
            snapshot["errors"] = list(zip(engine.errors_i, engine.errors_q))

    print(f"running {case['cycles']} cycles in manual mode with engine weights")
    result = run(case, progress=True, monitor=monitor)
    reads = result["reads"]
    weights = [complex(signed12(reads[k]), signed12(reads[4 + k])) for k in range(4)]

    # Ideal weights conj(h) / s^2, scaled by the least-squares factor
    ideal = []
    for amplitude, snr, phase in SETTINGS:
        gain = amplitude * cmath.exp(1j * math.radians(phase))
        noise = round(amplitude * math.sqrt(3.0 / 10 ** (snr / 10)))
        ideal.append(gain.conjugate() / (2 * noise_power(noise)))
    scale = (sum(abs(w) * abs(v) for w, v in zip(weights, ideal))
             / sum(abs(v) ** 2 for v in ideal))

    print(f"{'ch':>2} {'SNR':>5} {'weight':>14} {'ideal':>16} {'error':>7} {'angle':>7}")
    failures = 0
    for k, (amplitude, snr, phase) in enumerate(SETTINGS):
        target = scale * ideal[k]
        error = abs(weights[k] - target)
        angle = math.degrees(cmath.phase(weights[k] / target)) if weights[k] else float("nan")
        limit = CODE_MARGIN + RELATIVE_MARGIN * abs(target)
        verdict = "ok" if error <= limit else "FAIL"
        failures += verdict != "ok"
        print(f"{k:>2} {snr:>5.1f} {weights[k].real:>6.0f} {weights[k].imag:>+6.0f}j"
              f" {target.real:>7.1f} {target.imag:>+7.1f}j {error:>7.2f} {angle:>+7.2f} {verdict}")
    unity = weights[3] == complex(1024, 0)
    print(f" 3   off {weights[3].real:>6.0f} {weights[3].imag:>+6.0f}j"
          f" outside the mask, unity expected: {'ok' if unity else 'FAIL'}")
    failures += not unity

    if snapshot:
        print("window sums of the second update (P, CI, CQ):")
        for k in range(3):
            print(f"  channel {k}: {snapshot['powers'][k]}, {snapshot['errors'][k][0]},"
                  f" {snapshot['errors'][k][1]}")
    if failures:
        print(f"FAIL: {failures} weights off")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
