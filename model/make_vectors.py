#!/usr/bin/env python3
import argparse
import math
import sys
import zlib
from pathlib import Path

import numpy as np

from dlbp.engine import DISARM, WRITE, Engine, beats_for, bits_to_beats
from dlbp.entry import Context, encode, refusals
from dlbp.ratematch import k0_for_rv

FAR_DEADLINE = 0x40000000


class Case:
    def __init__(self, name, sustained=False):
        self.name = name
        self.sustained = sustained
        self.rng = np.random.default_rng(zlib.crc32(name.encode()))
        self.engine = Engine()
        self.contexts = {}
        self.commands = []
        self.blocks = []
        self.in_beats = []
        self.out_beats = []
        self.junk = False

    def context(self, zc, qm, e0, c, rv=0, filler=0, ncb=None, layers=1, split=None, cell=0,
                d0=None, step=64):
        ncb = 66 * zc if ncb is None else ncb
        return Context(zc=zc, ncb=ncb, k0=k0_for_rv(rv, ncb, zc), filler=filler, qm=qm, layers=layers,
                       e0=e0, split=c if split is None else split, c=c,
                       c_init=int(self.rng.integers(0, 1 << 31)), cell=cell,
                       d0=FAR_DEADLINE + len(self.contexts) * 4096 if d0 is None else d0, step=step)

    def command(self, ctx, op, context=None, quiet=False, hold=False, stop=False, waiting=False, drain=False,
                owned=None):
        value = encode(context) if context is not None else 0
        owned = hold or waiting if owned is None else owned
        accepted = self.engine.command(ctx, op, value, owned=owned)
        if op == WRITE and accepted:
            self.contexts[ctx] = context
        self.commands.append(dict(ctx=ctx, op=op, value=value, refuse=not accepted, quiet=quiet, hold=hold,
                                  stop=stop, waiting=waiting, drain=drain, at=len(self.blocks)))
        return accepted

    def write(self, ctx, context, refuse=False, **flags):
        accepted = self.command(ctx, WRITE, context, **flags)
        assert accepted != refuse, (self.name, ctx, refusals(context))

    def send(self, ctx, beat_change=0):
        context = self.contexts.get(ctx) or self.engine.table.get(ctx)
        zc, filler = (context.zc, context.filler) if context else (16, 0)
        n = 66 * zc
        bits = self.rng.integers(0, 2, n, dtype=np.uint8)
        bits[20 * zc - filler:20 * zc] = 0
        beats = bits_to_beats(bits)
        if self.junk and n % 256:
            beats[-1] |= int.from_bytes(self.rng.bytes(32), "little") >> (n % 256) << (n % 256)
        if beat_change < 0:
            beats = beats[:beat_change]
        for _ in range(beat_change):
            beats.append(int.from_bytes(self.rng.bytes(32), "little"))

        result = self.engine.codeblock(ctx, beats)
        self.blocks.append((result, len(beats), len(self.in_beats), len(self.out_beats)))
        self.in_beats += beats
        if not result.dropped:
            self.out_beats += [0] * result.out_beats if result.len_error else bits_to_beats(result.bits)
        return result

    def codeword(self, ctx):
        for _ in range(self.contexts[ctx].c):
            self.send(ctx)

    def interleave(self, ctxs, order="round"):
        left = {ctx: self.contexts[ctx].c for ctx in ctxs}
        while left:
            if order == "round":
                picks = list(left)
            else:
                weights = np.array(list(left.values()), dtype=float)
                picks = [list(left)[self.rng.choice(len(left), p=weights / weights.sum())]]
            for ctx in picks:
                self.send(ctx)
                left[ctx] -= 1
                if not left[ctx]:
                    del left[ctx]

    def finals(self):
        for ctx in sorted(self.contexts):
            entry = self.engine.table[ctx]
            if entry.done or entry.r == 0:
                yield ctx, self.engine.read(ctx)

    def write_files(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        finals = list(self.finals())
        payload = sum(result.e for result, *_ in self.blocks if not result.dropped)
        codewords = sum(1 for result, *_ in self.blocks if result.tlast)
        counts = [len(self.commands), len(self.blocks), len(self.in_beats), len(self.out_beats), len(finals),
                  self.engine.dropped, self.engine.length_errors, self.engine.refused, int(self.sustained),
                  payload, codewords] + [0] * 5
        write_hex(folder / "counts.hex", counts, 32)

        records = []
        for command in self.commands:
            records.append(command["value"] | command["ctx"] << 256 | command["op"] << 264
                           | command["refuse"] << 266 | command["quiet"] << 267 | command["hold"] << 268
                           | command["stop"] << 269 | command["waiting"] << 270 | command["drain"] << 271
                           | command["at"] << 272)
        write_hex(folder / "commands.hex", records, 288)

        records = []
        for result, in_beats, in_first, out_first in self.blocks:
            records.append(result.ctx | in_beats << 8 | in_first << 16 | result.r << 32 | result.e << 40
                           | result.out_beats << 56 | result.tuser << 64 | result.tlast << 73
                           | result.dropped << 74 | result.len_error << 75 | result.cell << 76
                           | out_first << 80 | result.deadline << 96)
        write_hex(folder / "blocks.hex", records, 128)

        write_hex(folder / "in.hex", self.in_beats, 256)
        write_hex(folder / "out.hex", self.out_beats, 256)
        write_hex(folder / "final.hex", [value | ctx << 256 for ctx, value in finals], 264)


def write_hex(path, records, width):
    digits = math.ceil(width / 4)
    for record in records:
        assert 0 <= record < 1 << width, (path, record)
    path.write_text("".join(f"{record:0{digits}x}\n" for record in records))


def workload():
    case = Case("workload", sustained=True)
    # lifting sizes up to 64 keep a round of four loads inside one codeblock's output time
    sizes = [16, 20, 24, 28, 32, 36, 40, 44, 48, 52, 56, 64]
    for ctx in range(16):
        zc = sizes[ctx % len(sizes)]
        qm = (1, 2, 4, 6, 8)[ctx % 5]
        layers = 1 + ctx % 4
        # one E and one codeblock count for every context, so that every lane has the same work
        e0 = 11520
        filler = int(case.rng.integers(0, 4)) * zc
        case.write(ctx, case.context(zc, qm, e0, 7, rv=ctx % 4, filler=filler,
                                     layers=layers, cell=ctx % 16))
    case.interleave(range(16))
    return case


def qm():
    case = Case("qm")
    case.write(0, case.context(16, 1, 1500, 2, filler=48))
    case.write(1, case.context(24, 2, 2000, 1, rv=1))
    case.write(2, case.context(32, 4, 3000, 2, rv=3, filler=100, ncb=1500))
    case.write(3, case.context(20, 6, 10002, 1, rv=2, filler=60))
    case.write(4, case.context(16, 8, 8000, 2, rv=1, filler=16, ncb=700, layers=2, split=1))
    case.write(5, case.context(352, 2, 3000, 2, rv=2, filler=544, ncb=13828))
    case.write(6, case.context(384, 8, 30000, 1))
    case.write(7, case.context(384, 4, 12000, 1, rv=3, filler=1000, ncb=20000))
    assert case.contexts[5].k0 == 6688
    for ctx in range(8):
        case.codeword(ctx)
    return case


def switches():
    case = Case("switches", sustained=True)
    for pair in range(4):
        case.write(2 * pair, case.context((16, 20, 24, 18)[pair], 8, 12032, 16, rv=pair))
        case.write(2 * pair + 1, case.context(8, 6, 768, 16, rv=(pair + 2) % 4))
    case.interleave(range(8))
    return case


def continuity():
    case = Case("continuity")
    case.write(0, case.context(16, 1, 1000, 3, rv=1))
    case.write(1, case.context(16, 2, 1002, 3, filler=32))
    case.write(2, case.context(24, 4, 1004, 3, rv=2))
    case.write(3, case.context(64, 6, 6000, 2))
    case.write(4, case.context(16, 8, 1000, 3, rv=3))
    case.write(5, case.context(32, 6, 1020, 3, layers=2, split=1))
    case.interleave(range(6))
    return case


def rowbank():
    case = Case("rowbank")
    case.write(0, case.context(48, 8, 4800, 2))
    case.write(1, case.context(24, 4, 2400, 2, rv=1))
    case.write(2, case.context(16, 8, 256, 2))
    case.write(3, case.context(16, 6, 96, 2, rv=2))
    case.write(4, case.context(16, 8, 64, 2))
    case.write(5, case.context(16, 2, 100, 2, rv=3))
    case.interleave(range(6))
    return case


def deadlines():
    case = Case("deadlines")
    case.write(0, case.context(32, 4, 1504, 14, cell=15, d0=0xFFFFFC00, step=0x200))
    case.write(1, case.context(16, 2, 800, 3, cell=3, d0=0x00000800, step=0x40))
    case.write(2, case.context(24, 6, 1200, 6, cell=0, d0=0x00001000, step=0x180))
    case.interleave([0, 1, 2])
    return case


def partial():
    case = Case("partial", sustained=True)
    case.junk = True
    case.write(0, case.context(40, 6, 4008, 36, rv=1, filler=80, layers=2, split=12))
    case.write(1, case.context(20, 2, 2202, 48, layers=3, split=30))
    case.write(2, case.context(56, 4, 5004, 30, rv=2, filler=120))
    case.write(3, case.context(24, 8, 2144, 48, rv=3, layers=4, split=24))
    case.write(4, case.context(30, 1, 3001, 42))
    case.write(5, case.context(64, 8, 10000, 24, rv=1))
    case.write(6, case.context(48, 6, 5106, 30, rv=3, filler=96, split=18))
    case.write(7, case.context(36, 4, 3500, 48, rv=2))
    case.interleave(range(8), order="random")
    return case


def eviction():
    case = Case("eviction")
    for ctx in range(40):
        zc = (16, 20)[ctx % 2]
        qm = (2, 4, 6, 8)[ctx % 4]
        case.write(ctx, case.context(zc, qm, 24 * int(case.rng.integers(30, 60)), 3, rv=ctx % 4))
    case.interleave(range(40))
    return case


def reuse():
    case = Case("reuse")
    case.write(7, case.context(24, 4, 2000, 3, rv=2))
    case.write(8, case.context(16, 2, 1200, 2))
    case.interleave([7, 8])
    case.write(7, case.context(32, 6, 2502, 2, rv=1, filler=32), quiet=True)
    case.write(8, case.context(16, 2, 1200, 2, rv=3), quiet=True)
    case.interleave([7, 8])
    case.send(8)
    return case


def errors():
    case = Case("errors")
    valid = dict(zc=16, qm=4, e0=1000, c=2)
    invalid = [dict(qm=3, e0=999), dict(layers=5), dict(zc=17), dict(ncb=1057), dict(filler=300),
               dict(k0=1056), dict(e0=1002), dict(e0=32768, split=1), dict(c=0, split=0), dict(split=3)]
    for ctx, change in enumerate(invalid, start=20):
        fields = {**valid, **change}
        context = case.context(fields["zc"], fields["qm"], fields["e0"], fields["c"],
                               layers=fields.get("layers", 1), split=fields.get("split"))
        context.ncb = fields.get("ncb", context.ncb)
        context.filler = fields.get("filler", 0)
        context.k0 = fields.get("k0", context.k0)
        case.write(ctx, context, refuse=True)
    case.command(30, 0)
    case.write(31, case.context(16, 4, 1000, 4))
    case.write(32, case.context(24, 2, 900, 1))
    case.write(33, case.context(20, 6, 1200, 1))

    case.send(20)
    case.send(31, beat_change=-2)
    case.write(31, case.context(16, 2, 1000, 1), refuse=True, hold=True)
    case.command(31, DISARM, hold=True)
    case.send(31, beat_change=2)
    case.command(32, DISARM)
    case.send(32)
    case.send(31, beat_change=125)
    case.send(31)
    case.codeword(33)
    case.send(33)
    return case


def fillers():
    case = Case("fillers")
    # fillers near the top of their 15-bit field, where F + 64 no longer fits in it
    refused = [(64, 4224, 32767), (64, 4224, 32704), (64, 4224, 32710), (64, 4224, 32740),
               (4, 264, 32767), (4, 264, 32704), (384, 25344, 32767), (384, 25344, 32704),
               (64, 4224, 1217), (64, 1343, 100)]
    accepted = [(64, 4224, 1216), (64, 1344, 100)]
    for ctx, (zc, ncb, filler) in enumerate(refused, start=100):
        case.write(ctx, case.context(zc, 2, 1000, 2, filler=filler, ncb=ncb), refuse=True)
    for ctx, (zc, ncb, filler) in enumerate(accepted, start=120):
        case.write(ctx, case.context(zc, 2, 1000, 2, filler=filler, ncb=ncb))
    for ctx in range(100, 100 + len(refused)):
        case.send(ctx)
    case.interleave(range(120, 120 + len(accepted)))
    return case


def waiting():
    case = Case("waiting")
    # one codeblock of each of sixteen contexts fills every cache entry of every
    # lane while the mapper stream is held, so the next codeblock waits at the
    # top for a lane
    others = range(16)
    for other in others:
        case.write(other, case.context(8, 2, 16000, 3))
    later = case.context(8, 4, 2000, 1)
    for ctx, c, op in [(20, 1, WRITE), (21, 2, WRITE), (22, 2, DISARM)]:
        case.write(ctx, case.context(8, 2, 4000, c), stop=True)
        for other in others:
            case.send(other)
        case.send(ctx)
        if op == WRITE:
            case.write(ctx, later, refuse=True, waiting=True)
        else:
            assert not case.command(ctx, DISARM, waiting=True)
        if c > 1:
            if op == WRITE:
                case.write(ctx, later, refuse=True, drain=True, owned=True)
            case.send(ctx)
        case.write(ctx, later, quiet=True)
    return case


CASES = [workload, qm, switches, continuity, rowbank, deadlines, partial, eviction, reuse, errors, fillers,
         waiting]


def main():
    parser = argparse.ArgumentParser(description="write the engine's test vectors")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    args = parser.parse_args()
    for build in CASES:
        if args.case and build.__name__ not in args.case:
            continue
        case = build()
        case.write_files(args.folder / case.name)
        print(f"{case.name}: {len(case.blocks)} codeblocks, {len(case.in_beats)} input beats, "
              f"{len(case.out_beats)} output beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
