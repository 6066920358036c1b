"""Acquisition: carrier wipe-off, correlator passes, power map and peak search.

    ai, aq = correlate_pass(i_codes, q_codes, g2_state, word, pass_index, num_correlators=96)
    entries = map_entries(*bin_sums(i_codes, q_codes, g2_state, word), shift=8)
    words = map_words(entries)                  # 1,023 power-map words
    result = search(i_codes, q_codes, g2_state, doppler_start, doppler_step, bin_count)

i_codes and q_codes are the 4,092 snapshot codes. Carrier words are the 24-bit register values
(negative numbers are taken modulo 2^24). Sums have shape (2, phases): dump 0, then dump 1.
"""

from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

from .carrier import wipe
from .frontend import code_value
from .gold import gold_signs

PHASES = 2046
DUMP_SAMPLES = 2046
SNAPSHOT_SAMPLES = 2 * DUMP_SAMPLES
MAP_WORDS = 1023
CARRIER_MASK = 0xFFFFFF
ENTRY_LIMIT = 65535
DEFAULT_POWER_SHIFT = 8
DEFAULT_CORRELATORS = 96


def pass_count(num_correlators=DEFAULT_CORRELATORS):
    """Passes per Doppler bin, ceil(2046 / NUM_CORRELATORS)."""
    return -(-PHASES // num_correlators)


def pass_phases(pass_index, num_correlators=DEFAULT_CORRELATORS):
    return pass_index * num_correlators + np.arange(num_correlators, dtype=np.int64)


def bin_carrier_word(doppler_start, doppler_step, bin_index):
    return (doppler_start + bin_index * doppler_step) & CARRIER_MASK


def carrier_indices(carrier_word, samples=SNAPSHOT_SAMPLES):
    """Table index j, bits 23 to 21 of (n f) mod 2^24, of each snapshot sample."""
    n = np.arange(samples, dtype=np.int64)
    return ((n * (carrier_word & CARRIER_MASK)) & CARRIER_MASK) >> 21


def wipe_snapshot(i_codes, q_codes, carrier_word):
    """(WI, WQ) of every snapshot sample for one carrier word."""
    j = carrier_indices(carrier_word, len(i_codes))
    return wipe(code_value(i_codes), code_value(q_codes), j)


@lru_cache(maxsize=8)
def half_chip_signs(g2_state):
    """Replica sign of each of the 2,046 half-chip positions, chip 0 first."""
    return np.repeat(gold_signs(g2_state), 2)


def replica(g2_state, phases, samples=DUMP_SAMPLES):
    """Replica signs r[phase, n] = sign of chip floor(((n - phase) mod 2046) / 2)."""
    n = np.arange(samples, dtype=np.int64)
    index = (n[None, :] - np.asarray(phases, dtype=np.int64)[:, None]) % PHASES
    return half_chip_signs(g2_state)[index]


@lru_cache(maxsize=2)
def _circulant(g2_state):
    return replica(g2_state, np.arange(PHASES)).astype(np.float64)


def _dump_sums(wi, wq, matrix):
    # float64 products and sums of these integers stay exact (under 2^53)
    wiped = np.stack([wi[:DUMP_SAMPLES], wq[:DUMP_SAMPLES],
                      wi[DUMP_SAMPLES:], wq[DUMP_SAMPLES:]], axis=1).astype(np.float64)
    sums = np.rint(matrix @ wiped).astype(np.int64)
    ai = np.stack([sums[:, 0], sums[:, 2]])
    aq = np.stack([sums[:, 1], sums[:, 3]])
    return ai, aq


def correlate_pass(i_codes, q_codes, g2_state, carrier_word, pass_index,
                   num_correlators=DEFAULT_CORRELATORS):
    """(AI, AQ), each of shape (2, NUM_CORRELATORS), of one pass, phases of 2,046 and up included."""
    wi, wq = wipe_snapshot(i_codes, q_codes, carrier_word)
    matrix = replica(g2_state, pass_phases(pass_index, num_correlators)).astype(np.float64)
    return _dump_sums(wi, wq, matrix)


def bin_sums(i_codes, q_codes, g2_state, carrier_word):
    """(AI, AQ), each of shape (2, 2046), for every phase of one bin."""
    wi, wq = wipe_snapshot(i_codes, q_codes, carrier_word)
    return _dump_sums(wi, wq, _circulant(g2_state & 0x3FF))


def round_power(ai, aq, shift=DEFAULT_POWER_SHIFT):
    """rnd(AI^2 + AQ^2): add 2^(s-1), shift right by s; unchanged for s = 0."""
    power = np.asarray(ai, dtype=np.int64) ** 2 + np.asarray(aq, dtype=np.int64) ** 2
    if shift == 0:
        return power
    return (power + (1 << (shift - 1))) >> shift


def map_entries(ai, aq, shift=DEFAULT_POWER_SHIFT):
    """Map entries M = min(65535, min(65535, P_0) + P_1) of phases 0 to 2045."""
    power = round_power(np.asarray(ai)[:, :PHASES], np.asarray(aq)[:, :PHASES], shift)
    return np.minimum(ENTRY_LIMIT, np.minimum(ENTRY_LIMIT, power[0]) + power[1])


def map_words(entries):
    """1,023 power-map words, even phase in bits 15 to 0 and odd phase in 31 to 16."""
    entries = np.asarray(entries, dtype=np.int64)
    return [int(entries[2 * w]) | (int(entries[2 * w + 1]) << 16) for w in range(MAP_WORDS)]


@dataclass
class AcquisitionResult:
    peak_power: int = 0
    peak_phase: int = 0
    peak_bin: int = 0
    passes: int = 0
    map_words: list = field(default_factory=list)
    bin_entries: list = field(default_factory=list)


def search(i_codes, q_codes, g2_state, doppler_start=0, doppler_step=0, bin_count=1,
           power_shift=DEFAULT_POWER_SHIFT, num_correlators=DEFAULT_CORRELATORS):
    """Whole search: PEAK_POWER, PEAK_PHASE, PEAK_BIN, ACQ_PASSES and the final map."""
    result = AcquisitionResult()
    bins = max(bin_count & 0xFF, 1)
    for bin_index in range(bins):
        word = bin_carrier_word(doppler_start, doppler_step, bin_index)
        entries = map_entries(*bin_sums(i_codes, q_codes, g2_state, word), shift=power_shift)
        result.bin_entries.append(entries)
        phase = int(np.argmax(entries))
        if entries[phase] > result.peak_power:
            result.peak_power = int(entries[phase])
            result.peak_phase = phase
            result.peak_bin = bin_index
        result.passes += pass_count(num_correlators)
    result.map_words = map_words(result.bin_entries[-1])
    return result
