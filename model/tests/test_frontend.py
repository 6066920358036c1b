import unittest

import numpy as np

from columbine import acquisition, frontend, snapshot, stimulus


class DecimatorTest(unittest.TestCase):
    def test_code_values(self):
        self.assertEqual(list(frontend.code_value(range(8))), [-7, -5, -3, -1, 1, 3, 5, 7])

    def test_requantize_levels(self):
        totals = [0, 9, 10, 19, 20, 29, 30, 112, -1, -10, -20, -30, -112]
        codes = [4, 4, 5, 5, 6, 6, 7, 7, 3, 2, 1, 0, 0]
        self.assertEqual(list(frontend.requantize(totals, 10)), codes)
        self.assertEqual(list(frontend.requantize([0, -1, 5], 0)), [7, 0, 7])
        self.assertEqual(list(frontend.requantize([112, -112], 113)), [4, 3])

    def test_sums_of_groups(self):
        fe_i = np.array([7] * 16 + [0] * 16 + [4, 3] * 8 + [5])
        fe_q = np.array([3] * 16 + [6] * 16 + [0] * 16 + [5])
        sum_i, sum_q = frontend.decimation_sums(fe_i, fe_q)
        self.assertEqual(list(sum_i), [112, -112, 0])
        self.assertEqual(list(sum_q), [-16, 80, -112])
        i_codes, q_codes = frontend.decimate(fe_i, fe_q, 10)
        self.assertEqual(list(i_codes), [7, 0, 4])
        self.assertEqual(list(q_codes), [2, 7, 0])

    def test_counts_wrap(self):
        counts = frontend.sample_counts(4100)
        self.assertEqual(list(counts[[0, 2045, 2046, 4092]]), [0, 2045, 0, 0])

    def test_frontend_stream_places_peak(self):
        fe_i, fe_q = stimulus.frontend_signal(16 * 4092, 0x0DF, code_phase=1234, doppler=0x2000,
                                              amplitude=0.1, noise=2.5, seed=4)
        i_codes, q_codes = frontend.decimate(fe_i, fe_q, 10)
        self.assertEqual(len(i_codes), 4092)
        result = acquisition.search(i_codes, q_codes, 0x0DF, 0x0000, 0x2000, 3)
        self.assertEqual((result.peak_phase, result.peak_bin), (1234, 1))


class SnapshotTest(unittest.TestCase):
    def test_layout(self):
        i_codes = np.zeros(4092, dtype=np.int64)
        q_codes = np.zeros(4092, dtype=np.int64)
        i_codes[0], q_codes[0] = 5, 3
        i_codes[4], q_codes[4] = 7, 1
        i_codes[4091], q_codes[4091] = 2, 6
        words = snapshot.pack_snapshot(i_codes, q_codes)
        self.assertEqual(len(words), 819)
        self.assertEqual(words[0], (5 << 3 | 3) | (7 << 3 | 1) << 24)
        self.assertEqual(words[818], (2 << 3 | 6) << 6)

    def test_round_trip_and_unused_bits(self):
        rng = np.random.default_rng(9)
        i_codes = rng.integers(0, 8, 4092)
        q_codes = rng.integers(0, 8, 4092)
        words = snapshot.pack_snapshot(i_codes, q_codes)
        self.assertTrue(all(word >> 30 == 0 for word in words))
        self.assertEqual(words[818] >> 12, 0)
        i_back, q_back = snapshot.unpack_snapshot(words)
        self.assertTrue((i_back == i_codes).all() and (q_back == q_codes).all())


if __name__ == "__main__":
    unittest.main()
