# Sign correlator model

import numpy as np

from .product import BASE

STEP_CYCLES = 320
SETTLE_CYCLES = 64
SEGMENT_CYCLES = 64
TAIL_CYCLES = 64


def step_metrics(channel_samples, reference_samples, lags):
    """Metric of every lag for one step.

    channel_samples holds (I, Q, valid) of step cycles 64 to 319, and
    reference_samples those of channel 0 from step cycle 64 - (lags - 1).
    """
    channel = np.asarray(channel_samples, dtype=np.int64)
    reference = np.asarray(reference_samples, dtype=np.int64)
    channel_i = np.where(channel[:, 0] >= 0, 1, -1)
    channel_q = np.where(channel[:, 1] >= 0, 1, -1)
    reference_i = np.where(reference[:, 0] >= 0, 1, -1)
    reference_q = np.where(reference[:, 1] >= 0, 1, -1)
    count = len(channel)
    index = np.arange(count)[None, :] + (lags - 1) - np.arange(lags)[:, None]
    lag_i = reference_i[index]
    lag_q = reference_q[index]
    both = channel[None, :, 2] * reference[:, 2][index]
    term_i = (channel_i[None, :] * lag_i + channel_q[None, :] * lag_q) // 2 * both
    term_q = (channel_q[None, :] * lag_i - channel_i[None, :] * lag_q) // 2 * both
    segments = count // SEGMENT_CYCLES
    sum_i = term_i.reshape(lags, segments, SEGMENT_CYCLES).sum(axis=2)
    sum_q = term_q.reshape(lags, segments, SEGMENT_CYCLES).sum(axis=2)
    return (np.abs(sum_i) + np.abs(sum_q)).sum(axis=1).tolist()


class Correlator:
    """The lag bank and its sweep sequencer, one clk_core edge per clock()."""

    def __init__(self, lags, product=BASE):
        self.lags = lags
        self.last_offset = product.last_offset
        self.first_reference = SETTLE_CYCLES - (lags - 1)
        self.reset()

    def reset(self):
        self.active = 0
        self.channel = 0
        self.step_cycle = 0
        self.tail = 0
        self.step_offset = 0
        self.best_metric = 0
        self.best_offset = 0
        self.first_compare = False
        self.channel_samples = []
        self.reference_samples = []

    def sweep_offset(self):
        return min(self.last_offset, self.step_offset)

    def done(self):
        return self.active and self.tail and self.step_cycle == TAIL_CYCLES - 1

    def clock(self, start, cancel, channel, samples):
        if cancel:
            self.active = 0
            return
        if start:
            self.active = 1
            self.channel = channel
            self.step_cycle = 0
            self.tail = 0
            self.step_offset = self.lags - 1
            self.first_compare = True
            self.channel_samples = []
            self.reference_samples = []
            return
        if not self.active:
            return

        # Collect the terms of this step
        step_cycle = self.step_cycle
        if not self.tail:
            if step_cycle >= self.first_reference:
                self.reference_samples.append(samples[0])
            if step_cycle >= SETTLE_CYCLES:
                self.channel_samples.append(samples[self.channel])

        # Compare the lags of a finished step, lag 0 first
        done = self.done()
        if step_cycle == STEP_CYCLES - 1:
            offset = self.sweep_offset()
            metrics = step_metrics(self.channel_samples, self.reference_samples, self.lags)
            for lag, metric in enumerate(metrics):
                if self.first_compare or metric > self.best_metric:
                    self.best_metric = metric
                    self.best_offset = offset - lag
                    self.first_compare = False
            self.channel_samples = []
            self.reference_samples = []
            if self.step_offset >= self.last_offset:
                self.tail = 1
            else:
                self.step_offset += self.lags
            self.step_cycle = 0
        else:
            self.step_cycle = step_cycle + 1
        if done:
            self.active = 0
