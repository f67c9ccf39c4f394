import unittest

import numpy as np

from dlbp.scramble import NC, Gold, gold_sequence, pdsch_cinit

X1_POLY = (1 << 31) | (1 << 3) | 1
X2_POLY = (1 << 31) | (1 << 3) | (1 << 2) | (1 << 1) | 1


def polynomial_power(exponent, poly):
    result, base = 1, 2
    while exponent:
        if exponent & 1:
            result = polynomial_product(result, base, poly)
        base = polynomial_product(base, base, poly)
        exponent >>= 1
    return result


def polynomial_product(a, b, poly):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> 31:
            a ^= poly
    return product


def sequence_bit(m, initial, poly):
    # x(m) = sum of a_i x(i) where z^m = sum of a_i z^i modulo the characteristic polynomial
    return bin(polynomial_power(m, poly) & initial).count("1") & 1


def reference_c(n, c_init):
    return sequence_bit(n + 1600, 1, X1_POLY) ^ sequence_bit(n + 1600, c_init, X2_POLY)


class ScrambleTest(unittest.TestCase):
    def test_hand_x1_only(self):
        # c_init 0, no offset: c(n) = x1(n), ones at 0, 31, 59 and 62 below 64
        ones = np.flatnonzero(gold_sequence(0, 64, nc=0)).tolist()
        self.assertEqual(ones, [0, 31, 59, 62])

    def test_hand_both_registers(self):
        # c_init 1, no offset: x2 ones at 0, 31, 59, 60, 61, 62, so c has 60 and 61
        ones = np.flatnonzero(gold_sequence(1, 64, nc=0)).tolist()
        self.assertEqual(ones, [60, 61])

    def test_offset_is_1600(self):
        self.assertEqual(NC, 1600)
        for c_init in (0, 1, 0x1234ABCD & 0x7FFFFFFF, pdsch_cinit(0xFFFF, 1, 1007)):
            expected = [reference_c(n, c_init) for n in range(80)]
            self.assertEqual(gold_sequence(c_init, 80).tolist(), expected)
            self.assertNotEqual(gold_sequence(c_init, 80, nc=1599).tolist(), expected)

    def test_saved_state_continues(self):
        whole = gold_sequence(0x2B3C4D5E, 12000)
        gold = Gold.start(0x2B3C4D5E)
        first = gold.sequence(6000)
        second = Gold(gold.x1, gold.x2).sequence(6000)
        np.testing.assert_array_equal(np.concatenate([first, second]), whole)
        self.assertEqual(second[:50].tolist(), [reference_c(6000 + k, 0x2B3C4D5E) for k in range(50)])

    def test_pdsch_cinit(self):
        self.assertEqual(pdsch_cinit(0x1234, 1, 7), 0x1234 * 32768 + 16384 + 7)
        self.assertEqual(pdsch_cinit(0xFFFF, 0, 1023), 0x7FFF83FF)


if __name__ == "__main__":
    unittest.main()
