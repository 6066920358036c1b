"""Test signal generator: one satellite in Gaussian noise, as 3-bit codes.

    i_codes, q_codes = decimated_signal(8184, g2_state=0x0DF, code_phase=300, doppler=0x4000,
                                        symbols=[0, 1, 1], amplitude=1.0, noise=3.0, seed=1)
    fe_i, fe_q = frontend_signal(16 * 8184, ...)       # same arguments, 32.736 Msps

code_phase is in half chips: chip 0 starts at decimated sample code_phase (front-end sample
16 code_phase), so an acquisition of a snapshot taken from stream sample 0 peaks there.
doppler is the acquisition carrier word: f / 2^24 cycles a decimated sample.
symbols are 0/1 code symbols, each held for two code periods from code period symbol_offset
on; 0 is sent positive, and periods outside the list carry 0. amplitude and noise are in sample
value units (the odd levels -7 to 7) at the rate generated.
"""

import numpy as np

from .frontend import DECIMATION
from .gold import CODE_LENGTH, gold_signs

CHIPS_PER_SAMPLE = 0.5


def quantize(values):
    """3-bit code of each value, with decision levels at the even numbers -6 to 6."""
    return np.clip(np.floor(values / 2.0) + 4, 0, 7).astype(np.int64)


def _signal(times, g2_state, code_phase, doppler, symbols, symbol_offset, amplitude, noise,
            seed, carrier_phase, chips_per_sample):
    chips = (times - code_phase) * chips_per_sample
    chip_index = np.floor(chips).astype(np.int64)
    code = gold_signs(g2_state)[chip_index % CODE_LENGTH]

    symbols = np.asarray(list(symbols), dtype=np.int64)
    period = np.floor_divide(chip_index, CODE_LENGTH)
    symbol_index = np.floor_divide(period - symbol_offset, 2)
    inside = (symbol_index >= 0) & (symbol_index < len(symbols))
    data = np.ones(len(times), dtype=np.int64)
    if len(symbols):
        data[inside] = 1 - 2 * symbols[symbol_index[inside]]

    frequency = (doppler & 0xFFFFFF) / float(1 << 24)
    if frequency >= 0.5:
        frequency -= 1.0
    theta = 2 * np.pi * frequency * times + carrier_phase
    rng = np.random.default_rng(seed)
    baseband = amplitude * code * data
    i_values = baseband * np.cos(theta) + rng.normal(0.0, noise, len(times))
    q_values = baseband * np.sin(theta) + rng.normal(0.0, noise, len(times))
    return quantize(i_values), quantize(q_values)


def decimated_signal(length, g2_state, code_phase=0, doppler=0, symbols=(), symbol_offset=0,
                     amplitude=1.0, noise=3.0, seed=1, carrier_phase=0.0,
                     chips_per_sample=CHIPS_PER_SAMPLE):
    """(I codes, Q codes) at 2.046 Msps, as if after the decimator."""
    times = np.arange(length, dtype=np.float64)
    return _signal(times, g2_state, code_phase, doppler, symbols, symbol_offset, amplitude,
                   noise, seed, carrier_phase, chips_per_sample)


def frontend_signal(length, g2_state, code_phase=0, doppler=0, symbols=(), symbol_offset=0,
                    amplitude=1.0, noise=3.0, seed=1, carrier_phase=0.0,
                    chips_per_sample=CHIPS_PER_SAMPLE):
    """(I codes, Q codes) at 32.736 Msps, for the capture port and the decimator."""
    times = np.arange(length, dtype=np.float64) / DECIMATION
    return _signal(times, g2_state, code_phase, doppler, symbols, symbol_offset, amplitude,
                   noise, seed, carrier_phase, chips_per_sample)
