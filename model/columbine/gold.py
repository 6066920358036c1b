"""1,023-chip Gold code of the L1 C/A form with the G2 register loaded from a 10-bit state.

    chips = gold_chips(0x0DF)      # numpy uint8 array of 0/1, chip 0 first
    signs = gold_signs(0x0DF)      # +1 for a 0 chip, -1 for a 1 chip

Bit i of the state holds stage i + 1. 0x0DF gives GPS PRN 1.
"""

from functools import lru_cache

import numpy as np

CODE_LENGTH = 1023
G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)


def shift_register_output(state, taps, length=CODE_LENGTH):
    stages = [(state >> i) & 1 for i in range(10)]
    output = []
    for _ in range(length):
        output.append(stages[9])
        feedback = 0
        for tap in taps:
            feedback ^= stages[tap - 1]
        stages = [feedback] + stages[:9]
    return output


@lru_cache(maxsize=64)
def _chips(g2_state):
    g1 = shift_register_output(0x3FF, G1_TAPS)
    g2 = shift_register_output(g2_state & 0x3FF, G2_TAPS)
    chips = np.array([a ^ b for a, b in zip(g1, g2)], dtype=np.uint8)
    chips.setflags(write=False)
    return chips


def gold_chips(g2_state):
    return _chips(g2_state & 0x3FF)


def gold_signs(g2_state):
    return 1 - 2 * gold_chips(g2_state).astype(np.int64)


def first_chips_octal(g2_state, count=10):
    value = 0
    for chip in gold_chips(g2_state)[:count]:
        value = (value << 1) | int(chip)
    return value
