import unittest

import numpy as np

from dlbp.engine import DISARM, WRITE, Engine, beats_for, beats_to_bits, bits_to_beats
from dlbp.entry import Context, decode, encode
from dlbp.interleave import interleave
from dlbp.ratematch import ratematch
from dlbp.scramble import Gold, gold_sequence


def random_beats(rng, zc, filler=0):
    bits = rng.integers(0, 2, 66 * zc, dtype=np.uint8)
    bits[20 * zc - filler:20 * zc] = 0
    return bits, bits_to_beats(bits)


class EngineTest(unittest.TestCase):
    def setUp(self):
        self.rng = np.random.default_rng(11)

    def test_beat_packing(self):
        bits = np.zeros(300, dtype=np.uint8)
        bits[[0, 255, 256, 299]] = 1
        self.assertEqual(bits_to_beats(bits), [1 | (1 << 255), 1 | (1 << 43)])
        np.testing.assert_array_equal(beats_to_bits(bits_to_beats(bits), 300), bits)

    def test_continuity_worked_case(self):
        # Qm 6, C 2, E 6,000 = 93 x 64 + 48: codeblock 1 uses c(6,000 + k)
        context = Context(zc=64, ncb=4224, k0=0, filler=0, qm=6, layers=1, e0=6000, split=2, c=2,
                          c_init=0x5A5A5A5, d0=0, step=0)
        engine = Engine()
        self.assertTrue(engine.command(3, WRITE, encode(context)))
        inputs = [random_beats(self.rng, 64) for _ in range(2)]
        outputs = [engine.codeblock(3, beats) for _, beats in inputs]
        c = gold_sequence(context.c_init, 12016)
        for r in range(2):
            f = interleave(ratematch(inputs[r][0], 64, 4224, 0, 0, 6000), 6)
            np.testing.assert_array_equal(outputs[r].bits, f ^ c[6000 * r:6000 * (r + 1)])
        f1 = interleave(ratematch(inputs[1][0], 64, 4224, 0, 0, 6000), 6)
        self.assertFalse(np.array_equal(outputs[1].bits, f1 ^ c[6016:12016]))
        self.assertEqual([o.tlast for o in outputs], [False, True])
        self.assertEqual(outputs[1].tuser, 6000 - 256 * 23)
        self.assertEqual(outputs[1].out_beats, 24)

        final = decode(engine.read(3))
        gold = Gold.start(context.c_init)
        gold.advance(12000)
        self.assertEqual((final.r, final.done, final.error, final.x1, final.x2), (2, 1, 0, gold.x1, gold.x2))
        self.assertEqual(engine.codeblock(3, inputs[0][1]).dropped, True)
        self.assertEqual(engine.dropped, 1)

    def test_groups_and_deadlines(self):
        context = Context(zc=16, ncb=1056, k0=272, filler=24, qm=4, layers=2, e0=1000, split=2, c=4,
                          c_init=77, cell=9, d0=0xFFFFFF00, step=0x90)
        engine = Engine()
        engine.command(0, WRITE, encode(context))
        results = [engine.codeblock(0, random_beats(self.rng, 16, 24)[1]) for _ in range(4)]
        self.assertEqual([r.e for r in results], [1000, 1000, 1008, 1008])
        self.assertEqual([r.deadline for r in results], [0xFFFFFF00, 0xFFFFFF90, 0x20, 0xB0])
        self.assertEqual([r.cell for r in results], [9] * 4)
        self.assertEqual([r.tuser for r in results], [232, 232, 240, 240])

    def test_repetition_wraps(self):
        context = Context(zc=16, ncb=800, k0=192, filler=40, qm=2, layers=1, e0=5000, split=1, c=1, c_init=0)
        engine = Engine()
        engine.command(1, WRITE, encode(context))
        bits, beats = random_beats(self.rng, 16, 40)
        result = engine.codeblock(1, beats)
        kept = np.concatenate([np.arange(192, 280), np.arange(320, 800), np.arange(0, 280), np.arange(320, 800)])
        e = np.resize(bits[np.concatenate([np.arange(192, 280), np.arange(320, 800), np.arange(0, 192)])], 5000)
        self.assertEqual(len(kept), 1328)
        np.testing.assert_array_equal(e[:1328], bits[kept])
        np.testing.assert_array_equal(result.bits, interleave(e, 2) ^ gold_sequence(0, 5000))

    def test_wrong_beat_count(self):
        context = Context(zc=16, ncb=1056, k0=0, filler=0, qm=2, layers=1, e0=600, split=2, c=2, c_init=5)
        engine = Engine()
        engine.command(2, WRITE, encode(context))
        bits, beats = random_beats(self.rng, 16)
        short = engine.codeblock(2, beats[:3])
        good = engine.codeblock(2, beats)
        self.assertTrue(short.len_error)
        self.assertFalse(good.len_error)
        self.assertEqual(good.r, 1)
        expected = interleave(ratematch(bits, 16, 1056, 0, 0, 600), 2) ^ gold_sequence(5, 1200)[600:]
        np.testing.assert_array_equal(good.bits, expected)
        self.assertEqual(decode(engine.read(2)).error, 1)
        self.assertEqual(engine.length_errors, 1)

    def test_commands(self):
        context = Context(zc=16, ncb=1056, k0=0, filler=0, qm=2, layers=1, e0=600, split=2, c=2, c_init=5)
        engine = Engine()
        self.assertTrue(engine.codeblock(4, []).dropped)
        self.assertFalse(engine.command(4, WRITE, encode(Context(**{**context.__dict__, "qm": 5}))))
        self.assertFalse(engine.command(4, WRITE, encode(context), owned=True))
        self.assertTrue(engine.command(4, WRITE, encode(context)))
        self.assertFalse(engine.command(4, DISARM, owned=True))
        self.assertTrue(engine.command(4, DISARM))
        self.assertTrue(engine.codeblock(4, []).dropped)
        self.assertEqual((engine.refused, engine.dropped), (3, 2))

    def test_beats_for(self):
        self.assertEqual([beats_for(n) for n in (1, 256, 257, 1056)], [1, 1, 2, 5])


if __name__ == "__main__":
    unittest.main()
