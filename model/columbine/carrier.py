"""Carrier phase tables and wipe-off shared by acquisition and tracking.

    wi, wq = wipe(i_values, q_values, j)     # j is the top three bits of a phase accumulator
"""

import numpy as np

COSINE = np.array([2, 1, -1, -2, -2, -1, 1, 2], dtype=np.int64)
SINE = np.array([1, 2, 2, 1, -1, -2, -2, -1], dtype=np.int64)


def wipe(i_values, q_values, j):
    """(WI, WQ) = (I C + Q S, Q C - I S) for sample values and table indices j."""
    j = np.asarray(j, dtype=np.int64)
    cosine = COSINE[j]
    sine = SINE[j]
    i_values = np.asarray(i_values, dtype=np.int64)
    q_values = np.asarray(q_values, dtype=np.int64)
    return i_values * cosine + q_values * sine, q_values * cosine - i_values * sine
