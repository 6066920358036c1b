import unittest

from columbine import gold

PRN1_FIRST_CHIPS = 0o1440


def gps_prn_chips(tap_a, tap_b):
    """C/A code in the GPS form: G2 from all ones, output from the two phase-select taps."""
    g1 = [1] * 10
    g2 = [1] * 10
    chips = []
    for _ in range(1023):
        chips.append(g1[9] ^ g2[tap_a - 1] ^ g2[tap_b - 1])
        g1 = [g1[2] ^ g1[9]] + g1[:9]
        g2 = [g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]] + g2[:9]
    return chips


class GoldTest(unittest.TestCase):
    def test_prn1_state(self):
        states = [s for s in range(1024) if gold.first_chips_octal(s) == PRN1_FIRST_CHIPS]
        print("\nG2 state for GPS PRN 1 (first chips octal 1440): 0x%03X (octal %o)"
              % (states[0], states[0]))
        self.assertEqual(states, [0x0DF])
        self.assertEqual(list(gold.gold_chips(0x0DF)), gps_prn_chips(2, 6))

    def test_prn1_convention_check_fails_for_prn2(self):
        self.assertNotEqual(list(gold.gold_chips(0x0DF)), gps_prn_chips(3, 7))

    def test_balance_and_signs(self):
        chips = gold.gold_chips(0x0DF)
        self.assertEqual(int(chips.sum()), 512)
        signs = gold.gold_signs(0x0DF)
        self.assertTrue(((signs == 1) == (chips == 0)).all())

    def test_all_ones_g2_gives_g1_xor_g2(self):
        self.assertEqual(len(gold.gold_chips(0x3FF)), 1023)
        self.assertEqual(gold.first_chips_octal(0x3FF), 0)


if __name__ == "__main__":
    unittest.main()
