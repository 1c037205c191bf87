#!/usr/bin/env python3
# Correlator threshold design

import argparse
import math
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model.correlator import SEGMENT_CYCLES, STEP_CYCLES, SETTLE_CYCLES, step_metrics  # noqa: E402
from model.generator import CHANNEL_DEFAULTS, channel_samples, symbols, waveform  # noqa: E402
from model.product import BASE, DEEP  # noqa: E402
from model.register_file import ADDRESS_CORR_THRESHOLD, CONFIG_RESET  # noqa: E402

LAGS = 16
SEGMENTS = (STEP_CYCLES - SETTLE_CYCLES) // SEGMENT_CYCLES
STEP_SAMPLES = SEGMENTS * SEGMENT_CYCLES
PRODUCTS = (BASE, DEEP)

PROPOSED_THRESHOLD = 0x0089
PRESENT_THRESHOLD = CONFIG_RESET[ADDRESS_CORR_THRESHOLD]
FALSE_DETECTION_AIM = 1e-4
DETECTION_AIM = 0.99
LOWEST_SNR_DB = 3.0

AMPLITUDE = 64
STREAM_SAMPLES = 1 << 20
FARTHEST = 200_000
SNR_GRID_DB = (0, 1, 2, 3, 4, 5, 6, 8, 10, 15, 20, 30)
TABLE_THRESHOLDS = (80, 100, 110, 120, 128, 137, 140, 150, 160)

# A Monte Carlo count is compared with the exact chance where at least this
# many hits are expected, and must lie within this many standard deviations
COMPARE_COUNT = 20
COMPARE_SIGMAS = 4.0


def lag_steps(product):
    return product.sweep_steps(LAGS) * LAGS


def noise_code(snr_db):
    # SNR = 3 A^2 / noise^2, the testbench's definition
    return max(1, round(AMPLITUDE * math.sqrt(3.0 / 10 ** (snr_db / 10))))


def snr_of(noise):
    return 10 * math.log10(3 * AMPLITUDE ** 2 / noise ** 2)


# Exact null distribution

def walk(steps):
    """Chance of each sum of steps independent +-1 terms, sums -steps to steps."""
    chances = np.zeros(2 * steps + 1)
    chances[::2] = [math.comb(steps, k) for k in range(steps + 1)]
    return chances / 2.0 ** steps


def segment_chances(steps, repeat):
    """Chance of each value of abs(sum tI) + abs(sum tQ) in one segment."""
    # A term v conj(u) / 2 is 1, j, -1 or -j with equal chance. Each one steps
    # U = I + Q and W = I - Q by +-1 independently, and
    # abs(I) + abs(Q) = max(abs(U), abs(W)).
    magnitude = np.zeros(steps + 1)
    np.add.at(magnitude, np.abs(np.arange(-steps, steps + 1)), walk(steps))
    largest = np.diff(np.cumsum(magnitude) ** 2, prepend=0.0)
    chances = np.zeros(repeat * steps + 1)
    chances[::repeat] = largest
    return chances


def metric_chances(steps, repeat):
    segment = segment_chances(steps, repeat)
    chances = segment
    for _ in range(SEGMENTS - 1):
        chances = np.convolve(chances, segment)
    return chances


def tail(chances):
    """P(metric >= T) for T = 0 up, zero beyond the largest metric."""
    return np.append(np.cumsum(chances[::-1])[::-1], 0.0)


def tail_at(tails, threshold):
    return float(tails[min(max(threshold, 0), len(tails) - 1)])


def moments(chances):
    values = np.arange(len(chances))
    mean = float((values * chances).sum())
    return mean, math.sqrt(float(((values - mean) ** 2 * chances).sum()))


def gaussian_tail(threshold, mean, deviation):
    return 0.5 * math.erfc((threshold - 0.5 - mean) / (deviation * math.sqrt(2.0)))


def sweep_chances(even_tail, odd_tail, threshold, steps):
    """Chance that a sweep reaches the threshold: lags independent, and the union bound."""
    even = tail_at(even_tail, threshold)
    odd = tail_at(odd_tail, threshold)
    independent = 1.0 - (1.0 - even) ** (steps // 2) * (1.0 - odd) ** (steps // 2)
    bound = min(1.0, steps * even)
    return independent, bound


# Monte Carlo on the generator's signal

def stack(samples):
    return np.stack(samples, axis=1)


def null_sweeps(reference, channel, sweeps, rng, fixed=False):
    """Metrics of sweeps whose lags all lie far from the alignment."""
    steps = BASE.sweep_steps(LAGS)
    metrics = np.empty((sweeps, steps, LAGS), dtype=np.int64)
    even = np.empty((sweeps, steps, LAGS), dtype=bool)
    last = len(reference) - STEP_SAMPLES - LAGS - FARTHEST
    for sweep in range(sweeps):
        for step in range(steps):
            # Start every step on a symbol, the parity that gives the larger
            # metrics at even distances, so the run shows the worse sweeps
            start = 2 * int(rng.integers(0, last // 2))
            distance = int(rng.integers(LAGS + 2, FARTHEST))
            first = start + distance
            window = channel if fixed else channel[start:start + STEP_SAMPLES]
            metrics[sweep, step] = step_metrics(window, reference[first:first + STEP_SAMPLES + LAGS - 1], LAGS)
            even[sweep, step] = (distance + LAGS - 1 - np.arange(LAGS)) % 2 == 0
        if (sweep + 1) % 250 == 0:
            print(f"  {sweep + 1} of {sweeps} sweeps")
    return metrics, even


def aligned_trials(wave, snr_db, trials, rng):
    """Metrics of the aligned lag (column 1) and its two neighbours."""
    wave_i, wave_q = wave
    noise = noise_code(snr_db)
    metrics = np.empty((trials, 3), dtype=np.int64)
    for trial in range(trials):
        start = int(rng.integers(1, len(wave_i) - STEP_SAMPLES - 2))
        phase_reference, phase_channel = (int(value) for value in rng.integers(0, 1 << 32, 2))
        seed_reference, seed_channel = (int(value) for value in rng.integers(1, 1 << 32, 2))
        reference = channel_samples(dict(CHANNEL_DEFAULTS, amplitude=AMPLITUDE, phase0=phase_reference,
                                         noise=noise, noise_seed=seed_reference),
                                    wave_i[start - 1:], wave_q[start - 1:], STEP_SAMPLES + 2)
        channel = channel_samples(dict(CHANNEL_DEFAULTS, amplitude=AMPLITUDE, phase0=phase_channel,
                                       noise=noise, noise_seed=seed_channel),
                                  wave_i[start:], wave_q[start:], STEP_SAMPLES)
        metrics[trial] = step_metrics(stack(channel), stack(reference), 3)
    return metrics


def agrees(count, expected):
    return abs(count - expected) <= COMPARE_SIGMAS * math.sqrt(expected)


def main():
    parser = argparse.ArgumentParser(description="Correlator threshold design")
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=PROPOSED_THRESHOLD,
                        help="threshold to rate (default the proposed reset value)")
    parser.add_argument("--lowest-snr", type=float, default=LOWEST_SNR_DB,
                        help="lowest per-channel SNR in dB to hold the detection aim at")
    parser.add_argument("--shape", type=int, choices=(0, 1), default=0,
                        help="waveform of the aligned trials, 0 rectangular or 1 shaped")
    parser.add_argument("--sweeps", type=int, default=1000, help="null sweeps of the base")
    parser.add_argument("--trials", type=int, default=2000, help="aligned trials per SNR")
    parser.add_argument("--seed", type=int, default=0x7E5401D)
    arguments = parser.parse_args()
    threshold = arguments.threshold
    lowest_snr = arguments.lowest_snr
    began = time.monotonic()
    rng = np.random.default_rng(arguments.seed)
    failures = []

    # Streams of channel 0 and a channel, at high SNR
    print(f"threshold design: {LAGS} lags, {SEGMENTS} segments of {SEGMENT_CYCLES} cycles, "
          f"threshold {threshold} (0x{threshold:04X}), seed 0x{arguments.seed:X}")
    symbol_i, symbol_q = symbols(0x5EED1234, STREAM_SAMPLES // 2 + 2)
    wave = waveform(symbol_i, symbol_q, 0, STREAM_SAMPLES + 2)
    reference = stack(channel_samples(dict(CHANNEL_DEFAULTS, amplitude=AMPLITUDE, phase0=0x10000000,
                                           noise_seed=0x1357913), *wave, STREAM_SAMPLES))
    channel = stack(channel_samples(dict(CHANNEL_DEFAULTS, amplitude=AMPLITUDE, phase0=0x30000000,
                                         noise_seed=0x2468024), *wave, STREAM_SAMPLES))
    print(f"generated {STREAM_SAMPLES} samples of two channels, rectangular shape, no noise "
          f"({time.monotonic() - began:.1f} s)")

    # Exact distributions: 32 pairs of equal terms at an even distance,
    # 64 independent terms at an odd one
    even_chances = metric_chances(SEGMENT_CYCLES // 2, 2)
    odd_chances = metric_chances(SEGMENT_CYCLES, 1)
    even_tail = tail(even_chances)
    odd_tail = tail(odd_chances)
    even_mean, even_deviation = moments(even_chances)
    odd_mean, odd_deviation = moments(odd_chances)

    # Null metric of one lag
    print(f"null sweeps: {arguments.sweeps} of {lag_steps(BASE)} lag-steps, every lag {LAGS + 2} or more "
          f"samples from the alignment")
    metrics, even = null_sweeps(reference, channel, arguments.sweeps, rng)
    even_metrics = metrics[even]
    odd_metrics = metrics[~even]
    print(f"null metric of one lag, {metrics.size} lags")
    print(f"    even distance: mean {even_metrics.mean():.2f}, deviation {even_metrics.std():.2f} "
          f"(exact {even_mean:.2f}, {even_deviation:.2f})")
    print(f"    odd distance:  mean {odd_metrics.mean():.2f}, deviation {odd_metrics.std():.2f} "
          f"(exact {odd_mean:.2f}, {odd_deviation:.2f})")
    print(f"    all lags:      mean {metrics.mean():.2f}, deviation {metrics.std():.2f}")
    print(f"    {'T':>4} {'even count':>10} {'even MC':>9} {'exact':>9} {'Gaussian':>9} "
          f"{'odd count':>9} {'odd MC':>9} {'exact':>9}")
    for row in TABLE_THRESHOLDS:
        even_count = int((even_metrics >= row).sum())
        odd_count = int((odd_metrics >= row).sum())
        even_exact = tail_at(even_tail, row)
        odd_exact = tail_at(odd_tail, row)
        print(f"    {row:>4} {even_count:>10} {even_count / even_metrics.size:>9.2e} {even_exact:>9.2e} "
              f"{gaussian_tail(row, even_metrics.mean(), even_metrics.std()):>9.2e} "
              f"{odd_count:>9} {odd_count / odd_metrics.size:>9.2e} {odd_exact:>9.2e}")
        for count, size, exact, name in ((even_count, even_metrics.size, even_exact, "even"),
                                         (odd_count, odd_metrics.size, odd_exact, "odd")):
            if size * exact >= COMPARE_COUNT and not agrees(count, size * exact):
                failures.append(f"{name}-distance tail at {row}: {count} hits, {size * exact:.1f} expected")

    # Largest metric of a sweep without alignment. A derivative sweep is
    # taken as two base sweeps, because its lags meet new samples in every step.
    print(f"largest metric of a sweep without alignment, exact with independent lags, "
          f"union bound over every lag-step at the even-distance tail, and Monte Carlo")
    sweep_largest = metrics.reshape(len(metrics), -1).max(axis=1)
    pairs = len(sweep_largest) // 2
    deep_largest = np.maximum(sweep_largest[:pairs], sweep_largest[pairs:2 * pairs])
    largest = {BASE: sweep_largest, DEEP: deep_largest}
    print(f"    {'T':>4}" + "".join(f" {product.name + ' ' + str(lag_steps(product)):>12} {'bound':>9} "
                                     f"{'MC':>11}" for product in PRODUCTS))
    for row in sorted(set(range(96, 164, 4)) | {threshold, PRESENT_THRESHOLD, 137}):
        line = f"    {row:>4}"
        for product in PRODUCTS:
            steps = lag_steps(product)
            independent, bound = sweep_chances(even_tail, odd_tail, row, steps)
            count = int((largest[product] >= row).sum())
            sweeps = len(largest[product])
            line += f" {independent:>12.2e} {bound:>9.2e} {count:>5}/{sweeps:<5}"
            if sweeps * independent >= COMPARE_COUNT and not agrees(count, sweeps * independent):
                failures.append(f"{product.name} sweeps at {row}: {count} of {sweeps}, "
                                f"{sweeps * independent:.1f} expected")
        print(line)

    # A channel with no light whose samples keep one sign: every lag then
    # sums channel 0's symbols and takes the even-distance distribution
    # where channel 0's window starts on a symbol
    dark_sweeps = max(1, arguments.sweeps // 4)
    print(f"    dark channel (one sign), {dark_sweeps} sweeps:")
    dark = stack(channel_samples(dict(CHANNEL_DEFAULTS, noise_seed=0x3579135), *wave, STEP_SAMPLES))
    dark_metrics, _ = null_sweeps(reference, dark, dark_sweeps, rng, fixed=True)
    dark_largest = dark_metrics.reshape(dark_sweeps, -1).max(axis=1)
    print(f"    mean {dark_metrics.mean():.2f}, deviation {dark_metrics.std():.2f}; "
          + ", ".join(f"{row}: {int((dark_largest >= row).sum())}/{dark_sweeps} "
                      f"(bound {min(1.0, lag_steps(BASE) * tail_at(even_tail, row)):.2e})"
                      for row in (100, 120, threshold)))
    for row in (100, 120, threshold):
        bound = lag_steps(BASE) * tail_at(even_tail, row)
        count = int((dark_largest >= row).sum())
        if bound < 1.0 and count > dark_sweeps * bound + COMPARE_SIGMAS * math.sqrt(dark_sweeps * bound) + 1:
            failures.append(f"dark channel at {row}: {count} of {dark_sweeps} above the bound")

    # Threshold from a Gaussian tail, for comparison
    gaussian_threshold = next(row for row in range(256) if lag_steps(DEEP) * gaussian_tail(
        row, even_metrics.mean(), even_metrics.std()) <= FALSE_DETECTION_AIM)
    _, gaussian_bound = sweep_chances(even_tail, odd_tail, gaussian_threshold, lag_steps(DEEP))
    print(f"    a Gaussian tail with the even lags' mean and deviation gives {gaussian_threshold} for "
          f"{FALSE_DETECTION_AIM:.0e} per derivative sweep, where the exact bound is {gaussian_bound:.2e}")
    print(f"({time.monotonic() - began:.1f} s)")

    # Aligned lag against SNR
    trial_wave = wave if arguments.shape == 0 else waveform(symbol_i, symbol_q, 1, STREAM_SAMPLES + 2)
    print(f"aligned lag and its neighbours, {('rectangular', 'shaped')[arguments.shape]} waveform, "
          f"{arguments.trials} trials per SNR, carrier phases uniform per channel, both channels at the SNR")
    print(f"    {'SNR':>5} {'noise':>5} {'mean':>6} {'dev':>5} {'1%':>4} {'next':>6} "
          f"{'aligned':>8} {'any of 3':>8} {'misses':>6}")
    detection = {}
    snr_points = sorted(set(SNR_GRID_DB) | {lowest_snr})
    trial_metrics = {}
    for snr_db in snr_points:
        found = aligned_trials(trial_wave, snr_db, arguments.trials, rng)
        trial_metrics[snr_db] = found
        aligned = found[:, 1]
        best = found.max(axis=1)
        misses = int((best < threshold).sum())
        detection[snr_db] = 1.0 - misses / len(found)
        noise = noise_code(snr_db)
        print(f"    {snr_of(noise):>5.1f} {noise:>5} {aligned.mean():>6.1f} {aligned.std():>5.1f} "
              f"{int(np.percentile(aligned, 1)):>4} {found[:, [0, 2]].mean():>6.1f} "
              f"{(aligned >= threshold).mean():>8.2%} {detection[snr_db]:>8.2%} {misses:>6}")
    holding = [snr_db for snr_db in snr_points
               if all(detection[above] >= DETECTION_AIM for above in snr_points if above >= snr_db)]
    lowest_found = min(holding) if holding else None
    if lowest_found is None:
        print(f"    detection is below {DETECTION_AIM:.0%} at the highest SNR")
        failures.append("no SNR holds the detection aim")
    else:
        below = [snr_db for snr_db in snr_points if snr_db < lowest_found]
        note = f", {detection[below[-1]]:.2%} at {below[-1]} dB" if below else ""
        print(f"    detection holds {DETECTION_AIM:.0%} from {lowest_found} dB up{note}")
    print(f"({time.monotonic() - began:.1f} s)")

    # Reset value
    print("reset value")
    best_at_lowest = trial_metrics[lowest_snr].max(axis=1)
    for candidate in sorted({PRESENT_THRESHOLD, 128, threshold, 160}):
        chances = [sweep_chances(even_tail, odd_tail, candidate, lag_steps(product)) for product in PRODUCTS]
        print(f"    {candidate:>4} (0x{candidate:04X}): false detection per sweep "
              + ", ".join(f"{product.name} {independent:.2e} (at most {bound:.2e})"
                          for product, (independent, bound) in zip(PRODUCTS, chances))
              + f"; detection at {lowest_snr} dB {(best_at_lowest >= candidate).mean():.2%}")
    deep_independent, deep_bound = sweep_chances(even_tail, odd_tail, threshold, lag_steps(DEEP))
    _, base_bound = sweep_chances(even_tail, odd_tail, threshold, lag_steps(BASE))
    search_sweeps = len(DEEP.search_passes) * 3
    print(f"    threshold {threshold}: false detection per sweep at most {base_bound:.2e} (base) and "
          f"{deep_bound:.2e} (derivative), at most {search_sweeps * deep_bound:.2e} in the {search_sweeps} "
          f"sweeps of a search; detection {detection[lowest_snr]:.2%} at {lowest_snr} dB per channel")
    if deep_bound > FALSE_DETECTION_AIM:
        failures.append(f"false detection per derivative sweep up to {deep_bound:.2e} "
                        f"({deep_independent:.2e} with independent lags) is above {FALSE_DETECTION_AIM:.0e}")
    if detection[lowest_snr] < DETECTION_AIM:
        failures.append(f"detection {detection[lowest_snr]:.2%} at {lowest_snr} dB is below {DETECTION_AIM:.0%}")
    if lowest_found is not None and lowest_found > lowest_snr:
        failures.append(f"detection falls below {DETECTION_AIM:.0%} above {lowest_snr} dB")

    print(f"threshold design: done in {time.monotonic() - began:.1f} s")
    if failures:
        for failure in failures:
            print(f"threshold design: FAIL, {failure}")
        return 1
    print("threshold design: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
