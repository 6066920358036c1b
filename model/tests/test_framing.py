import random
import unittest

from columbine import framing

CHECK_VALUE = 0xCDE703


def random_bits(rng, count):
    return [rng.getrandbits(1) for _ in range(count)]


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        self.assertEqual(framing.crc24q_bytes(b"123456789"), CHECK_VALUE)

    def test_message_crc_is_zero_remainder(self):
        rng = random.Random(3)
        message = framing.build_message(43, random_bits(rng, framing.DATA_BITS), 1)
        self.assertEqual(len(message), 250)
        self.assertEqual(framing.crc24q(message), 0)
        self.assertEqual(framing.bits_to_int(message[:8]), 0x9A)
        self.assertEqual(framing.bits_to_int(message[8:14]), 43)


class FramerTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(5)
        self.messages = [framing.build_message(t, random_bits(rng, framing.DATA_BITS), p)
                         for p, t in enumerate((43, 44, 12))]
        self.lead = random_bits(rng, 37)

    def test_three_preambles_as_received(self):
        stream = self.lead + sum(self.messages, [])
        found = framing.Framer().run(stream)
        self.assertEqual([m.preamble_index for m in found], [0, 1, 2])
        self.assertEqual([m.msg_type for m in found], [43, 44, 12])
        self.assertEqual([m.bit_index for m in found], [37 + 249, 37 + 499, 37 + 749])
        self.assertEqual([m.inverted for m in found], [0, 0, 0])
        self.assertEqual(found[0].bits, self.messages[0])
        self.assertEqual(found[0].last_message_register, 43)

    def test_inverted(self):
        stream = [1 - bit for bit in self.lead + sum(self.messages, [])]
        framer = framing.Framer()
        found = framer.run(stream)
        self.assertEqual([m.inverted for m in found], [1, 1, 1])
        self.assertEqual(found[1].bits, self.messages[1])
        self.assertEqual(framer.crc_passes, 3)
        self.assertEqual(framer.last_message, 12 | 1 << 8 | 2 << 9)

    def test_first_window_is_checked_at_bit_250(self):
        framer = framing.Framer()
        found = framer.run(self.messages[0])
        self.assertEqual([m.bit_index for m in found], [249])
        framer.restart()
        self.assertEqual(framer.run(self.messages[0][1:]), [])

    def test_corrupted_bit_fails(self):
        for position in (0, 13, 100, 249):
            message = list(self.messages[0])
            message[position] ^= 1
            self.assertIsNone(framing.check_window(message))

    def test_complement_preambles_are_not_preambles(self):
        for preamble in framing.PREAMBLES:
            self.assertNotIn(preamble ^ 0xFF, framing.PREAMBLES)


if __name__ == "__main__":
    unittest.main()
