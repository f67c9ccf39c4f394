import numpy as np

LIFTING_SIZES = sorted(a << j for a in (2, 3, 5, 7, 9, 11, 13, 15) for j in range(8) if a << j <= 384)

# base graph 1, TS 38.212 table 5.4.2.1-2
K0_NUMERATOR = (0, 17, 33, 56)


def codeblock_bits(zc):
    return 66 * zc


def filler_start(zc, filler):
    return 20 * zc - filler


def k0_for_rv(rv, ncb, zc):
    return (K0_NUMERATOR[rv] * ncb // (66 * zc)) * zc


def effective_k0(k0, zc, filler):
    # the lane starts at the first bit after the filler region instead of inside it
    if filler and filler_start(zc, filler) <= k0 < 20 * zc:
        return 20 * zc
    return k0


def select_positions(ncb, k0, start, filler, e):
    positions = np.arange(ncb)
    positions = positions[(positions < start) | (positions >= start + filler)]
    first = int(np.searchsorted(positions, k0)) % len(positions)
    return positions[(first + np.arange(e)) % len(positions)]


def ratematch(d, zc, ncb, k0, filler, e):
    return d[select_positions(ncb, k0, filler_start(zc, filler), filler, e)]
