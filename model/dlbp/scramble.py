import numpy as np

NC = 1600
MASK = (1 << 31) - 1


def pdsch_cinit(rnti, q, n_id):
    return (rnti << 15) + (q << 14) + n_id


class Gold:
    """The two 31-bit registers as windows x(m..m+30), bit 0 = x(m)."""

    def __init__(self, x1, x2):
        self.x1 = x1
        self.x2 = x2

    @classmethod
    def start(cls, c_init, nc=NC):
        gold = cls(1, c_init & MASK)
        gold.advance(nc)
        return gold

    def step(self):
        bit = (self.x1 ^ self.x2) & 1
        x1, x2 = self.x1, self.x2
        self.x1 = (x1 >> 1) | (((x1 ^ (x1 >> 3)) & 1) << 30)
        self.x2 = (x2 >> 1) | (((x2 ^ (x2 >> 1) ^ (x2 >> 2) ^ (x2 >> 3)) & 1) << 30)
        return bit

    def advance(self, count):
        for _ in range(count):
            self.step()

    def sequence(self, count):
        return np.fromiter((self.step() for _ in range(count)), dtype=np.uint8, count=count)


def gold_sequence(c_init, count, nc=NC):
    return Gold.start(c_init, nc).sequence(count)


def scramble(bits, gold):
    return np.asarray(bits, dtype=np.uint8) ^ gold.sequence(len(bits))
