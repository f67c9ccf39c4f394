import math
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

MODEL = Path(__file__).resolve().parents[2]


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def spec_sequence(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    while len(x1) < 1600 + length:
        n = len(x1) - 31
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + 1600] + x2[n + 1600]) % 2 for n in range(length)]


def spec_codeblock(d, zc, ncb, k0, filler, e, qm):
    null = [20 * zc - filler <= k < 20 * zc for k in range(ncb)]
    selected, j = [], 0
    while len(selected) < e:
        if not null[(k0 + j) % ncb]:
            selected.append(d[(k0 + j) % ncb])
        j += 1
    rows = e // qm
    return [selected[i * rows + j] for j in range(rows) for i in range(qm)]


class VectorTest(unittest.TestCase):
    """Reads generated files back and recomputes them from the standard's own loops."""

    def check_case(self, name):
        with tempfile.TemporaryDirectory() as folder:
            subprocess.run([sys.executable, str(MODEL / "make_vectors.py"), folder, "--case", name],
                           check=True, capture_output=True, cwd=MODEL)
            files = {path.stem: read_hex(path) for path in (Path(folder) / name).glob("*.hex")}
        counts = files["counts"]
        self.assertEqual(counts[:5], [len(files[k]) for k in ("commands", "blocks", "in", "out", "final")])

        contexts, done_bits = {}, {}
        pending = sorted(files["commands"], key=lambda c: field(c, 272, 16))
        for index, block in enumerate(files["blocks"]):
            while pending and field(pending[0], 272, 16) <= index:
                command = pending.pop(0)
                if field(command, 264, 2) == 1 and not field(command, 266, 1):
                    contexts[field(command, 256, 8)] = field(command, 0, 256)
                    done_bits[field(command, 256, 8)] = 0
            if field(block, 74, 1):
                continue
            ctx = field(block, 0, 8)
            if field(block, 75, 1):
                done_bits[ctx] += field(block, 40, 16)
                continue
            entry = contexts[ctx]
            zc, ncb, k0, filler = field(entry, 0, 9), field(entry, 9, 15), field(entry, 24, 15), field(entry, 39, 15)
            qm, layers, e0, split = field(entry, 54, 4), field(entry, 58, 3), field(entry, 61, 16), field(entry, 77, 8)
            r, e = field(block, 32, 8), field(block, 40, 16)
            self.assertEqual(e, e0 if r < split else e0 + layers * qm)
            self.assertEqual(field(block, 96, 32), (field(entry, 128, 32) + r * field(entry, 160, 24)) % 2 ** 32)
            self.assertEqual(field(block, 73, 1), int(r == field(entry, 85, 8) - 1))

            first, count = field(block, 16, 16), field(block, 8, 8)
            d = [(files["in"][first + k // 256] >> (k % 256)) & 1 for k in range(66 * zc)]
            f = spec_codeblock(d, zc, ncb, k0, filler, e, qm)
            c = spec_sequence(field(entry, 93, 31), done_bits[ctx] + e)[done_bits[ctx]:]
            done_bits[ctx] += e
            first = field(block, 80, 16)
            self.assertEqual(field(block, 56, 8), math.ceil(e / 256))
            self.assertEqual(field(block, 64, 9), e - 256 * (math.ceil(e / 256) - 1))
            got = [(files["out"][first + n // 256] >> (n % 256)) & 1 for n in range(256 * math.ceil(e / 256))]
            expected = [a ^ b for a, b in zip(f, c)] + [0] * (len(got) - e)
            self.assertTrue(got == expected, f"{name} codeblock {index}")

    def test_continuity(self):
        self.check_case("continuity")

    def test_rowbank(self):
        self.check_case("rowbank")

    def test_qm(self):
        self.check_case("qm")

    def test_errors(self):
        self.check_case("errors")

    def test_fillers(self):
        self.check_case("fillers")

    def test_waiting(self):
        self.check_case("waiting")


if __name__ == "__main__":
    unittest.main()
