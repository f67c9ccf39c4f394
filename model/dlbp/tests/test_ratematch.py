import unittest

import numpy as np

from dlbp.ratematch import LIFTING_SIZES, effective_k0, k0_for_rv, ratematch, select_positions


def standard_selection(d, null, ncb, k0, e):
    selected = []
    j = 0
    while len(selected) < e:
        position = (k0 + j) % ncb
        if not null[position]:
            selected.append(d[position])
        j += 1
    return np.array(selected, dtype=d.dtype)


class RateMatchTest(unittest.TestCase):
    def test_lifting_sizes(self):
        self.assertEqual(len(LIFTING_SIZES), 51)
        self.assertEqual(LIFTING_SIZES[:4], [2, 3, 4, 5])
        self.assertIn(352, LIFTING_SIZES)
        self.assertEqual(LIFTING_SIZES[-1], 384)
        self.assertNotIn(17, LIFTING_SIZES)

    def test_hand_selection(self):
        # ncb 8, filler at 4 and 5, k0 3: 3, skip 4 5, 6, 7, wrap, 0, 1, 2, 3, skip, 6
        positions = select_positions(8, 3, 4, 2, 8)
        self.assertEqual(positions.tolist(), [3, 6, 7, 0, 1, 2, 3, 6])

    def test_k0_by_rv(self):
        self.assertEqual(k0_for_rv(0, 1056, 16), 0)
        self.assertEqual(k0_for_rv(1, 1056, 16), 17 * 16)
        self.assertEqual(k0_for_rv(3, 1056, 16), 56 * 16)
        # limited buffer: floor(17 * 800 / 1056) = 12
        self.assertEqual(k0_for_rv(1, 800, 16), 12 * 16)

    def test_k0_inside_filler(self):
        zc, filler, ncb = 352, 544, 13828
        k0 = k0_for_rv(2, ncb, zc)
        self.assertEqual(k0, 6688)
        self.assertEqual(effective_k0(k0, zc, filler), 7040)
        self.assertEqual(select_positions(ncb, effective_k0(k0, zc, filler), 6496, filler, 3).tolist(),
                         [7040, 7041, 7042])
        self.assertEqual(effective_k0(6495, zc, filler), 6495)
        self.assertEqual(effective_k0(7040, zc, filler), 7040)
        self.assertEqual(effective_k0(6496, zc, 0), 6496)

    def test_against_standard_loop(self):
        rng = np.random.default_rng(5)
        for _ in range(40):
            zc = int(rng.choice([16, 20, 24, 32, 36]))
            n = 66 * zc
            filler = int(rng.integers(0, 10 * zc))
            ncb = int(rng.integers(20 * zc + 64, n + 1))
            rv = int(rng.integers(0, 4))
            e = int(rng.integers(1, 3 * n))
            d = rng.integers(0, 2, n, dtype=np.uint8)
            null = np.zeros(n, dtype=bool)
            null[20 * zc - filler:20 * zc] = True
            k0 = k0_for_rv(rv, ncb, zc)
            expected = standard_selection(d, null, ncb, k0, e)
            got = ratematch(d, zc, ncb, effective_k0(k0, zc, filler), filler, e)
            np.testing.assert_array_equal(got, expected)


if __name__ == "__main__":
    unittest.main()
