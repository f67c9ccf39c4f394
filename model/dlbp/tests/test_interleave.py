import unittest

import numpy as np

from dlbp.interleave import interleave, row_words


class InterleaveTest(unittest.TestCase):
    def test_hand_qm2(self):
        self.assertEqual(interleave(np.arange(6), 2).tolist(), [0, 3, 1, 4, 2, 5])

    def test_hand_qm6(self):
        # f(i + 6j) = e(2i + j) with E 12, R 2
        self.assertEqual(interleave(np.arange(12), 6).tolist(), [0, 2, 4, 6, 8, 10, 1, 3, 5, 7, 9, 11])

    def test_qm1_is_identity(self):
        self.assertEqual(interleave(np.arange(7), 1).tolist(), list(range(7)))

    def test_definition(self):
        e = np.random.default_rng(1).integers(0, 2, 4800)
        f = interleave(e, 8)
        for j in range(600):
            for i in range(8):
                self.assertEqual(f[i + 8 * j], e[i * 600 + j])

    def test_row_bank_worked_case(self):
        # Qm 8, E 4,800, R 600: word 9 ends row 0 and starts row 1, both in bank 1
        self.assertEqual(row_words(9, 4800, 8), [(0, 9, 1), (1, 0, 1)])
        self.assertEqual(row_words(0, 4800, 8), [(0, 0, 0)])

    def test_short_rows(self):
        # Qm 8, E 256: rows of 32 bits, one word covers two rows
        self.assertEqual(row_words(0, 256, 8), [(0, 0, 0), (1, 0, 1)])


if __name__ == "__main__":
    unittest.main()
