import random
import unittest

from columbine import framing, viterbi


def message_stream(count, seed):
    generator = random.Random(seed)
    bits = []
    for index in range(count):
        data = [generator.randint(0, 1) for _ in range(framing.DATA_BITS)]
        bits += framing.build_message(43 + (index & 1), data, index % 3)
    return viterbi.symbol_codes(viterbi.encode(bits))


def first_pass_symbol(codes, start, flip_symbols):
    chain = viterbi.DecoderChain(depth=200, flip_symbols=flip_symbols)
    for count, code in enumerate(codes[start:], 1):
        if chain.push(code) is not None:
            return count, chain.flips
    return None, chain.flips


class FlipTimeoutTest(unittest.TestCase):
    """A correct pairing is never flipped away before the next CRC can pass."""

    codes = message_stream(6, seed=11)

    def test_every_start_phase_decodes_without_a_flip(self):
        for start in range(0, 1000, 20):
            with self.subTest(start=start):
                count, flips = first_pass_symbol(self.codes, start, 2000)
                self.assertIsNotNone(count)
                self.assertEqual(flips, 0)

    def test_a_two_second_timeout_loses_late_phases(self):
        lost = [start for start in range(0, 1000, 20) if first_pass_symbol(self.codes, start, 1000)[1]]
        self.assertTrue(lost)
