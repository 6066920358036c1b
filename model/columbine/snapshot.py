"""Snapshot word packing, five 6-bit samples a word.

    words = pack_snapshot(i_codes, q_codes)       # 819 words, word address order
    i_codes, q_codes = unpack_snapshot(words)

Words 0 to 511 sit in u_snap0 and 512 to 818 in u_snap1, at the same window addresses.
"""

import numpy as np

SNAPSHOT_SAMPLES = 4092
SAMPLES_PER_WORD = 5
SNAPSHOT_WORDS = 819


def pack_snapshot(i_codes, q_codes):
    """Snapshot words of up to 4,092 samples; unused slots and bits 31 and 30 are zero."""
    i_codes = np.asarray(i_codes, dtype=np.int64)[:SNAPSHOT_SAMPLES]
    q_codes = np.asarray(q_codes, dtype=np.int64)[:SNAPSHOT_SAMPLES]
    words = [0] * SNAPSHOT_WORDS
    for n in range(len(i_codes)):
        slot = n % SAMPLES_PER_WORD
        sample = ((int(i_codes[n]) & 7) << 3) | (int(q_codes[n]) & 7)
        words[n // SAMPLES_PER_WORD] |= sample << (6 * slot)
    return words


def unpack_snapshot(words, samples=SNAPSHOT_SAMPLES):
    """(I codes, Q codes) of the first samples held in snapshot words."""
    i_codes = np.zeros(samples, dtype=np.int64)
    q_codes = np.zeros(samples, dtype=np.int64)
    for n in range(samples):
        sample = (words[n // SAMPLES_PER_WORD] >> (6 * (n % SAMPLES_PER_WORD))) & 0x3F
        i_codes[n] = sample >> 3
        q_codes[n] = sample & 7
    return i_codes, q_codes
