import dataclasses

import numpy as np

from .entry import decode, encode, refusals
from .interleave import interleave
from .ratematch import effective_k0, ratematch
from .scramble import Gold

BEAT = 256
WRITE, READ, DISARM = 1, 2, 3


def beats_for(bits):
    return -(-bits // BEAT)


def bits_to_beats(bits):
    """Pack a bit array into 256-bit integers, bit k in bit k mod 256 of beat k // 256."""
    padded = np.zeros(beats_for(len(bits)) * BEAT, dtype=np.uint8)
    padded[:len(bits)] = bits
    data = np.packbits(padded, bitorder="little").tobytes()
    return [int.from_bytes(data[i:i + 32], "little") for i in range(0, len(data), 32)]


def beats_to_bits(beats, count):
    data = b"".join(beat.to_bytes(32, "little") for beat in beats)
    bits = np.unpackbits(np.frombuffer(data, dtype=np.uint8), bitorder="little")
    if len(bits) < count:
        bits = np.concatenate([bits, np.zeros(count - len(bits), dtype=np.uint8)])
    return bits[:count]


@dataclasses.dataclass
class Codeblock:
    ctx: int
    dropped: bool = False
    len_error: bool = False
    r: int = 0
    e: int = 0
    tlast: bool = False
    deadline: int = 0
    cell: int = 0
    bits: np.ndarray = None

    @property
    def out_beats(self):
        return 0 if self.dropped else beats_for(self.e)

    @property
    def tuser(self):
        return 0 if self.dropped else self.e - BEAT * (self.out_beats - 1)


class Engine:
    def __init__(self):
        self.table = {}
        self.armed = set()
        self.dropped = 0
        self.length_errors = 0
        self.refused = 0

    def command(self, ctx, op, value=0, owned=False):
        """Return True if the command is accepted. `owned` says whether a lane holds the context."""
        if op == WRITE and not owned and not refusals(decode(value)):
            self.table[ctx] = decode(value).armed_copy()
            self.armed.add(ctx)
            return True
        if op == DISARM and not owned:
            self.armed.discard(ctx)
            return True
        if op == READ:
            return True
        self.refused += 1
        return False

    def read(self, ctx):
        return encode(self.table[ctx])

    def codeblock(self, ctx, beats):
        if ctx not in self.armed:
            self.dropped += 1
            return Codeblock(ctx, dropped=True)
        context = self.table[ctx]
        r = context.r
        n = 66 * context.zc
        len_error = len(beats) != beats_for(n)
        e = context.e(r)

        d = beats_to_bits(beats[:128], n)
        k0 = effective_k0(context.k0, context.zc, context.filler)
        selected = ratematch(d, context.zc, context.ncb, k0, context.filler, e)
        gold = Gold.start(context.c_init) if r == 0 else Gold(context.x1, context.x2)
        bits = gold.sequence(e) ^ interleave(selected, context.qm)

        context.x1, context.x2 = gold.x1, gold.x2
        context.r = r + 1
        context.error |= int(len_error)
        if context.r == context.c:
            context.done = 1
            self.armed.discard(ctx)
        self.length_errors += int(len_error)
        return Codeblock(ctx, False, len_error, r, e, r == context.c - 1,
                         context.deadline(r), context.cell, bits)
