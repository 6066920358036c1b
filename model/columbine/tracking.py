"""Tracking channel and the loop filter.

    gains = LoopGains.from_register(0x10101010)       # or None for LOOP_ENABLE = 0
    channel, dumps = track(i_codes, q_codes, counts, start_count, g2_state,
                           carrier_word=0, code_rate=0x80000000, gains=gains)

Each Dump holds the six 18-bit sums, the epoch index (0 for the first dump), the stream index of
the sample that ended the epoch, and the carrier and code words in use from the next sample on.
``acquisition_to_tracking_word`` turns a 24-bit acquisition carrier word into a 32-bit one.
"""

from dataclasses import dataclass

import numpy as np

from .carrier import COSINE, SINE
from .frontend import code_value
from .gold import CODE_LENGTH, gold_signs

WORD_MASK = 0xFFFFFFFF
HALF_CHIP = 1 << 31
CHIP_WRAP = CODE_LENGTH << 32
SUM_BITS = 18


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sh(x, k):
    """x shifted left by k for k >= 0, else right arithmetically by -k; k is a signed 5-bit field."""
    k = wrap_signed(k, 5)
    return x << k if k >= 0 else x >> -k


def acquisition_to_tracking_word(carrier_word_24):
    return (carrier_word_24 << 8) & WORD_MASK


@dataclass
class LoopGains:
    carrier_prop: int = -16
    carrier_int: int = -16
    code_prop: int = -16
    code_int: int = -16

    @classmethod
    def from_register(cls, word):
        return cls(wrap_signed(word, 5), wrap_signed(word >> 8, 5),
                   wrap_signed(word >> 16, 5), wrap_signed(word >> 24, 5))

    def register(self):
        return ((self.carrier_prop & 31) | (self.carrier_int & 31) << 8
                | (self.code_prop & 31) << 16 | (self.code_int & 31) << 24)


@dataclass
class Dump:
    epoch: int
    early_i: int
    early_q: int
    prompt_i: int
    prompt_q: int
    late_i: int
    late_q: int
    sample_index: int
    carrier_word: int
    code_word: int

    def sums(self):
        return (self.early_i, self.early_q, self.prompt_i, self.prompt_q, self.late_i, self.late_q)


class TrackChannel:
    """One channel from its start sample: carrier and code NCOs, E/P/L sums, epochs."""

    def __init__(self, g2_state, carrier_word=0, code_rate=HALF_CHIP, gains=None):
        self.signs = gold_signs(g2_state)
        self.gains = gains
        self.carrier_phase = 0
        self.code_phase = 0
        self.carrier_word = carrier_word & WORD_MASK
        self.code_word = code_rate & WORD_MASK
        self.carrier_integrator = self.carrier_word
        self.code_integrator = self.code_word
        self.sums = [0] * 6
        self.epochs = 0
        self.samples = 0

    def loop_update(self, early_i, early_q, prompt_i, prompt_q, late_i, late_q):
        gains = self.gains
        carrier_error = prompt_q if prompt_i >= 0 else -prompt_q
        code_error = (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))
        self.carrier_integrator = (self.carrier_integrator + sh(carrier_error, gains.carrier_int)) & WORD_MASK
        self.carrier_word = (self.carrier_integrator + sh(carrier_error, gains.carrier_prop)) & WORD_MASK
        self.code_integrator = (self.code_integrator + sh(code_error, gains.code_int)) & WORD_MASK
        self.code_word = (self.code_integrator + sh(code_error, gains.code_prop)) & WORD_MASK

    def _dump(self, sample_index):
        sums = [wrap_signed(total, SUM_BITS) for total in self.sums]
        self.sums = [0] * 6
        if self.gains is not None:
            self.loop_update(*sums)
        dump = Dump(self.epochs, *sums, sample_index, self.carrier_word, self.code_word)
        self.epochs += 1
        return dump

    def run(self, i_codes, q_codes):
        """Feed samples in order; returns the dumps that they end."""
        i_values = code_value(i_codes)
        q_values = code_value(q_codes)
        total = len(i_values)
        dumps = []
        position = 0
        while position < total:
            remaining = CHIP_WRAP - self.code_phase
            if self.code_word:
                epoch_length = -(-remaining // self.code_word)
            else:
                epoch_length = total - position + 1
            length = min(epoch_length, total - position)

            k = np.arange(length, dtype=np.int64)
            j = ((self.carrier_phase + k * self.carrier_word) & WORD_MASK) >> 29
            code = self.code_phase + k * self.code_word
            chip = code >> 32
            upper = (code & WORD_MASK) >= HALF_CHIP
            early = np.where(upper, chip + 1, chip) % CODE_LENGTH
            late = np.where(upper, chip, chip - 1) % CODE_LENGTH
            i_block = i_values[position:position + length]
            q_block = q_values[position:position + length]
            cosine = COSINE[j]
            sine = SINE[j]
            wi = i_block * cosine + q_block * sine
            wq = q_block * cosine - i_block * sine
            for index, replica in enumerate((self.signs[early], self.signs[chip], self.signs[late])):
                self.sums[2 * index] += int(np.dot(wi, replica))
                self.sums[2 * index + 1] += int(np.dot(wq, replica))

            self.carrier_phase = (self.carrier_phase + length * self.carrier_word) & WORD_MASK
            self.code_phase += length * self.code_word
            position += length
            self.samples += length
            if self.code_phase >= CHIP_WRAP:
                self.code_phase -= CHIP_WRAP
                dumps.append(self._dump(position - 1))
        return dumps

    def run_reference(self, i_codes, q_codes):
        """Sample-by-sample form of run, for cross-checks."""
        dumps = []
        for index in range(len(i_codes)):
            i_value = 2 * int(i_codes[index]) - 7
            q_value = 2 * int(q_codes[index]) - 7
            j = self.carrier_phase >> 29
            wi = i_value * int(COSINE[j]) + q_value * int(SINE[j])
            wq = q_value * int(COSINE[j]) - i_value * int(SINE[j])
            chip = self.code_phase >> 32
            if (self.code_phase & WORD_MASK) >= HALF_CHIP:
                early, late = (chip + 1) % CODE_LENGTH, chip
            else:
                early, late = chip, (chip - 1) % CODE_LENGTH
            for slot, replica_chip in enumerate((early, chip, late)):
                sign = int(self.signs[replica_chip])
                self.sums[2 * slot] = wrap_signed(self.sums[2 * slot] + wi * sign, SUM_BITS)
                self.sums[2 * slot + 1] = wrap_signed(self.sums[2 * slot + 1] + wq * sign, SUM_BITS)
            self.carrier_phase = (self.carrier_phase + self.carrier_word) & WORD_MASK
            self.code_phase += self.code_word
            self.samples += 1
            if self.code_phase >= CHIP_WRAP:
                self.code_phase -= CHIP_WRAP
                dumps.append(self._dump(index))
        return dumps


def start_index(counts, start_count):
    """Stream index of the first sample whose count equals START_COUNT, or None."""
    hits = np.flatnonzero(np.asarray(counts) == start_count)
    return int(hits[0]) if len(hits) else None


def track(i_codes, q_codes, counts, start_count, g2_state, carrier_word=0, code_rate=HALF_CHIP,
          gains=None, reference=False):
    """Channel started at START_COUNT over a decimated stream; returns (channel, dumps).

    Dump.sample_index counts from the start of the whole stream.
    """
    channel = TrackChannel(g2_state, carrier_word, code_rate, gains)
    first = start_index(counts, start_count)
    if first is None:
        return channel, []
    runner = channel.run_reference if reference else channel.run
    dumps = runner(i_codes[first:], q_codes[first:])
    for dump in dumps:
        dump.sample_index += first
    return channel, dumps
