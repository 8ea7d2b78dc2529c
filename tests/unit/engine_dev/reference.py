"""Bit-exact correlation engine arithmetic, written from the specification."""

import math

import numpy as np

SEQUENCE = 839
POINTS = 1024
PAD_FIRST = 420
PAD_LAST = 604
POWER_MAX = (1 << 18) - 1

QUARTER_WAVE = [round(32767 * math.sin(2 * math.pi * j / 3356)) for j in range(840)]


def modular_inverse(u):
    return pow(u, -1, SEQUENCE)


def phase_index(v, j):
    return 420 * (v * j * j + j) % SEQUENCE


def root_reference(v):
    """(cos, sin) for k = 0 .. 838, k >= 420 standing for bin k - 839, from the
    closed form of p(j) at sequence index j = k + 419 and the quadrant table."""
    values = []
    for k in range(SEQUENCE):
        quadrant, e = divmod(4 * phase_index(v, k + 419), SEQUENCE)
        low, high = QUARTER_WAVE[e], QUARTER_WAVE[SEQUENCE - e]
        sin, cos = [(low, high), (high, -low), (-low, -high), (-high, low)][quadrant]
        values.append((cos, sin))
    return values


def sat17(x):
    return np.clip(x, -(1 << 16), (1 << 16) - 1)


def twiddle(re, im, w_re, w_im):
    return (sat17((re * w_re - im * w_im + (1 << 14)) >> 15),
            sat17((re * w_im + im * w_re + (1 << 14)) >> 15))


def level_round(x, scale):
    return sat17((x + 1) >> 1) if scale else sat17(x)


def transform(x_re, x_im, scale_mask, inverse=True):
    """Radix-2^2 stage pairs on blocks of L = N .. 4, output at bitrev(k)."""
    re = np.array(x_re, dtype=np.int64)
    im = np.array(x_im, dtype=np.int64)
    n = len(re)
    level = 0
    length = n
    sign = 1 if inverse else -1
    while length >= 4:
        quarter = length // 4
        blocks_re = re.reshape(-1, length)
        blocks_im = im.reshape(-1, length)

        half = length // 2
        u_re, v_re = blocks_re[:, :half].copy(), blocks_re[:, half:].copy()
        u_im, v_im = blocks_im[:, :half].copy(), blocks_im[:, half:].copy()
        s = (scale_mask >> level) & 1
        blocks_re[:, :half], blocks_re[:, half:] = level_round(u_re + v_re, s), level_round(u_re - v_re, s)
        blocks_im[:, :half], blocks_im[:, half:] = level_round(u_im + v_im, s), level_round(u_im - v_im, s)
        level += 1

        s = (scale_mask >> level) & 1
        for h in (0, 1):
            c = h * half
            u_re = blocks_re[:, c:c + quarter].copy()
            u_im = blocks_im[:, c:c + quarter].copy()
            v_re = blocks_re[:, c + quarter:c + half].copy()
            v_im = blocks_im[:, c + quarter:c + half].copy()
            if h:
                v_re, v_im = -sign * v_im, sign * v_re
            blocks_re[:, c:c + quarter] = level_round(u_re + v_re, s)
            blocks_im[:, c:c + quarter] = level_round(u_im + v_im, s)
            blocks_re[:, c + quarter:c + half] = level_round(u_re - v_re, s)
            blocks_im[:, c + quarter:c + half] = level_round(u_im - v_im, s)
        level += 1

        if length > 4:
            for q, e in ((1, 2), (2, 1), (3, 3)):
                for m in range(1, quarter):
                    a = sign * 2 * math.pi * m * e / length
                    w_re, w_im = round(32768 * math.cos(a)), round(32768 * math.sin(a))
                    col = q * quarter + m
                    blocks_re[:, col], blocks_im[:, col] = twiddle(
                        blocks_re[:, col], blocks_im[:, col], w_re, w_im)

        re = blocks_re.reshape(-1)
        im = blocks_im.reshape(-1)
        length = quarter
    return re, im


def bitrev(k, bits):
    return int(format(k, f"0{bits}b")[::-1], 2)


def power(re, im, shift):
    energy = re * re + im * im
    if shift:
        energy = (energy + (1 << (shift - 1))) >> shift
    return np.minimum(energy, POWER_MAX)


def correlate(bins_re, bins_im, v, shift, power_shift, scale_mask):
    """pow[t] in natural order of t for one hypothesis."""
    roots = root_reference(v)
    x_re = np.zeros(POINTS, dtype=np.int64)
    x_im = np.zeros(POINTS, dtype=np.int64)
    for m in range(POINTS):
        if PAD_FIRST <= m <= PAD_LAST:
            continue
        k = m if m < PAD_FIRST else m - POINTS
        address = (k + shift) % POINTS
        cos, sin = roots[k % SEQUENCE]
        x_re[m], x_im[m] = twiddle(np.int64(bins_re[address]), np.int64(bins_im[address]), cos, -sin)
    y_re, y_im = transform(x_re, x_im, scale_mask, inverse=True)
    order = [bitrev(t, 10) for t in range(POINTS)]
    return power(y_re[order], y_im[order], power_shift)


def hypotheses(offsets, engine):
    """(slot, h, root slot, offset) of every hypothesis owned by an engine."""
    half = (offsets - 1) // 2
    return [(h // 4, h, h // offsets, h % offsets - half) for h in range(engine, 2 * offsets, 4)]
