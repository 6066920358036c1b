import time
import unittest

import numpy as np

from columbine import acquisition, carrier, frontend, stimulus


def slow_correlator(i_codes, q_codes, g2_state, word, phase):
    from columbine.gold import gold_signs
    signs = gold_signs(g2_state)
    sums = [[0, 0], [0, 0]]
    for n in range(4092):
        j = ((n * word) % (1 << 24)) >> 21
        i_value = 2 * int(i_codes[n]) - 7
        q_value = 2 * int(q_codes[n]) - 7
        wi = i_value * int(carrier.COSINE[j]) + q_value * int(carrier.SINE[j])
        wq = q_value * int(carrier.COSINE[j]) - i_value * int(carrier.SINE[j])
        r = int(signs[((n - phase) % 2046) // 2])
        sums[n // 2046][0] += wi * r
        sums[n // 2046][1] += wq * r
    return sums


class TablesTest(unittest.TestCase):
    def test_tables_are_rounded_twice_cosine_and_sine(self):
        angles = (np.arange(8) + 0.5) * np.pi / 4
        self.assertTrue((carrier.COSINE == np.rint(2 * np.cos(angles))).all())
        self.assertTrue((carrier.SINE == np.rint(2 * np.sin(angles))).all())

    def test_wipe_range(self):
        values = frontend.code_value(np.arange(8))
        i_values, q_values, j = np.meshgrid(values, values, np.arange(8))
        wi, wq = carrier.wipe(i_values, q_values, j)
        self.assertEqual(max(abs(wi).max(), abs(wq).max()), 21)


class PassTest(unittest.TestCase):
    def setUp(self):
        self.i_codes, self.q_codes = stimulus.decimated_signal(
            4092, 0x0DF, code_phase=2040, doppler=0x1800, amplitude=0.6, noise=3.0, seed=21)

    def test_pass_counts(self):
        self.assertEqual([acquisition.pass_count(n) for n in (64, 96, 112, 128)], [32, 22, 19, 16])

    def test_carrier_word_wraps(self):
        self.assertEqual(acquisition.bin_carrier_word(-0x800, 0x400, 1), 0xFFFC00)
        self.assertEqual(acquisition.bin_carrier_word(0xFFFFFF, 1, 1), 0)

    def test_pass_against_loops(self):
        word = 0x1800
        ai, aq = acquisition.correlate_pass(self.i_codes, self.q_codes, 0x0DF, word, 21, 96)
        for k in (0, 29, 30, 95):
            phase = 21 * 96 + k
            sums = slow_correlator(self.i_codes, self.q_codes, 0x0DF, word, phase)
            self.assertEqual([[ai[0, k], aq[0, k]], [ai[1, k], aq[1, k]]], sums, phase)

    def test_passes_cover_the_bin(self):
        word = 0xFFF000
        bin_ai, bin_aq = acquisition.bin_sums(self.i_codes, self.q_codes, 0x0DF, word)
        for correlators in (64, 96, 128):
            parts = [acquisition.correlate_pass(self.i_codes, self.q_codes, 0x0DF, word, p,
                                                correlators)
                     for p in range(acquisition.pass_count(correlators))]
            ai = np.concatenate([part[0] for part in parts], axis=1)[:, :2046]
            aq = np.concatenate([part[1] for part in parts], axis=1)[:, :2046]
            self.assertTrue((ai == bin_ai).all() and (aq == bin_aq).all())

    def test_bin_time_at_96_correlators(self):
        start = time.time()
        for p in range(22):
            acquisition.correlate_pass(self.i_codes, self.q_codes, 0x0DF, 0x1800, p, 96)
        passes = time.time() - start
        start = time.time()
        acquisition.search(self.i_codes, self.q_codes, 0x0DF, 0x1800, 0, 1)
        print("\none bin: 22 passes %.2f s, whole-bin form %.2f s" % (passes, time.time() - start))
        self.assertLess(passes, 20.0)


class MapTest(unittest.TestCase):
    def test_rounding_and_saturation(self):
        ai = np.array([[16, 0, 300, 0], [0, 0, 300, 181]])
        aq = np.array([[0, 11, 0, 0], [0, 0, 300, 0]])
        self.assertEqual(list(acquisition.round_power(ai[0], aq[0], 8)), [1, 0, 352, 0])
        self.assertEqual(list(acquisition.round_power([11, 12], [0, 0], 8)), [0, 1])
        self.assertEqual(list(acquisition.round_power([11], [3], 0)), [130])
        full_ai = np.zeros((2, 2046), dtype=np.int64)
        full_aq = np.zeros((2, 2046), dtype=np.int64)
        full_ai[0, 0], full_ai[1, 0] = 4096, 4096
        full_ai[0, 1], full_ai[1, 1] = 3000, 2000
        entries = acquisition.map_entries(full_ai, full_aq, 8)
        self.assertEqual(list(entries[:2]), [65535, 35156 + 15625])
        words = acquisition.map_words(entries)
        self.assertEqual(len(words), 1023)
        self.assertEqual(words[0], 65535 | (35156 + 15625) << 16)

    def test_peak_at_phase_and_bin(self):
        cases = [(0, 3, 0x3000), (63, 0, 0xFFE000), (2045, 5, 0x5000), (1000, 2, 0x2000)]
        for phase, expected_bin, doppler in cases:
            i_codes, q_codes = stimulus.decimated_signal(4092, 0x0DF, code_phase=phase,
                                                         doppler=doppler, amplitude=0.6,
                                                         noise=3.0, seed=phase + 1)
            start = (doppler - expected_bin * 0x1000) & 0xFFFFFF
            result = acquisition.search(i_codes, q_codes, 0x0DF, start, 0x1000, 8)
            self.assertEqual((result.peak_phase, result.peak_bin), (phase, expected_bin))
            self.assertEqual(result.passes, 8 * 22)
            self.assertEqual(result.map_words, acquisition.map_words(result.bin_entries[7]))
            self.assertEqual(result.peak_power, int(result.bin_entries[expected_bin][phase]))

    def test_noise_does_not_saturate_at_default_shift(self):
        i_codes, q_codes = stimulus.decimated_signal(4092, 0x0DF, amplitude=0.0, noise=3.0,
                                                     seed=2)
        entries = acquisition.map_entries(*acquisition.bin_sums(i_codes, q_codes, 0x0DF, 0), 8)
        raw = acquisition.map_entries(*acquisition.bin_sums(i_codes, q_codes, 0x0DF, 0), 0)
        self.assertEqual(int((entries == 65535).sum()), 0)
        self.assertGreater(float((raw == 65535).mean()), 0.5)

    def test_strict_peak_keeps_first(self):
        i_codes = np.full(4092, 4)
        q_codes = np.full(4092, 4)
        result = acquisition.search(i_codes, q_codes, 0x0DF, 0, 0, 0)
        entries = result.bin_entries[0]
        self.assertEqual(result.peak_phase, int(np.flatnonzero(entries == entries.max())[0]))
        self.assertEqual(result.passes, 22)


if __name__ == "__main__":
    unittest.main()
