import random
import unittest

from columbine import framing, frontend, stimulus, symbols, tracking, viterbi


class QuantizerTest(unittest.TestCase):
    def test_levels(self):
        cases = [(150, 7), (149, 6), (100, 6), (99, 5), (50, 5), (49, 4), (0, 4),
                 (-1, 3), (-49, 3), (-50, 2), (-100, 1), (-150, 0)]
        self.assertEqual([symbols.quantize(s, 100) for s, _ in cases], [c for _, c in cases])
        self.assertEqual(symbols.quantize(0, 0), 7)
        self.assertEqual(symbols.quantize(-1, 0), 0)


class SelectorTest(unittest.TestCase):
    def test_mean_update(self):
        selector = symbols.SymbolSelector()
        selector.push(0, 100)
        self.assertEqual(selector.mean, 6)
        selector.push(1, 0)
        self.assertEqual(selector.mean, 5)
        selector.push(2, -(1 << 17))
        self.assertEqual(selector.mean, 5 + (((1 << 17) - 5) >> 4))

    def test_parity_search_and_pairing(self):
        rng = random.Random(4)
        data = [rng.choice((1, -1)) for _ in range(120)]
        prompts = [1000 * data[(e + 1) // 2] + rng.randint(-100, 100) for e in range(200)]
        selector = symbols.SymbolSelector()
        outputs = [selector.push(e, x) for e, x in enumerate(prompts)]
        self.assertEqual(outputs[0], None)
        self.assertEqual([e for e in range(100) if outputs[e] is not None], list(range(1, 100, 2)))
        self.assertEqual(selector.parity, 1)
        self.assertEqual([e for e in range(100, 200) if outputs[e] is not None],
                         list(range(100, 200, 2)))
        for e in range(102, 200, 2):
            self.assertEqual(outputs[e] >= 4, data[e // 2] > 0)

    def test_zero_counts_as_positive(self):
        selector = symbols.SymbolSelector()
        selector.push(0, 0)
        selector.push(1, 5)
        selector.push(2, -1)
        self.assertEqual(selector.changes, [1, 0])
        selector.restart()
        self.assertEqual((selector.changes, selector.mean, selector.previous), ([0, 0], 0, None))


class EndToEndTest(unittest.TestCase):
    def test_signal_to_message(self):
        rng = random.Random(6)
        message = framing.build_message(44, [rng.getrandbits(1) for _ in range(212)], 2)
        bits = [rng.getrandbits(1) for _ in range(40)] + message + [0] * 60
        code_symbols = viterbi.encode(bits)
        phase = 333
        length = phase + 2 * 2046 * len(code_symbols) + 100
        i_codes, q_codes = stimulus.decimated_signal(length, 0x0DF, code_phase=phase,
                                                     symbols=code_symbols, amplitude=0.5,
                                                     noise=3.0, seed=12)
        counts = frontend.sample_counts(length, first=77)
        channel, dumps = tracking.track(i_codes, q_codes, counts, (77 + phase) % 2046, 0x0DF)
        codes = symbols.SymbolSelector().run(dumps)
        self.assertEqual(len(codes), len(code_symbols))
        hard = [1 if code < 4 else 0 for code in codes]
        self.assertEqual(hard, code_symbols)
        chain = viterbi.DecoderChain()
        found = chain.run(codes)
        self.assertEqual([m.bits for m in found], [message])
        self.assertEqual((found[0].msg_type, found[0].preamble_index), (44, 2))


if __name__ == "__main__":
    unittest.main()
