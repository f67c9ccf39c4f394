import dataclasses
import unittest

import numpy as np

from dlbp.entry import FIELDS, Context, decode, encode, package_fields, refusals


def worked_context(**changes):
    base = Context(zc=352, ncb=13828, k0=6688, filler=544, qm=6, layers=2, e0=6000, split=1, c=3,
                   c_init=0x1234567, cell=5, d0=1000, step=300)
    return dataclasses.replace(base, **changes)


class EntryTest(unittest.TestCase):
    def test_fields_match_rtl_package(self):
        self.assertEqual(package_fields(), {name: (lsb, width) for name, lsb, width in FIELDS})

    def test_fields_tile_the_entry(self):
        position = 0
        for _, lsb, width in FIELDS:
            self.assertEqual(lsb, position)
            position += width
        self.assertEqual(position, 256)

    def test_hand_positions(self):
        zero = Context(*(0,) * 10)
        self.assertEqual(encode(dataclasses.replace(zero, qm=6)), 6 << 54)
        self.assertEqual(encode(dataclasses.replace(zero, c=2, split=1)), (2 << 85) | (1 << 77))
        self.assertEqual(encode(dataclasses.replace(zero, error=1)), 1 << 255)
        self.assertEqual(encode(dataclasses.replace(zero, x2=1)), 1 << 223)
        self.assertEqual(encode(dataclasses.replace(zero, d0=0x80000001)), 0x80000001 << 128)

    def test_round_trip(self):
        rng = np.random.default_rng(3)
        for _ in range(100):
            value = int.from_bytes(rng.bytes(32), "little")
            self.assertEqual(encode(decode(value)), value)

    def test_field_overflow(self):
        with self.assertRaises(ValueError):
            encode(worked_context(zc=512))

    def test_accepted(self):
        self.assertEqual(refusals(worked_context()), [])
        self.assertEqual(refusals(worked_context(filler=0, ncb=64, k0=0, zc=16, e0=12)), [])

    def test_refused(self):
        cases = {
            "qm": dict(qm=3, e0=6),
            "layers": dict(layers=0),
            "zc": dict(zc=353),
            "ncb": dict(ncb=66 * 352 + 1),
            "filler": dict(ncb=7040 + 63),
            "k0": dict(k0=13828),
            "e0": dict(e0=6001),
            "e1": dict(e0=32760, split=1),
            "c": dict(c=0, split=0),
            "split": dict(split=4),
        }
        for reason, change in cases.items():
            with self.subTest(reason=reason):
                self.assertIn(reason, refusals(worked_context(**change)))
        self.assertIn("filler", refusals(worked_context(zc=4, ncb=264, k0=0, filler=20, e0=12)))
        for filler in (32704, 32767):
            self.assertIn("filler", refusals(worked_context(zc=64, ncb=4224, k0=0, filler=filler, e0=1200)))
        self.assertIn("ncb", refusals(worked_context(zc=16, ncb=63, k0=0, filler=0, e0=12)))
        self.assertIn("e0", refusals(worked_context(e0=0)))
        self.assertIn("e0", refusals(worked_context(e0=32772)))
        self.assertEqual(refusals(worked_context(e0=32760, split=3)), [])


if __name__ == "__main__":
    unittest.main()
