import random
import unittest

from columbine import framing, viterbi


def reference_decode(pairs, depth):
    """Unbounded-metric Viterbi with the same tie rules, for comparison."""
    metrics = [0] * 64
    history = []
    decoded = []
    for n, (a, b) in enumerate(pairs):
        new = [0] * 64
        decisions = [0] * 64
        for t in range(64):
            candidates = []
            for x in (0, 1):
                register = (t >> 5) << 6 | ((t & 31) << 1 | x)
                g1, g2 = viterbi.branch_bits(register)
                distance = (b if g2 else 7 - b) + (a if g1 else 7 - a)
                candidates.append(metrics[(t & 31) << 1 | x] + distance)
            decisions[t] = 1 if candidates[1] < candidates[0] else 0
            new[t] = candidates[decisions[t]]
        metrics = new
        history.append(decisions)
        if n >= depth:
            state = metrics.index(min(metrics))
            for back in range(depth):
                state = ((state & 31) << 1) | history[-1 - back][state]
            decoded.append(state >> 5)
    return decoded


def pairs_of(codes):
    return list(zip(codes[0::2], codes[1::2]))


class EncoderTest(unittest.TestCase):
    def test_impulse_response_is_the_generators(self):
        symbols = viterbi.encode([1, 0, 0, 0, 0, 0, 0])
        g1 = [(0o171 >> (6 - k)) & 1 for k in range(7)]
        g2 = [(0o133 >> (6 - k)) & 1 for k in range(7)]
        self.assertEqual(symbols[0::2], g1)
        self.assertEqual(symbols[1::2], g2)

    def test_complement_input_complements_symbols(self):
        rng = random.Random(2)
        bits = [rng.getrandbits(1) for _ in range(40)]
        plain = viterbi.encode(bits)
        inverted = viterbi.encode([1 - b for b in bits], state=63)
        self.assertEqual(inverted, [1 - s for s in plain])


class DecoderTest(unittest.TestCase):
    def test_noiseless_decode_and_delay(self):
        rng = random.Random(7)
        bits = [rng.getrandbits(1) for _ in range(300)]
        decoder = viterbi.Viterbi(48)
        out = []
        for n, (a, b) in enumerate(pairs_of(viterbi.symbol_codes(viterbi.encode(bits)))):
            bit = decoder.step(a, b)
            self.assertEqual(bit is None, n < 48)
            if bit is not None:
                out.append(bit)
        self.assertEqual(out, bits[:300 - 48])

    def test_depth_limits(self):
        self.assertEqual(viterbi.Viterbi(0).depth, 35)
        self.assertEqual(viterbi.Viterbi(255).depth, 200)
        self.assertEqual(viterbi.Viterbi(48).depth, 48)

    def test_modulo_metrics_match_unbounded_on_noisy_symbols(self):
        rng = random.Random(11)
        bits = [rng.getrandbits(1) for _ in range(400)]
        codes = []
        for symbol in viterbi.encode(bits):
            value = (-2.0 if symbol else 2.0) + rng.gauss(0.0, 3.0)
            codes.append(min(7, max(0, int((value + 8) // 2))))
        pairs = pairs_of(codes)
        decoder = viterbi.Viterbi(40)
        out = [bit for bit in (decoder.step(a, b) for a, b in pairs) if bit is not None]
        self.assertEqual(out, reference_decode(pairs, 40))
        self.assertEqual(decoder.metrics, [m % 256 for m in decoder.true_metrics])

    def test_worst_spread_on_full_scale_symbols(self):
        rng = random.Random(13)
        worst = 0
        for trial in range(4):
            decoder = viterbi.Viterbi(48)
            for _ in range(2000):
                decoder.step(rng.choice((0, 7)), rng.choice((0, 7)))
            self.assertEqual(decoder.metrics, [m % 256 for m in decoder.true_metrics])
            worst = max(worst, decoder.worst_spread)
        bits = [rng.getrandbits(1) for _ in range(500)]
        decoder = viterbi.Viterbi(48)
        out = [bit for bit in (decoder.step(a, b) for a, b in
                               pairs_of(viterbi.symbol_codes(viterbi.encode(bits))))
               if bit is not None]
        self.assertEqual(out, bits[:len(out)])
        worst = max(worst, decoder.worst_spread)
        print("\nworst path-metric spread %d (bound 84, limit 127)" % worst)
        self.assertLessEqual(worst, 84)

    def test_survivor_words(self):
        decoder = viterbi.Viterbi(35)
        decoder.step(7, 0)
        decisions = decoder.decisions[-1]
        self.assertEqual(decoder.survivor[0], decisions & 0xFFFFFFFF)
        self.assertEqual(decoder.survivor[1], decisions >> 32)


class ChainTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(17)
        self.stream = [rng.getrandbits(1) for _ in range(60)]
        self.messages = []
        for index in range(6):
            message = framing.build_message(43 + index % 2,
                                            [rng.getrandbits(1) for _ in range(212)], index % 3)
            self.messages.append(message)
            self.stream += message
        self.stream += [rng.getrandbits(1) for _ in range(80)]
        self.codes = viterbi.symbol_codes(viterbi.encode(self.stream))

    def test_aligned_chain_finds_every_message(self):
        chain = viterbi.DecoderChain(depth=48, flip_symbols=2000)
        found = chain.run(self.codes)
        self.assertEqual([m.bits for m in found], self.messages)
        self.assertEqual(chain.flips, 0)
        self.assertEqual(chain.decoded_bits, len(self.stream) - 48)

    def test_inverted_symbols_give_inverted_messages(self):
        chain = viterbi.DecoderChain(depth=48, flip_symbols=2000)
        found = chain.run([7 - c for c in self.codes])
        self.assertEqual([m.inverted for m in found], [1] * 6)
        self.assertEqual([m.bits for m in found], self.messages)

    def test_misaligned_pairing_flips_then_decodes(self):
        chain = viterbi.DecoderChain(depth=48, flip_symbols=2000)
        found = chain.run([3] + self.codes)
        self.assertEqual(chain.flips, 1)
        self.assertEqual(chain.branch_offset, 1)
        self.assertEqual([m.bits for m in found], self.messages[4:])

    def test_flip_drops_arriving_symbol_without_held_half(self):
        chain = viterbi.DecoderChain(depth=48, flip_symbols=3)
        for code in (7, 0, 5):
            chain.push(code)
        self.assertIsNone(chain.held)
        self.assertEqual(chain.viterbi.steps, 1)
        self.assertEqual((chain.flips, chain.branch_offset, chain.flip_counter), (1, 1, 0))

    def test_flip_drops_held_half(self):
        chain = viterbi.DecoderChain(depth=48, flip_symbols=2)
        for code in (7, 0):
            chain.push(code)
        self.assertEqual(chain.held, 0)
        self.assertEqual(chain.viterbi.steps, 0)
        chain.push(5)
        self.assertEqual(chain.viterbi.steps, 1)


if __name__ == "__main__":
    unittest.main()
