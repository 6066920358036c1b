"""Front end: 3-bit codes, 16:1 decimation, requantization and the sample counter.

    i_codes, q_codes = decimate(fe_i, fe_q, threshold=10)    # from the first sample after FE_ENABLE
    counts = sample_counts(len(i_codes))                     # count of each decimated sample

A trailing group of fewer than 16 samples gives no decimated sample.
"""

import numpy as np

DECIMATION = 16
COUNT_MODULUS = 2046
DEFAULT_THRESHOLD = 10


def code_value(code):
    """Value 2c - 7 of a 3-bit code (scalar or array)."""
    return 2 * np.asarray(code, dtype=np.int64) - 7


def value_code(value):
    """3-bit code of an odd value from -7 to 7."""
    return (np.asarray(value, dtype=np.int64) + 7) // 2


def decimation_sums(fe_i, fe_q):
    """(SI, SQ) of each whole group of 16 front-end samples."""
    groups = len(fe_i) // DECIMATION
    i_values = code_value(fe_i[:groups * DECIMATION]).reshape(groups, DECIMATION)
    q_values = code_value(fe_q[:groups * DECIMATION]).reshape(groups, DECIMATION)
    return i_values.sum(axis=1), q_values.sum(axis=1)


def requantize(total, threshold=DEFAULT_THRESHOLD):
    """3-bit code of a decimation sum: level from |S| against T, 2T and 3T, then sign."""
    total = np.asarray(total, dtype=np.int64)
    magnitude = np.abs(total)
    level = ((magnitude >= threshold).astype(np.int64)
             + (magnitude >= 2 * threshold)
             + (magnitude >= 3 * threshold))
    return np.where(total >= 0, 4 + level, 3 - level)


def decimate(fe_i, fe_q, threshold=DEFAULT_THRESHOLD):
    """Decimated (I codes, Q codes) of front-end code streams at 32.736 Msps."""
    sum_i, sum_q = decimation_sums(fe_i, fe_q)
    return requantize(sum_i, threshold), requantize(sum_q, threshold)


def sample_counts(length, first=0):
    """SAMPLE_COUNT values carried by consecutive decimated samples, the first carrying first."""
    return (first + np.arange(length, dtype=np.int64)) % COUNT_MODULUS
