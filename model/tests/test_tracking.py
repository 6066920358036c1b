import unittest

import numpy as np

from columbine import frontend, gold, stimulus, tracking

AGGRESSIVE = tracking.LoopGains(carrier_prop=2, carrier_int=-2, code_prop=-4, code_int=-8)


class ShiftTest(unittest.TestCase):
    def test_sh(self):
        self.assertEqual(tracking.sh(5, 2), 20)
        self.assertEqual(tracking.sh(-5, -1), -3)
        self.assertEqual(tracking.sh(1 << 20, 0x10), 16)
        self.assertEqual(tracking.sh(-1, -16), -1)
        self.assertEqual(tracking.sh(3, 0x0F), 3 << 15)

    def test_gains_register(self):
        gains = tracking.LoopGains.from_register(0x10101010)
        self.assertEqual(gains, tracking.LoopGains(-16, -16, -16, -16))
        word = AGGRESSIVE.register()
        self.assertEqual(word, 0x181C1E02)
        self.assertEqual(tracking.LoopGains.from_register(word), AGGRESSIVE)


class ChannelTest(unittest.TestCase):
    def setUp(self):
        self.phase = 700
        self.doppler = 0x1200
        self.i_codes, self.q_codes = stimulus.decimated_signal(
            6 * 2046 + 900, 0x0DF, code_phase=self.phase, doppler=self.doppler,
            amplitude=1.0, noise=2.0, seed=8, carrier_phase=0.3)
        self.counts = frontend.sample_counts(len(self.i_codes), first=1500)
        self.start = (1500 + self.phase) % 2046

    def run_both(self, **arguments):
        results = []
        for reference in (False, True):
            channel, dumps = tracking.track(self.i_codes, self.q_codes, self.counts, self.start,
                                            0x0DF, reference=reference, **arguments)
            results.append((dumps, channel.carrier_phase, channel.code_phase,
                            channel.carrier_word, channel.code_word))
        self.assertEqual(results[0], results[1])
        return results[0][0]

    def test_aligned_epochs_and_prompt(self):
        word = tracking.acquisition_to_tracking_word(self.doppler)
        dumps = self.run_both(carrier_word=word)
        self.assertEqual(len(dumps), 6)
        self.assertEqual([d.sample_index for d in dumps],
                         [self.phase + 2046 * (e + 1) - 1 for e in range(6)])
        self.assertEqual([d.epoch for d in dumps], list(range(6)))
        for dump in dumps:
            prompt = dump.prompt_i ** 2 + dump.prompt_q ** 2
            early = dump.early_i ** 2 + dump.early_q ** 2
            late = dump.late_i ** 2 + dump.late_q ** 2
            self.assertGreater(prompt, 2 * early)
            self.assertGreater(prompt, 2 * late)
            self.assertEqual((dump.carrier_word, dump.code_word), (word, 1 << 31))

    def test_loop_updates(self):
        word = tracking.acquisition_to_tracking_word(self.doppler) + 0x30000
        dumps = self.run_both(carrier_word=word, code_rate=(1 << 31) + 4000, gains=AGGRESSIVE)
        first = dumps[0]
        dc = first.prompt_q if first.prompt_i >= 0 else -first.prompt_q
        dd = abs(first.early_i) + abs(first.early_q) - abs(first.late_i) - abs(first.late_q)
        carrier = (word + (dc >> 2) + (dc << 2)) & 0xFFFFFFFF
        code = ((1 << 31) + 4000 + (dd >> 8) + (dd >> 4)) & 0xFFFFFFFF
        self.assertEqual((first.carrier_word, first.code_word), (carrier, code))
        print("\nloop words after each dump: " + ", ".join(
            "%08X/%08X" % (d.carrier_word, d.code_word) for d in dumps))

    def test_default_gains_over_a_few_milliseconds(self):
        dumps = self.run_both(carrier_word=tracking.acquisition_to_tracking_word(self.doppler),
                              gains=tracking.LoopGains.from_register(0x10101010))
        self.assertEqual(len(dumps), 6)

    def test_no_start_count_no_dumps(self):
        channel, dumps = tracking.track(self.i_codes[:100], self.q_codes[:100],
                                        self.counts[:100], self.start, 0x0DF)
        self.assertEqual(dumps, [])


class WrapTest(unittest.TestCase):
    def test_sums_wrap_at_18_bits(self):
        rate = 1 << 26
        samples = 1023 * 64
        chips = gold.gold_chips(0x0DF)[np.arange(samples) // 64]
        i_codes = np.where(chips == 0, 7, 0)
        q_codes = i_codes.copy()
        results = []
        for reference in (False, True):
            channel = tracking.TrackChannel(0x0DF, 0, rate)
            runner = channel.run_reference if reference else channel.run
            results.append(runner(i_codes, q_codes))
        self.assertEqual(results[0], results[1])
        dump = results[0][0]
        self.assertEqual(dump.sample_index, samples - 1)
        self.assertEqual(dump.prompt_i, tracking.wrap_signed(21 * samples, 18))
        self.assertEqual(dump.prompt_q, tracking.wrap_signed(7 * samples, 18))


if __name__ == "__main__":
    unittest.main()
