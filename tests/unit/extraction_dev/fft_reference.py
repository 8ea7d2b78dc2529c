"""Bit-exact transform arithmetic, written from the specification text."""

import functools
import math


def saturate(value, bits=17):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def level_round(value, scale):
    if scale:
        value = (value + 1) >> 1
    return saturate(value)


@functools.lru_cache(maxsize=None)
def twiddle(m, length, inverse):
    angle = (2 if inverse else -2) * math.pi * m / length
    return round(32768 * math.cos(angle)), round(32768 * math.sin(angle))


def rotate(x, w):
    re = x[0] * w[0] - x[1] * w[1]
    im = x[0] * w[1] + x[1] * w[0]
    return saturate((re + (1 << 14)) >> 15), saturate((im + (1 << 14)) >> 15)


def butterfly(u, v, scale):
    total = (level_round(u[0] + v[0], scale), level_round(u[1] + v[1], scale))
    difference = (level_round(u[0] - v[0], scale), level_round(u[1] - v[1], scale))
    return total, difference


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def transform(samples, log2n, inverse=False, scale=0):
    """Return the outputs in stream order, as a list of (index, re, im)."""
    n = 1 << log2n
    assert len(samples) == n
    x = [(int(re), int(im)) for re, im in samples]
    level = 0
    blocks = [(0, n)]

    if log2n % 2:
        s = (scale >> level) & 1
        half = n // 2
        for k in range(half):
            total, difference = butterfly(x[k], x[k + half], s)
            x[k] = total
            x[k + half] = difference if k == 0 else rotate(difference, twiddle(k, n, inverse))
        level += 1
        blocks = [(0, half), (half, half)]

    length = blocks[0][1]
    while length >= 4:
        quarter = length // 4
        s1 = (scale >> level) & 1
        s2 = (scale >> (level + 1)) & 1
        next_blocks = []
        for base, _ in blocks:
            for k in range(length // 2):
                x[base + k], x[base + k + length // 2] = butterfly(
                    x[base + k], x[base + k + length // 2], s1)
            for h in range(2):
                for k in range(quarter):
                    c = base + h * length // 2 + k
                    v = x[c + quarter]
                    if h == 1:
                        v = (-v[1], v[0]) if inverse else (v[1], -v[0])
                    x[c], x[c + quarter] = butterfly(x[c], v, s2)
            if length > 4:
                for q, e in enumerate((0, 2, 1, 3)):
                    for k in range(quarter):
                        if k * e:
                            p = base + q * quarter + k
                            x[p] = rotate(x[p], twiddle(k * e, length, inverse))
            next_blocks += [(base + q * quarter, quarter) for q in range(4)]
        blocks = next_blocks
        level += 2
        length = quarter

    assert level == log2n
    return [(bit_reverse(p, log2n), x[p][0], x[p][1]) for p in range(n)]
